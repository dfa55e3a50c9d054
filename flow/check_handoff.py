#!/usr/bin/env python3
"""Hand-off view agreement"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "lacebark_tce"

# Nominal voltage and temperature of each corner's cell library
CORNERS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}

# Arcs to clk that the shift model needs on every scan port
SCAN_ARCS = {"scan_in": ("setup_rising", "hold_rising"), "scan_en": ("setup_rising", "hold_rising"),
             "scan_out": ("rising_edge",)}

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def text_of(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"check-handoff: FAIL, {path} is missing or empty")
    return path.read_text(errors="replace")


def bits(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(name):
    """A name with a range, such as seq_data[63:0], as its single bits"""
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    return bits(found[1], int(found[2]), int(found[3])) if found else [name]


def netlist_ports(path):
    text = re.sub(r"//.*", "", text_of(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{DESIGN}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"check-handoff: FAIL, {path} has no module {DESIGN}")
    ports = {}
    for way, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[1], re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            for bit in bits(name.lstrip("\\"), *((int(msb), int(lsb)) if msb else ())):
                ports[bit] = way
    return ports


def lef_pins(path):
    text = re.sub(r"#.*", "", text_of(path))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macros != [DESIGN]:
        raise SystemExit(f"check-handoff: FAIL, {path} holds macros {macros}, expected {DESIGN} alone")
    pins, supplies = {}, []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        way = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pins[name] = way[1].lower() if way else "none"
    return pins, supplies


def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", text_of(path), flags=re.S)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if cells != [DESIGN]:
        raise SystemExit(f"check-handoff: FAIL, {path} holds cells {cells}, expected one named {DESIGN}")
    pins = {}
    for name, way in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text, re.M):
        for bit in expand(name):
            pins[bit] = way
    named = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    if named != len(re.findall(r"^\s*pin\s*\([^)]*\)\s*\{\s*direction", text, re.M)):
        raise SystemExit(f"check-handoff: FAIL, {path} has a pin whose first attribute is not its direction")
    return pins


def liberty_groups(path):
    """The Liberty file as nested groups of (kind, name, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", "", text_of(path), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r"\s*(?:(\})|([\w.\[\]]+)\s*\(([^)]*)\)\s*([{;])|([\w.\[\]]+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;)")
    root = ("file", "", {}, [])
    stack = [root]
    position = 0
    while True:
        found = token.match(text, position)
        if not found:
            break
        position = found.end()
        if found[1]:
            if len(stack) == 1:
                raise SystemExit(f"check-handoff: FAIL, {path} closes a group that is not open")
            stack.pop()
        elif found[4] == "{":
            group = (found[2], found[3].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif found[4] == ";":
            stack[-1][2].setdefault(found[2], []).append(found[3])
        else:
            stack[-1][2][found[5]] = found[6].strip('"')
    if text[position:].strip() or len(stack) != 1:
        line = text.count("\n", 0, position) + 1
        raise SystemExit(f"check-handoff: FAIL, {path} does not parse after line {line}")
    return root


def table_values(group):
    values = []
    for row in group[2].get("values", []):
        values += [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", row)]
    return values


def model_of(path):
    """Library name, nominal conditions and timing arcs of a hand-off model"""
    library = [group for group in liberty_groups(path)[3] if group[0] == "library"]
    if len(library) != 1:
        raise SystemExit(f"check-handoff: FAIL, {path} holds {len(library)} libraries, expected one")
    library = library[0]
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [DESIGN]:
        raise SystemExit(f"check-handoff: FAIL, {path} holds cells {[cell[1] for cell in cells]}, expected one named {DESIGN}")
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    for bus in (group for group in cells[0][3] if group[0] == "bus"):
        pins += [group for group in bus[3] if group[0] == "pin"]
    arcs = []
    for pin in pins:
        for timing in (group for group in pin[3] if group[0] == "timing"):
            attributes = timing[2]
            values = []
            for table in timing[3]:
                values += table_values(table) if table[0] in DELAY_TABLES else []
            arcs.append({"pin": pin[1], "related": attributes.get("related_pin", "-"),
                         "type": attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in attributes, "values": values})
    nominal = {name: float(library[2].get(name, "nan")) for name in ("nom_voltage", "nom_temperature")}
    return library[1], nominal, arcs, [pin[1] for pin in pins]


def check_model(path, model):
    """The name, conditions and scan arcs that the model's mode and corner need"""
    name, nominal, arcs, pins = model
    found = re.fullmatch(rf"{DESIGN}(?:_(shift|bist))?_(slow|typical|fast)", name)
    if not found:
        return None, None, [f"{path}: library {name} names no mode and corner"]
    mode, corner = found[1] or "func", found[2]
    faults = []
    if Path(path).stem != name:
        faults.append(f"{path}: library {name} is in a file of another name")
    for quantity, expected in zip(("nom_voltage", "nom_temperature"), CORNERS[corner]):
        if not abs(nominal[quantity] - expected) <= 1e-6:
            faults.append(f"{path}: {quantity} is {nominal[quantity]}, the {corner} corner has {expected}")

    # Scan ports are timed in shift alone
    scan = {arc["pin"].split("[")[0] for arc in arcs} & set(SCAN_ARCS)
    if mode != "shift":
        for port in sorted(scan):
            faults.append(f"{path}: scan port {port} has an arc in the {mode} mode")
        return mode, corner, faults
    for port, needed in SCAN_ARCS.items():
        bits = [pin for pin in pins if pin.split("[")[0] == port]
        if not bits:
            faults.append(f"{path}: no pin of scan port {port}")
        for bit in bits:
            have = {arc["type"] for arc in arcs if arc["pin"] == bit and arc["related"] == "clk"}
            for kind in needed:
                if kind not in have:
                    faults.append(f"{path}: {bit} has no {kind} arc from clk")
    return mode, corner, faults


def compare_corners(models):
    """The corners of a mode must have the same arcs, and every delay, period
    and pulse width must shrink from the slow to the fast corner"""
    faults = []
    for mode in sorted({mode for mode, _ in models}):
        order = [corner for corner in ("slow", "typical", "fast") if (mode, corner) in models]
        if "slow" not in order or "fast" not in order:
            faults.append(f"{mode} mode: models at {' and '.join(order)} only, the slow and fast corners are both needed")
        for slower, faster in zip(order, order[1:]):
            kinds = {}
            for corner in (slower, faster):
                path, arcs = models[(mode, corner)]
                kinds[corner] = {(arc["pin"], arc["related"], arc["type"]) for arc in arcs}
            for corner, other in ((slower, faster), (faster, slower)):
                for pin, related, kind in sorted(kinds[corner] - kinds[other]):
                    faults.append(f"{models[(mode, other)][0]}: no {kind} arc of {pin} from {related}, "
                                  f"which the {corner} model has")

            delays = {}
            for corner in (slower, faster):
                path, arcs = models[(mode, corner)]
                for arc in arcs:
                    if arc["values"] and not arc["type"].startswith(("setup_", "hold_")):
                        key = (arc["pin"], arc["related"], arc["type"], arc["early"])
                        delays.setdefault(key, {})[corner] = (path, max(arc["values"]))
            compared = 0
            for (pin, related, kind, early), pair in sorted(delays.items()):
                if len(pair) < 2:
                    continue
                compared += 1
                if pair[faster][1] >= pair[slower][1]:
                    faults.append(f"{pair[faster][0]}: {'early ' if early else ''}{kind} of {pin} from {related} "
                                  f"is {pair[faster][1]:.3f} ns, not below the {slower} corner's {pair[slower][1]:.3f} ns")
            if not compared:
                faults.append(f"{mode} mode: the {slower} and {faster} models share no delay arc")
            print(f"check-handoff: {mode} mode, {compared} delay arcs compared from {slower} to {faster}")
    return faults


def compare(netlist, view, pins):
    faults = []
    for name, way in sorted(netlist.items()):
        if name not in pins:
            faults.append(f"{view}: port {name} is missing")
        elif pins[name] != way:
            faults.append(f"{view}: port {name} is {pins[name]}, the netlist has {way}")
    for name in sorted(set(pins) - set(netlist)):
        faults.append(f"{view}: pin {name} is not a port of the netlist")
    return faults


def list_arcs(path):
    name, nominal, arcs, _ = model_of(path)
    print(f"# {name} at {nominal['nom_voltage']} V and {nominal['nom_temperature']} C, {len(arcs)} arcs")
    for arc in sorted(arcs, key=lambda arc: (arc["pin"], arc["related"], arc["type"], arc["early"])):
        span = f"{min(arc['values']):.3f} {max(arc['values']):.3f}" if arc["values"] else "-"
        print(f"{arc['pin']} {arc['related']} {arc['type']} {'early' if arc['early'] else 'late'} {span}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off netlist, LEF and timing models agree on "
                                                 "the ports, and that each model suits its mode and corner.")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="+", help="every timing model, named lacebark_tce[_MODE]_CORNER.lib")
    parser.add_argument("--arcs", metavar="MODEL", help="list the timing arcs of one model and stop")
    args = parser.parse_args()
    if args.arcs:
        return list_arcs(args.arcs)
    if not (args.netlist and args.lef and args.liberty):
        parser.error("--netlist, --lef and --liberty are needed")

    ports = netlist_ports(args.netlist)
    if not ports:
        raise SystemExit(f"check-handoff: FAIL, no port found in {args.netlist}")
    print(f"check-handoff: {len(ports)} signal ports in {args.netlist}")

    pins, supplies = lef_pins(args.lef)
    print(f"check-handoff: {len(pins)} signal pins and supplies {' '.join(sorted(set(supplies)))} in {args.lef}")
    faults = compare(ports, args.lef, pins)

    models = {}
    for liberty in args.liberty:
        pins = liberty_pins(liberty)
        print(f"check-handoff: {len(pins)} pins of cell {DESIGN} in {liberty}")
        faults += compare(ports, liberty, pins)
        model = model_of(liberty)
        mode, corner, found = check_model(liberty, model)
        print(f"check-handoff: {liberty} is the {mode} mode at the {corner} corner, {len(model[2])} arcs")
        faults += found
        if (mode, corner) in models:
            faults.append(f"{liberty}: a second model of the {mode} mode at the {corner} corner")
        elif mode:
            models[(mode, corner)] = (liberty, model[2])
    faults += compare_corners(models)

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"check-handoff: {'FAIL' if faults else 'PASS'}, disagreements: {len(faults)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
