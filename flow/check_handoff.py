#!/usr/bin/env python3
"""Hand-off view agreement"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "lacebark_tce"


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


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off netlist, LEF and Liberty agree on the ports.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    if not ports:
        raise SystemExit(f"check-handoff: FAIL, no port found in {args.netlist}")
    print(f"check-handoff: {len(ports)} signal ports in {args.netlist}")

    pins, supplies = lef_pins(args.lef)
    print(f"check-handoff: {len(pins)} signal pins and supplies {' '.join(sorted(set(supplies)))} in {args.lef}")
    faults = compare(ports, args.lef, pins)

    for liberty in args.liberty:
        pins = liberty_pins(liberty)
        print(f"check-handoff: {len(pins)} pins of cell {DESIGN} in {liberty}")
        faults += compare(ports, liberty, pins)

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"check-handoff: {'FAIL' if faults else 'PASS'}, disagreements: {len(faults)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
