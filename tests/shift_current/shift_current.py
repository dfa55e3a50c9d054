#!/usr/bin/env python3
"""Switched charge per shift clock edge"""

import argparse
import csv
import os
import re
import sys
import time


class AnalysisError(Exception):
    pass


def progress(message):
    print(f"shift-current: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<group>[\w.]+)\s*\((?P<group_args>[^()]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[\w.]+)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^;{}\n"]*?)[ \t]*(?:;|(?=\n))
  | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^()]*)\)[ \t]*;?
  | (?P<space>\s+)
""", re.X)

CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


def bus_bits(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{base}[{i}]" for i in range(first, last + step, step)]
    return [name]


def read_liberty(path, cells):
    """Add input pin capacitances in pF of every cell in path to cells"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    # Walk the groups, keeping pin and bus attributes
    unit = None
    found = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise AnalysisError(f"{path}:{line}: Liberty statement not understood")
        position = match.end()
        if match.group("space"):
            continue
        if match.group("group"):
            kind = match.group("group")
            name = unescape(match.group("group_args").strip().strip('"'))
            stack.append({"kind": kind, "name": name, "attributes": {}, "pins": {}})
            continue
        if match.group("close"):
            if not stack:
                raise AnalysisError(f"{path}: unbalanced braces")
            group = stack.pop()
            parent = stack[-1] if stack else None
            finish_group(path, group, parent, found)
            continue
        if match.group("simple"):
            if stack:
                stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
            continue
        if match.group("complex") == "capacitive_load_unit":
            scale, name = [part.strip().lower() for part in match.group("complex_args").split(",")]
            if name not in CAPACITANCE_UNITS:
                raise AnalysisError(f"{path}: capacitive_load_unit {name} not understood")
            unit = float(scale) * CAPACITANCE_UNITS[name]
    if stack:
        raise AnalysisError(f"{path}: {len(stack)} groups left open")
    if unit is None:
        raise AnalysisError(f"{path}: no capacitive_load_unit")

    # Scale to pF
    for cell, pins in found.items():
        cells[cell] = {pin: value * unit for pin, value in pins.items()}


def finish_group(path, group, parent, found):
    kind = group["kind"]
    keys = ("direction", "capacitance")
    attributes = group["attributes"]
    if kind in ("pin", "bus"):
        pins = {bit: {key: attributes.get(key) for key in keys} for bit in bus_bits(group["name"])}

        # Bits of a bus take the bus's own values unless they give theirs
        if kind == "bus":
            pins = {}
            for bit, inner in group["pins"].items():
                pins[bit] = {key: attributes.get(key) if inner.get(key) is None else inner[key] for key in keys}
        if parent is not None:
            for bit, values in pins.items():
                known = parent["pins"].setdefault(bit, {"direction": None, "capacitance": None})
                for key, value in values.items():
                    if value is not None:
                        known[key] = value
    elif kind == "cell":
        own = {}
        for pin, values in group["pins"].items():
            if values.get("direction") in ("input", "inout"):
                if values.get("capacitance") is None:
                    raise AnalysisError(f"{path}: input {group['name']}/{pin} has no capacitance")
                own[pin] = float(values["capacitance"])
            else:
                own[pin] = 0.0
        found[group["name"]] = own


# Parasitics

SPEF_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def read_spef(path, cells, gate_instances):
    """Return the capacitance in pF of every net, wire and input pins, and
    the net on the output of each named gate instance"""
    names = {}
    nets = {}
    gate_nets = {}
    pin_cap_none = False
    unit = None
    section = None
    net = None
    wanted = set(gate_instances)

    def resolve(token):
        if token.startswith("*"):
            if token[1:] not in names:
                raise AnalysisError(f"{path}: name {token} not in the name map")
            return names[token[1:]]
        return unescape(token)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]
            if section == "map" and not keyword.startswith("*"):
                section = None
            if keyword.startswith("*") and keyword[1:2].isdigit():
                if section == "map":
                    names[keyword[1:]] = unescape(fields[1])
                    continue
                if section in ("cap", "res", "ports"):
                    continue
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*DESIGN_FLOW":
                pin_cap_none = '"PIN_CAP NONE"' in line
            elif keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in SPEF_UNITS:
                    raise AnalysisError(f"{path}:{number}: capacitance unit not understood")
                unit = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
            elif keyword == "*D_NET":
                if unit is None:
                    raise AnalysisError(f"{path}:{number}: net before *C_UNIT")
                if not pin_cap_none:
                    raise AnalysisError(f"{path}: the net totals may include pin capacitance (no PIN_CAP NONE)")
                net = resolve(fields[1])
                if net in nets:
                    raise AnalysisError(f"{path}:{number}: net {net} given twice")
                nets[net] = float(fields[2]) * unit
                section = "net"
            elif keyword == "*CONN":
                section = "conn"
            elif keyword in ("*CAP", "*RES"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                net = None
                section = None
            elif keyword == "*I" and section == "conn":
                instance, _, pin = fields[1].rpartition(":")
                instance = resolve(instance)
                pin = unescape(pin)
                if instance in wanted and pin == "GCLK":
                    gate_nets[instance] = net
                if fields[2] not in ("I", "B"):
                    continue
                if "*D" not in fields:
                    raise AnalysisError(f"{path}:{number}: pin {instance}/{pin} has no cell (*D)")
                cell = fields[fields.index("*D") + 1]
                if cell not in cells or pin not in cells[cell]:
                    raise AnalysisError(f"{path}:{number}: {cell}/{pin} is not in the Liberty")
                nets[net] += cells[cell][pin]
            elif keyword in ("*P", "*N") and section == "conn":
                continue
            elif section in ("conn", "net") and keyword.startswith("*"):
                raise AnalysisError(f"{path}:{number}: {keyword} not understood in a net")
    if not nets:
        raise AnalysisError(f"{path}: no nets")
    missing = [instance for instance in gate_instances if instance not in gate_nets]
    if missing:
        raise AnalysisError(f"{path}: no GCLK net on {', '.join(missing)}")
    return nets, [gate_nets[instance] for instance in gate_instances]


# Dump

SCALAR_VALUES = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "z", "Z": "z"}


def read_header(handle, path):
    """Return the dump's time unit in ps and its variables as (code, width, names)"""
    tokens = []
    for line in handle:
        words = line.split()
        tokens.extend(words)
        if "$enddefinitions" in words:
            break
    else:
        raise AnalysisError(f"{path}: no $enddefinitions, the dump can't be read")

    scale = None
    variables = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "$timescale":
            end = tokens.index("$end", position)
            match = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us|ms|s)", "".join(tokens[position + 1:end]))
            if not match:
                raise AnalysisError(f"{path}: time scale {' '.join(tokens[position + 1:end])} not understood")
            factor = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}[match.group(2)]
            scale = int(match.group(1)) * factor
            position = end
        elif token == "$var":
            end = tokens.index("$end", position)
            fields = tokens[position + 1:end]
            if len(fields) < 4:
                raise AnalysisError(f"{path}: $var {' '.join(fields)} not understood")
            width = int(fields[1])
            code = fields[2]
            name = unescape(fields[3]) if fields[3].startswith("\\") else fields[3]
            if width == 1:
                bit_names = [name]
            else:
                select = "".join(fields[4:]) or f"[{width - 1}:0]"
                bit_names = bus_bits(name + select)
                if len(bit_names) != width:
                    raise AnalysisError(f"{path}: $var {name} of width {width} has range {select}")
            variables.append((code, width, bit_names))
            position = end
        position += 1
    if scale is None:
        raise AnalysisError(f"{path}: no $timescale")
    return scale, variables


def analyze_dump(path, nets, clock, enable, group_nets, begin, end):
    """Sum the capacitance of every net that rises, per rising clock edge"""
    handle = open(path)
    scale, variables = read_header(handle, path)
    progress(f"{path}: {len(variables)} variables, time unit {scale:g} ps")

    # Number every dumped net and find its capacitance
    codes = {}
    vectors = {}
    bits = []
    capacitance = []
    missing = []
    for code, width, bit_names in variables:
        if code in codes or code in vectors:
            raise AnalysisError(f"{path}: code {code} declared twice")
        indices = []
        for name in bit_names:
            if name not in nets:
                missing.append(name)
            indices.append(len(bits))
            bits.append(name)
            capacitance.append(nets.get(name, 0.0))
        if width == 1:
            codes[code] = indices[0]
        else:
            vectors[code] = indices
    if missing:
        raise AnalysisError(f"{path}: no capacitance for {len(missing)} of its nets ({', '.join(missing[:5])})")
    index_of = {name: index for index, name in enumerate(bits)}
    for name in [clock, enable] + group_nets:
        if name not in index_of:
            raise AnalysisError(f"{path}: {name} is not in the dump")
    clock_index = index_of[clock]
    enable_index = index_of[enable]
    watched = {index_of[name]: 1 << number for number, name in enumerate(group_nets)}
    watched[clock_index] = 0

    state = ["x"] * len(bits)
    last_step = [-1] * len(bits)
    edges = []
    totals = {"unknown": 0, "repeated": 0, "before_first_edge": 0.0}
    dump_start = None
    dump_end = None
    step = 0
    now = None
    dumping = True
    counting = False
    initial = False
    step_capacitance = 0.0
    step_unknown = 0.0
    step_rises = 0
    step_groups = 0
    clock_rose = False

    def commit(now, clock_rose, step_capacitance, step_unknown, step_rises, step_groups):
        if clock_rose:
            edges.append({"time": now, "enable": state[enable_index], "capacitance": 0.0, "unknown": 0.0,
                          "rises": 0, "groups": 0})
        if edges:
            edge = edges[-1]
            edge["capacitance"] += step_capacitance
            edge["unknown"] += step_unknown
            edge["rises"] += step_rises
            edge["groups"] |= step_groups
        else:
            totals["before_first_edge"] += step_capacitance

    # Walk the value changes. A time step is counted once it is complete,
    # because the clock's own change can come after the changes it caused.
    for line in handle:
        first = line[:1]
        if first in SCALAR_VALUES:
            if not dumping:
                continue
            index = codes.get(line[1:].rstrip())
            if index is None:
                raise AnalysisError(f"{path}: line {line.strip()!r} has an unknown code, the dump can't be read")
            changes = ((index, SCALAR_VALUES[first]),)
        elif first == "#":
            try:
                stamp = int(line[1:]) * scale
            except ValueError:
                raise AnalysisError(f"{path}: time {line.strip()!r} not understood, the dump can't be read")
            if now is not None and stamp < now:
                raise AnalysisError(f"{path}: time goes back at {line.strip()}")
            if counting:
                commit(now, clock_rose, step_capacitance, step_unknown, step_rises, step_groups)
            step_capacitance = step_unknown = 0.0
            step_rises = step_groups = 0
            clock_rose = False
            now = stamp
            step += 1
            if dump_start is None:
                dump_start = now
            counting = dumping and begin <= now <= end and not initial
            continue
        elif first in ("b", "B"):
            if not dumping:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[1] not in vectors:
                raise AnalysisError(f"{path}: line {line.strip()!r} not understood, the dump can't be read")
            indices = vectors[fields[1]]
            value = fields[0][1:].lower()
            if not value or len(value) > len(indices) or set(value) - set("01xz"):
                raise AnalysisError(f"{path}: line {line.strip()!r} does not fit its variable")
            value = value.rjust(len(indices), value[0] if value[0] in "xz" else "0")
            changes = tuple(zip(indices, value))
        elif first == "$":
            keyword = line.split()[0]
            if keyword in ("$dumpvars", "$dumpall"):
                initial = True
                counting = False
            elif keyword == "$dumpoff":
                if counting:
                    commit(now, clock_rose, step_capacitance, step_unknown, step_rises, step_groups)
                    step_capacitance = step_unknown = 0.0
                    step_rises = step_groups = 0
                    clock_rose = False
                    dump_end = now
                dumping = counting = False
            elif keyword == "$dumpon":
                dumping = True
            elif keyword == "$end":
                if initial:
                    initial = False
                    counting = dumping and begin <= now <= end
            elif keyword != "$comment":
                raise AnalysisError(f"{path}: {keyword} not understood in the value changes")
            continue
        elif line.strip() and dumping:
            raise AnalysisError(f"{path}: line {line.strip()!r} not understood, the dump can't be read")
        else:
            continue

        # Count a rise from 0 to 1. A change from 0 to X or from X to 1 may
        # be a rise, so its capacitance is kept apart.
        for index, value in changes:
            previous = state[index]
            if previous == value:
                continue
            state[index] = value
            if not counting:
                continue
            if last_step[index] == step:
                totals["repeated"] += 1
            last_step[index] = step
            if value == "1":
                if previous == "0":
                    step_capacitance += capacitance[index]
                    step_rises += 1
                    if index in watched:
                        if index == clock_index:
                            clock_rose = True
                        step_groups |= watched[index]
                else:
                    step_unknown += capacitance[index]
                    totals["unknown"] += 1
            elif value != "0":
                totals["unknown"] += 1
                if previous == "0":
                    step_unknown += capacitance[index]
            elif previous != "1":
                totals["unknown"] += 1
    handle.close()
    if counting:
        commit(now, clock_rose, step_capacitance, step_unknown, step_rises, step_groups)
        dump_end = now

    # The dump must cover the window from its first to its last time step
    if dump_start is None or dump_start > begin:
        raise AnalysisError(f"{path}: the dump starts at {dump_start} ps, after the window's {begin} ps")
    if dump_end is None or dump_end < end:
        raise AnalysisError(f"{path}: the dump ends at {dump_end} ps, before the window's {end} ps")
    if not edges:
        raise AnalysisError(f"{path}: no rising edge of {clock} in the window {begin} to {end} ps")
    for edge in edges:
        if edge["enable"] not in ("0", "1"):
            raise AnalysisError(f"{path}: {enable} is {edge['enable']} at the {clock} edge at {edge['time']:.0f} ps")
    return edges, totals


# Results

def group_label(mask, count):
    groups = [str(g) for g in range(count) if mask >> g & 1]
    return " ".join(groups) if groups else "none"


def write_csv(path, edges, voltage, group_count):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "time_ps", "scan_en", "groups", "rising_nets", "switched_capacitance_pf", "charge_pc",
                         "unknown_capacitance_pf"])
        for number, edge in enumerate(edges, 1):
            writer.writerow([number, f"{edge['time']:.0f}", edge["enable"], group_label(edge["groups"], group_count),
                             edge["rises"], f"{edge['capacitance']:.4f}", f"{edge['capacitance'] * voltage:.4f}",
                             f"{edge['unknown']:.4f}"])


def summarize(edges):
    shift = [edge for edge in edges if edge["enable"] == "1"]
    capture = [edge for edge in edges if edge["enable"] == "0"]
    if not shift:
        raise AnalysisError("no shift edge (scan_en high) in the window")
    peak = max(shift, key=lambda edge: edge["capacitance"])
    return {
        "edges": len(edges),
        "shift": len(shift),
        "capture": capture,
        "peak": peak,
        "mean": sum(edge["capacitance"] for edge in shift) / len(shift),
        "bound": max(edge["capacitance"] + edge["unknown"] for edge in shift),
    }


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_rst(path, arguments, results):
    voltage = arguments.voltage
    period = arguments.period_ns
    lines = [
        ".. Written by tests/shift_current/shift_current.py",
        "",
        "Shift current per clock edge",
        "----------------------------",
        "",
        f"Every rising transition of a net draws C x {voltage:g} V from VDD, where C is the net's wire",
        "capacitance (coupling included) from the parasitics plus the input pin capacitance of the cells",
        "it drives from the Liberty. A transition counts against the last rising edge of clk at or before",
        "it. Peak and mean are taken over the shift edges (scan_en high), and the capture edge is listed",
        f"apart. The current is the charge spread over one {period:g} ns shift cycle. The bound adds every",
        "net that goes from 0 to X or from X to 1 on the worst edge.",
        "",
    ]
    rows = []
    for name, dump, netlist, summary, totals in results:
        peak = summary["peak"]["capacitance"]
        capture = ", ".join(f"{edge['capacitance'] * voltage:.0f}" for edge in summary["capture"]) or "none"
        rows.append([name, str(summary["shift"]), f"{peak:.1f}", f"{peak * voltage:.0f}",
                     f"{peak * voltage / period:.1f}", f"{summary['mean'] * voltage:.0f}",
                     f"{summary['mean'] * voltage / period:.1f}", f"{summary['bound'] * voltage:.0f}", capture])
    lines += rst_table(["Case", "Shift edges", "Peak (pF)", "Peak (pC)", f"Peak / {period:g} ns (mA)", "Mean (pC)",
                        f"Mean / {period:g} ns (mA)", "Peak bound with X (pC)", "Capture edge (pC)"], rows)
    lines.append("")
    if len(results) > 1:
        reference = results[0][3]
        ratio_rows = []
        for name, dump, netlist, summary, totals in results[1:]:
            ratio_rows.append([f"{name} against {results[0][0]}",
                               f"{summary['peak']['capacitance'] / reference['peak']['capacitance']:.2f}",
                               f"{summary['mean'] / reference['mean']:.2f}"])
        lines += rst_table(["Cases", "Peak ratio", "Mean ratio"], ratio_rows)
        lines.append("")

    # Inputs
    lines += ["The figures come from these inputs:", ""]
    for name, dump, netlist, summary, totals in results:
        lines.append(f"- {name}: dump ``{dump}`` of netlist ``{netlist}``, {summary['edges']} clk edges from "
                     f"{arguments.window[0]} to {arguments.window[1]} ps, {totals['unknown']} transitions to or from X or Z")
    lines.append(f"- parasitics ``{arguments.spef}``")
    for liberty in arguments.liberty:
        lines.append(f"- Liberty ``{liberty}``")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Switched capacitance and charge per clock edge of a scan shift dump")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--window", nargs=2, type=int, required=True, metavar=("BEGIN_PS", "END_PS"))
    parser.add_argument("--case", action="append", nargs=3, required=True, metavar=("NAME", "DUMP", "NETLIST"),
                        help="a dump and the netlist it simulated, the first case being the one the others are compared with")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--group-gate", default="u_scan.group[{}].u_gate.u_cell")
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    begin, end = arguments.window
    if end <= begin:
        parser.error("the window ends before it begins")

    try:
        # Read the pin and wire capacitances
        start = time.time()
        cells = {}
        for liberty in arguments.liberty:
            read_liberty(liberty, cells)
        progress(f"{len(cells)} cells read from {len(arguments.liberty)} Liberty files")
        gates = [arguments.group_gate.format(g) for g in range(arguments.groups)]
        nets, group_nets = read_spef(arguments.spef, cells, gates)
        progress(f"{len(nets)} nets read from {arguments.spef} in {time.time() - start:.0f} s, "
                 f"{sum(nets.values()):.1f} pF in all")

        # Sum the rising nets per clock edge of each dump
        os.makedirs(arguments.output, exist_ok=True)
        results = []
        for name, dump, netlist in arguments.case:
            if not os.path.isfile(netlist):
                raise AnalysisError(f"netlist {netlist} of case {name} is missing")
            start = time.time()
            edges, totals = analyze_dump(dump, nets, arguments.clock, arguments.enable, group_nets, begin, end)
            summary = summarize(edges)
            table = os.path.join(arguments.output, f"{name}.csv")
            write_csv(table, edges, arguments.voltage, arguments.groups)
            peak = summary["peak"]
            progress(f"{name}: {summary['edges']} edges ({summary['shift']} shift) in {time.time() - start:.0f} s, "
                     f"per edge written to {table}")
            progress(f"{name}: peak {peak['capacitance']:.1f} pF, {peak['capacitance'] * arguments.voltage:.1f} pC "
                     f"at {peak['time']:.0f} ps (groups {group_label(peak['groups'], arguments.groups)}), "
                     f"mean {summary['mean']:.1f} pF, {summary['mean'] * arguments.voltage:.1f} pC, "
                     f"bound with X {summary['bound'] * arguments.voltage:.1f} pC")
            for edge in summary["capture"]:
                progress(f"{name}: capture edge at {edge['time']:.0f} ps, {edge['capacitance']:.1f} pF, "
                         f"{edge['capacitance'] * arguments.voltage:.1f} pC")
            progress(f"{name}: {totals['unknown']} transitions to or from X or Z not counted, "
                     f"{totals['repeated']} repeated changes within a time step, "
                     f"{totals['before_first_edge']:.1f} pF rising before the first edge")
            results.append((name, dump, netlist, summary, totals))

        # Compare every case with the first
        for name, dump, netlist, summary, totals in results[1:]:
            reference = results[0][3]
            progress(f"{name} against {results[0][0]}: peak x{summary['peak']['capacitance'] / reference['peak']['capacitance']:.2f}, "
                     f"mean x{summary['mean'] / reference['mean']:.2f}")
        report = os.path.join(arguments.output, "shift_current.rst")
        write_rst(report, arguments, results)
        progress(f"table written to {report}")
    except (AnalysisError, OSError, UnicodeDecodeError) as error:
        print(f"shift-current: FAIL, {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
