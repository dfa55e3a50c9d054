#!/usr/bin/env python3
# Reset assertion paths

import argparse
import re
import sys
import time
from collections import deque

DEFAULT_SOURCES = ["presetn", "u_scan.u_clk_reset_sync.stage2/Q"]
DEFAULT_CASES = ["scan_en=0"]
SHOWN_NETS = 6


class CheckError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_groups(tokens):
    # Nested groups as (kind, arguments, attributes, children)
    root = ("root", [], {}, [])
    stack = [root]
    index, count = 0, len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError("Liberty: unbalanced '}'")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            value = []
            index += 2
            while index < count and tokens[index] not in (";", "}") and not (
                    index + 1 < count and tokens[index + 1] in (":", "(") and value):
                value.append(tokens[index])
                index += 1
            stack[-1][2].setdefault(name, []).append(" ".join(v.strip('"') for v in value))
        elif following == "(":
            depth, index = 1, index + 2
            arguments = []
            while index < count and depth:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if not depth:
                        break
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(name, []).append(" ".join(arguments))
        else:
            raise CheckError(f"Liberty: unexpected token {token!r} near {' '.join(tokens[index:index + 8])}")
    if len(stack) != 1:
        raise CheckError("Liberty: unbalanced '{'")
    return root


def attribute(group, name):
    values = group[2].get(name)
    return values[-1] if values else None


def variables(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


def read_cell(cell, bus_types):
    name = cell[1][0]
    pins = {}

    # Pins and bus bits
    for child in cell[3]:
        if child[0] == "pin":
            for pin in child[1]:
                pins[pin] = child
        elif child[0] == "bus":
            width = bus_types.get(attribute(child, "bus_type"))
            if width is None:
                raise CheckError(f"Liberty: bus {child[1][0]} of {name} has no known type")
            for bit in range(min(width), max(width) + 1):
                pins[f"{child[1][0]}[{bit}]"] = child
    direction = {pin: attribute(group, "direction") for pin, group in pins.items()}
    inputs = {p for p, d in direction.items() if d == "input"}
    outputs = {p for p, d in direction.items() if d == "output"}
    inouts = {p for p, d in direction.items() if d == "inout"}
    groups = {child[0] for child in cell[3]}
    clocks = {p for p, g in pins.items() if attribute(g, "clock") in ("true", '"true"')}
    entry = {"name": name, "inputs": inputs, "outputs": outputs, "all": set(pins), "pins": {}, "kind": None}

    # Flip-flops and latches
    storage = [child for child in cell[3] if child[0] in ("ff", "latch")]
    if storage:
        if len(storage) != 1 or inouts or "statetable" in groups:
            return entry
        group = storage[0]
        resets = variables(attribute(group, "clear")) | variables(attribute(group, "preset"))
        clocked = variables(attribute(group, "clocked_on") if group[0] == "ff" else attribute(group, "enable"))
        if not clocked or not clocked <= inputs or not resets <= inputs:
            return entry
        test = next((child for child in cell[3] if child[0] == "test_cell"), None)
        signal = {}
        if test:
            signal = {p: attribute(g, "signal_type") for g in test[3] if g[0] == "pin" for p in g[1]}
        entry["kind"] = "register" if group[0] == "ff" else "latch"
        for pin in inputs:
            if pin in resets:
                entry["pins"][pin] = "reset"
            elif pin in clocked:
                entry["pins"][pin] = "clock"
            elif signal.get(pin) == "test_scan_in":
                entry["pins"][pin] = "scan_in"
            elif signal.get(pin) == "test_scan_enable":
                entry["pins"][pin] = "scan_enable"
                entry["shift_value"] = 1
            elif signal.get(pin) == "test_scan_enable_inverted":
                entry["pins"][pin] = "scan_enable"
                entry["shift_value"] = 0
            else:
                entry["pins"][pin] = "data"
        return entry

    # Integrated clock gates
    if attribute(cell, "clock_gating_integrated_cell"):
        if inouts:
            return entry
        entry["kind"] = "clock_gate"
        for pin in inputs:
            if attribute(pins[pin], "clock_gate_clock_pin") == "true":
                entry["pins"][pin] = "clock"
            elif attribute(pins[pin], "clock_gate_enable_pin") == "true" or attribute(pins[pin], "clock_gate_test_pin") == "true":
                entry["pins"][pin] = "data"
        if set(entry["pins"]) != inputs:
            entry["kind"] = None
        return entry

    # Memories
    if "memory" in groups:
        if inouts:
            return entry
        entry["kind"] = "macro"
        entry["pins"] = {pin: "clock" if pin in clocks else "data" for pin in inputs}
        return entry

    # Combinational cells: every output has a function of its inputs
    if "statetable" in groups or inouts:
        return entry
    if not outputs:
        entry["kind"] = "passive" if not any(child[0] == "pin" and attribute(child, "function") for child in cell[3]) else None
        entry["pins"] = {pin: "load" for pin in inputs}
        return entry
    functions = {pin: attribute(pins[pin], "function") for pin in outputs}
    if any(f is None for f in functions.values()):
        return entry
    entry["kind"] = "logic"
    entry["pins"] = {pin: "logic" for pin in inputs}
    used = set().union(*(variables(f) for f in functions.values()))
    if not used <= inputs:
        entry["kind"] = None
    single = [re.sub(r"[\s()]", "", f) for f in functions.values()]
    if len(outputs) == 1 and len(inputs) == 1:
        if single[0] in inputs:
            entry["buffer"] = True
        elif single[0].lstrip("!") in inputs or single[0].rstrip("'") in inputs:
            entry["inverter"] = True
    return entry


def read_liberty(paths):
    cells = {}
    for path in paths:
        print(f"reset-paths: reading {path}")
        root = liberty_groups(liberty_tokens(open(path).read()))
        libraries = [g for g in root[3] if g[0] == "library"]
        if len(libraries) != 1:
            raise CheckError(f"{path}: expected one library group")
        library = libraries[0]
        bus_types = {}
        for group in library[3]:
            if group[0] == "type":
                low, high = attribute(group, "bit_from"), attribute(group, "bit_to")
                bus_types[group[1][0]] = (int(low), int(high))
        for group in library[3]:
            if group[0] == "cell":
                cells[group[1][0]] = read_cell(group, bus_types)
    return cells


# Netlist

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?"
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|" + IDENTIFIER + r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|)\s*\)\s*(,|$)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def expand(text):
    # Bits of a connection, most significant first; None for a constant
    text = text.strip()
    if text.startswith("{"):
        parts = [p for p in re.split(r",\s*(?=\S)", text[1:-1].strip())]
        bits = []
        for part in parts:
            bits.extend(expand(part.strip()))
        return bits
    if not text:
        return []
    if re.fullmatch(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", text):
        width = int(text.split("'")[0])
        return [None] * width
    if not re.fullmatch(IDENTIFIER, text):
        raise ValueError(text)
    return [net_name(text)]


def read_netlist(path, cells):
    print(f"reset-paths: reading {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")

    instances = {}
    ports = {}
    aliases = []
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            continue
        if keyword in ("wire", "input", "output", "inout"):
            found = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*((?:\\\S+|\w+)(?:\s*,\s*(?:\\\S+|\w+))*)\s*", statement)
            if not found:
                unparsed.append(statement)
                continue
            if keyword != "wire":
                names = [net_name(n) for n in found.group(4).split(",")]
                for name in names:
                    if found.group(2) is None:
                        ports[name] = keyword
                    else:
                        low, high = sorted((int(found.group(2)), int(found.group(3))))
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = keyword
            continue
        if keyword == "assign":
            found = re.fullmatch(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|\d+'[bB][01xXzZ])\s*", statement)
            if not found:
                unparsed.append(statement)
                continue
            right = expand(found.group(2))
            if right[0] is not None:
                aliases.append((net_name(found.group(1)), right[0]))
            continue
        found = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, re.S)
        if not found:
            unparsed.append(statement)
            continue
        cell, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        connections = {}
        position = 0
        body = body.strip()
        while position < len(body):
            match = CONNECTION.match(body, position)
            if not match:
                unparsed.append(statement)
                break
            pin, value = match.group(1), match.group(2)
            try:
                bits = expand(value)
            except ValueError:
                unparsed.append(statement)
                break
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = match.end()
        instances[name] = (cell, connections)
    return instances, ports, aliases, unparsed


class Design:
    def __init__(self, instances, ports, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.ports = ports

        # Merge nets joined by assignments
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.driver = {}
        self.outputs = {}
        self.strange = []
        for name, (cell, connections) in instances.items():
            library = cells.get(cell)
            for pin, net in connections.items():
                if library and pin not in library["all"]:
                    self.strange.append(f"{name}/{pin}")
                if net is None:
                    continue
                net = self.find(net)
                if library and pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                    self.outputs.setdefault(name, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_loads = {}
        for port, direction in ports.items():
            if direction != "input":
                self.port_loads.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def kind(self, name):
        library = self.cells.get(self.instances[name][0])
        return library["kind"] if library else None

    def pin_class(self, name, pin):
        library = self.cells.get(self.instances[name][0])
        if not library or not library["kind"]:
            return None
        return library["pins"].get(pin)

    def net_of(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.find(net) if net is not None else None

    def through_buffers(self, net):
        # Loads of a net behind buffers and inverters
        found, queue, seen = [], [net], {net}
        while queue:
            current = queue.pop()
            for name, pin in self.loads.get(current, []):
                library = self.cells.get(self.instances[name][0])
                if library and library["kind"] == "logic" and len(library["inputs"]) == 1 and len(library["outputs"]) == 1:
                    for following in self.outputs.get(name, []):
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
                else:
                    found.append((name, pin))
            found += [("port", port) for port in self.port_loads.get(current, [])]
        return found

    def case_value(self, name, pin, cases):
        # Value of an input pin that a port held by case analysis sets through buffers and inverters
        net, inverted, seen = self.net_of(name, pin), 0, set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in cases:
                return cases[net] ^ inverted
            if net not in self.driver:
                return None
            source = self.driver[net][0]
            cell = self.cells.get(self.instances[source][0])
            if not cell or not (cell.get("buffer") or cell.get("inverter")):
                return None
            inverted ^= 1 if cell.get("inverter") else 0
            net = self.net_of(source, next(iter(cell["inputs"])))
        return None

    def clock_root(self, name, pin):
        # Clock net ahead of the tree's buffers
        net = self.net_of(name, pin)
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            cell = self.cells.get(self.instances[self.driver[net][0]][0])
            if not cell or not cell.get("buffer"):
                break
            source = self.driver[net][0]
            net = self.net_of(source, next(iter(cell["inputs"])))
        return net


def resolve_source(design, source):
    if "/" not in source:
        if design.ports.get(source) != "input":
            raise CheckError(f"source {source} is not an input port")
        return source, design.find(source)
    instance, pin = source.rsplit("/", 1)
    matches = [n for n in design.instances if n == instance or n.split("$", 1)[0] == instance]
    if len(matches) != 1:
        raise CheckError(f"source {source}: {len(matches)} instances match {instance}")
    net = design.net_of(matches[0], pin)
    if net is None:
        raise CheckError(f"source {source}: pin {pin} of {matches[0]} is not connected")
    return f"{matches[0]}/{pin}", net


def synchronizer_stage(design, name):
    # A first stage drives one D pin, of a flip-flop on the same clock, and otherwise only scan inputs
    if design.kind(name) != "register":
        return None
    clocks = [p for p, c in design.cells[design.instances[name][0]]["pins"].items() if c == "clock"]
    loads = []
    for net in design.outputs.get(name, []):
        loads += design.through_buffers(net)
    data = [(n, p) for n, p in loads if n != "port" and design.kind(n) == "register" and design.pin_class(n, p) == "data"]
    others = [(n, p) for n, p in loads if (n, p) not in data and not (n != "port" and design.pin_class(n, p) == "scan_in")
              and not (n != "port" and design.kind(n) == "passive")]
    if len(data) != 1 or others or len(clocks) != 1:
        return None
    second, _ = data[0]
    second_clocks = [p for p, c in design.cells[design.instances[second][0]]["pins"].items() if c == "clock"]
    if len(second_clocks) != 1 or design.clock_root(name, clocks[0]) != design.clock_root(second, second_clocks[0]):
        return None
    return second


def scan_deselected(design, name, cases):
    # A scan input is ignored while its scan enable is held at the functional value
    cell = design.cells[design.instances[name][0]]
    enables = [p for p, c in cell["pins"].items() if c == "scan_enable"]
    if len(enables) != 1:
        return False
    value = design.case_value(name, enables[0], cases)
    return value is not None and value != cell["shift_value"]


def trace(design, label, start):
    # Forward from the source through logic, and through the clear of every register it reaches
    previous = {start: None}
    queue = deque([start])
    cleared, hits, ports = set(), [], set()
    while queue:
        net = queue.popleft()
        ports.update(design.port_loads.get(net, []))
        for name, pin in design.loads.get(net, []):
            kind = design.kind(name)
            role = design.pin_class(name, pin)
            onward = []
            if kind == "logic" and role == "logic":
                onward = design.outputs.get(name, [])
            elif kind in ("register", "latch") and role == "reset":
                cleared.add(name)
                onward = design.outputs.get(name, [])
            elif kind == "passive" and role == "load":
                continue
            else:
                hits.append((name, pin, kind, role, net))
            for following in onward:
                if following not in previous:
                    previous[following] = (net, name, pin)
                    queue.append(following)
    return cleared, hits, ports, previous


def path_to(design, previous, net):
    # Nets from the source, with the registers whose clear the path passes
    steps = []
    while net is not None:
        step = previous[net]
        if step and design.pin_class(step[1], step[2]) == "reset":
            steps.append(f"{net} (Q of {step[1]}, cleared)")
        else:
            steps.append(net)
        net = step[0] if step else None
    steps.reverse()
    if len(steps) > SHOWN_NETS:
        return " > ".join(steps[:SHOWN_NETS - 1]) + f" > ... > {steps[-1]} ({len(steps)} nets)"
    return " > ".join(steps)


def grouped(names):
    # Register names without the synthesis suffix, bits of one bus counted together
    counts = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])
        counts[base] = counts.get(base, 0) + 1
    return ", ".join(f"{base} ({count} bits)" if count > 1 else base for base, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--source", action="append",
                        help="input port, or INSTANCE/PIN; presetn and u_scan.u_clk_reset_sync.stage2/Q when none is given")
    parser.add_argument("--case", action="append",
                        help="PORT=VALUE held in functional use; scan_en=0 when none is given")
    args = parser.parse_args()
    began = time.time()

    try:
        cells = read_liberty(args.liberty)
        instances, ports, aliases, unparsed = read_netlist(args.netlist, cells)
        design = Design(instances, ports, aliases, cells)
        sources = [resolve_source(design, s) for s in (args.source or DEFAULT_SOURCES)]
        cases = {}
        for case in args.case or DEFAULT_CASES:
            port, _, value = case.partition("=")
            if design.ports.get(port) != "input" or value not in ("0", "1"):
                raise CheckError(f"case {case} is not an input port set to 0 or 1")
            cases[design.find(port)] = int(value)
    except (CheckError, OSError) as error:
        print(f"reset-paths: FAIL, {error}")
        return 1

    # Nothing may stay unread
    unknown = sorted(name for name, c in cells.items() if not c["kind"])
    print(f"reset-paths: {len(cells)} cells in the Liberty files, {len(unknown)} not classified {unknown}")
    missing = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if missing:
        print(f"reset-paths: cells without a Liberty model, failing where reached: {missing}")
    print(f"reset-paths: {len(instances)} instances, {len(ports)} port bits, {len(aliases)} assignments")
    failed = False
    if design.strange:
        failed = True
        print(f"FAIL {len(design.strange)} pins that their cell's Liberty model does not have: {design.strange[:5]}")
    if unparsed:
        failed = True
        for statement in unparsed[:5]:
            print(f"FAIL unparsed statement: {statement[:160]}")
        print(f"FAIL {len(unparsed)} statements of the netlist not understood")

    violations = 0
    for label, start in sources:
        print(f"reset-paths: tracing {label} from net {start}")
        cleared, hits, reached_ports, previous = trace(design, label, start)
        accepted, deselected, stages, problems = 0, 0, {}, []
        for name, pin, kind, role, net in hits:
            if kind in ("register", "latch") and role in ("data", "scan_in", "scan_enable") and name in cleared:
                accepted += 1
                continue
            if kind in ("register", "latch") and role == "scan_in" and scan_deselected(design, name, cases):
                deselected += 1
                continue
            if kind == "register" and role in ("data", "scan_in", "scan_enable"):
                second = synchronizer_stage(design, name)
                if second:
                    stages[name] = second
                    continue
            if role is None:
                reason = f"unclassified pin of {design.instances[name][0]}"
            elif role == "clock":
                reason = f"clock pin of {kind}"
            else:
                reason = f"{role} pin of {kind} not cleared by {label}"
            problems.append((name, pin, reason, net))

        registers = sum(1 for n in cleared if design.kind(n) == "register")
        print(f"reset-paths: {label} clears {registers} flip-flops and {len(cleared) - registers} latches: {grouped(cleared) or 'none'}")
        print(f"reset-paths: {label} reaches {accepted} inputs of registers that it clears, "
              f"{deselected} scan inputs that {', '.join(args.case or DEFAULT_CASES)} deselects, "
              f"{len(reached_ports)} output ports")
        for first, second in sorted(stages.items()):
            print(f"  synchronizer {first} > {second}")
        print(f"reset-paths: {label} reaches {len(stages)} synchronizer first stages")
        for name, pin, reason, net in sorted(problems):
            print(f"FAIL {label} reaches {name}/{pin} ({reason}) by {path_to(design, previous, net)}")
        print(f"reset-paths: {label}: {len(problems)} violations")
        violations += len(problems)

    elapsed = time.time() - began
    if failed or violations:
        print(f"reset-paths: FAIL, {violations} violations from {len(sources)} sources ({elapsed:.1f} s)")
        return 1
    print(f"reset-paths: PASS, no reset assertion reaches data of a register it does not clear, "
          f"{len(sources)} sources ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
