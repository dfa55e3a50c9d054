#!/usr/bin/env python3
# Floorplan check

import os
import re
import sys
import tomllib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MEMORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Plan targets
ASPECT = 1.5
UTILIZATION = (60.0, 66.0)
CENTRE_GAP = 60.0
CONTROL_BAND = 300.0
CLOCK_FROM_CENTRE = 0.05
ROWS = {"S1": range(0, 6), "S2": range(6, 12), "S3": [12, 13, 14, 15, 16], "N": range(17, 22)}
FACING = {"S1": "south", "S2": "north", "S3": "south", "N": "south"}
NORTH_PINS = r"(clk|rst_n|pclk|presetn|tck|trst_n|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq|tms|tdi|tdo|scan_en|scan_in|scan_out|seq_valid|seq_data|seq_ready|seq_burst)(\[\d+\])?"

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def setting(path, name):
    text = open(path).read()
    found = re.search(rf"^set {name} ([\d.]+)", text, re.M)
    if not found:
        sys.exit(f"check: no setting {name} in {path}")
    return float(found.group(1))


def lef_sizes(path):
    text = open(path).read()
    return {name: (float(w), float(h)) for name, w, h in
            re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)}


def memory_pin_edge():
    # Edge of the macro that holds its signal pins, in its own frame
    text = open(f"{KIT}/sg13g2_sram/lef/{MEMORY}.lef").read()
    width, height = lef_sizes(f"{KIT}/sg13g2_sram/lef/{MEMORY}.lef")[MEMORY]
    edges = set()
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)END \1", text, re.M | re.S):
        if name.endswith("!"):
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
            x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
            edges.add("south" if y0 == 0 else "north" if y1 == height else "west" if x0 == 0 else "east")
    if len(edges) != 1:
        sys.exit(f"check: {MEMORY} has signal pins on {sorted(edges)}")
    return edges.pop()


def turned(edge, orientation):
    # Where an edge of the macro ends up under a DEF orientation
    flip = {"N": {}, "FS": {"south": "north", "north": "south"}, "S": {"south": "north", "north": "south", "east": "west", "west": "east"},
            "FN": {"east": "west", "west": "east"}}
    if orientation not in flip:
        return None
    return flip[orientation].get(edge, edge)


def memory_index(name):
    name = name.replace("\\", "")
    if re.search(r"u_ref\b", name):
        return 16
    if re.search(r"u_cor\b", name):
        return 17
    if found := re.search(r"u_law\[(\d+)\]", name):
        return 18 + int(found.group(1))
    if found := re.search(r"u_bank\[(\d+)\]", name):
        return int(found.group(1))
    return None


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components.append((name, master, float(x) / scale, float(y) / scale, orientation))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append((entry.split()[1], entry.split()[2], None, None, None))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = re.search(r"\+ NET (\S+)", entry)
        ports = re.split(r"\+ PORT", entry)
        for port in ports if len(ports) > 1 else [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                x0, y0, x1, y1 = (float(v) for v in layer.groups()[1:])
                px, py = float(place.group(1)), float(place.group(2))
                box = sorted([px + x0, px + x1]), sorted([py + y0, py + y1])
                pins.append((name.group(1), net.group(1) if net else "", layer.group(1),
                             [box[0][0] / scale, box[1][0] / scale, box[0][1] / scale, box[1][1] / scale]))
    blockages = [[float(v) / scale for v in box] for box in
                 re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    wires = set(re.findall(r"(?:ROUTED|NEW) (\w+)", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)))
    return die, rows, components, pins, blockages, wires


def overlaps(a, b, tolerance=0.001):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def main(path):
    print(f"check: reading {path}")
    die, rows, components, pins, blockages, wires = read_def(path)
    sizes = lef_sizes(f"{PLATFORM}/lef/sg13g2_stdcell.lef") | lef_sizes(f"{KIT}/sg13g2_sram/lef/{MEMORY}.lef")
    halo = setting("flow/floorplan.tcl", "halo")
    narrow = setting("flow/floorplan.tcl", "narrow")
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    aspect = width / height
    report("outline", abs(aspect / ASPECT - 1) < 0.01 and width > height,
           f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f}, long axis {'west to east' if width > height else 'south to north'}")

    # Every instance placed
    unplaced = [name for name, _, x, _, _ in components if x is None]
    report("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced {unplaced[:3]}")

    # Utilization of the core
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(sizes[m][0] * sizes[m][1] for _, m, _, _, _ in components if m in sizes and m != MEMORY)
    macros = sum(sizes[m][0] * sizes[m][1] for _, m, _, _, _ in components if m == MEMORY)
    share = 100 * (cells + macros) / core_area
    report("utilization", UTILIZATION[0] <= share <= UTILIZATION[1],
           f"{share:.1f}% of {core_area / 1e6:.3f} mm2 ({cells / 1e6:.3f} mm2 cells, {macros / 1e6:.3f} mm2 macros), target 63% (60 to 66)")

    # Memories by row
    memories = {}
    for name, master, x, y, orientation in components:
        if master == MEMORY:
            memories[memory_index(name)] = (name, x, y, orientation)
    report("memories", sorted(k for k in memories if k is not None) == list(range(22)), f"{len(memories)} of 22 found by name")
    if len(memories) != 22 or None in memories:
        return
    mw, mh = sizes[MEMORY]
    boxes = {}
    for index, (name, x, y, orientation) in memories.items():
        w, h = (mh, mw) if orientation in ("E", "W", "FE", "FW") else (mw, mh)
        boxes[index] = [x, y, x + w, y + h]

    # Row heights, south to north, and the centre gap of rows S1 and S2
    level = {row: {boxes[i][1] for i in members} for row, members in ROWS.items()}
    flat = all(len(v) == 1 for v in level.values())
    order = flat and min(level["S1"]) < min(level["S2"]) < min(level["S3"]) < min(level["N"])
    report("macro rows", flat and order, " ".join(f"{row} at y {sorted(v)[0]:.2f}" for row, v in level.items()))
    centre = (die[0] + die[2]) / 2
    for row in ("S1", "S2"):
        spans = sorted((boxes[i][0], boxes[i][2]) for i in ROWS[row])
        gaps = [(a[1], b[0]) for a, b in zip(spans, spans[1:])]
        middle = [g for g in gaps if g[0] <= centre <= g[1]]
        report(f"centre gap {row}", bool(middle) and middle[0][1] - middle[0][0] >= CENTRE_GAP,
               f"gap at the centre {middle[0][1] - middle[0][0]:.1f} um" if middle else "no gap at the centre")

    # Macro orientation: pins face their logic
    edge = memory_pin_edge()
    wrong = [f"{memories[i][0]} {memories[i][3]} faces {turned(edge, memories[i][3])}"
             for row, members in ROWS.items() for i in members if turned(edge, memories[i][3]) != FACING[row]]
    report("macro orientation", not wrong, f"pins of S1 south, S2 north, S3 south, N south; {len(wrong)} wrong {wrong[:3]}")

    # Macros inside the core, apart from each other
    outside = [i for i, b in boxes.items() if b[0] < core[0] - 0.01 or b[2] > core[2] + 0.01 or b[1] < core[1] - 0.01 or b[3] > core[3] + 0.01]
    touching = [(i, j) for i in boxes for j in boxes if i < j and overlaps(boxes[i], boxes[j])]
    report("macro overlap", not outside and not touching, f"{len(outside)} outside the core, {len(touching)} overlapping pairs")

    # Keep-outs: no cell within the halo or in a narrow channel
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in boxes.values()]
    channels = []
    for i, a in boxes.items():
        for j, b in boxes.items():
            gap = b[0] - a[2]
            if 0 < gap < narrow and a[1] < b[3] and b[1] < a[3]:
                channels.append([a[2], max(a[1], b[1]), b[0], min(a[3], b[3])])
    intruders = []
    for name, master, x, y, _ in components:
        if master == MEMORY or master not in sizes or x is None:
            continue
        box = [x, y, x + sizes[master][0], y + sizes[master][1]]
        if any(overlaps(box, k) for k in keepouts + channels):
            intruders.append(name)
    blocked = all(any(b[0] <= c[0] + 0.01 and b[2] >= c[2] - 0.01 and b[1] <= c[1] + 0.01 and b[3] >= c[3] - 0.01 for b in blockages) for c in channels)
    report("keep-outs", not intruders and blocked,
           f"halo {halo} um, {len(channels)} channels under {narrow} um, all blocked: {blocked}, {len(intruders)} cells inside {intruders[:3]}")

    # Pin sides per interface
    def side(box):
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        return min(distances, key=distances.get)

    signal = [p for p in pins if p[1] not in ("VDD", "VSS")]
    groups = {"receive": (r"rx_(valid|data\[\d+\])", "south"), "bus in": (r"fb_in_(valid|code\[\d+\])", "west"),
              "bus out": (r"fb_out_(valid|code\[\d+\])", "east"), "north": (NORTH_PINS, "north")}
    for group, (pattern, wanted) in groups.items():
        members = [p for p in signal if re.fullmatch(pattern, p[0].replace("\\", ""))]
        stray = [p[0] for p in members if side(p[3]) != wanted]
        report(f"pins {group}", members and not stray, f"{len(members)} pins on the {wanted} edge, {len(stray)} elsewhere {stray[:3]}")
    covered = [p[0] for p in signal if not any(re.fullmatch(g[0], p[0].replace("\\", "")) for g in groups.values())]
    report("pins listed", not covered, f"{len(covered)} signal pins in no interface {covered[:3]}")

    # Firing-code bus straight across at the control band's height, on Metal3 and Metal5
    bus_in = {p[0].replace("fb_in_", ""): p for p in signal if p[0].startswith("fb_in_")}
    bus_out = {p[0].replace("fb_out_", ""): p for p in signal if p[0].startswith("fb_out_")}
    crooked = [k for k in bus_in if k not in bus_out or abs(bus_in[k][3][1] - bus_out[k][3][1]) > 0.01 or bus_in[k][2] != bus_out[k][2]]
    layers = {p[2] for p in list(bus_in.values()) + list(bus_out.values())}
    ys = [p[3][1] for p in bus_in.values()]
    north_row = min(boxes[i][1] for i in ROWS["N"])
    lanes_top = max(boxes[i][3] for i in ROWS["S3"])
    band = all(north_row - CONTROL_BAND <= y <= north_row and y >= lanes_top for y in ys)
    over = [k for k, p in bus_in.items() if any(b[1] <= p[3][1] <= b[3] for b in boxes.values())]
    report("bus pins", not crooked and layers <= {"Metal3", "Metal5"} and band and not over,
           f"{len(bus_in)} bits at y {min(ys):.2f} to {max(ys):.2f} um on {sorted(layers)}, {len(crooked)} not straight across, "
           f"{len(over)} at a macro row's height")

    # North pins through the gap of row N, the clock at the centre
    north = [p for p in signal if side(p[3]) == "north"]
    over = [p[0] for p in north if any(boxes[i][0] < (p[3][0] + p[3][2]) / 2 < boxes[i][2] for i in ROWS["N"])]
    report("north pins in gap", not over, f"{len(north)} north pins, {len(over)} above a macro {over[:3]}")
    clock = [p for p in signal if p[0] == "clk"]
    off = abs((clock[0][3][0] + clock[0][3][2]) / 2 - centre) / width if clock else 1
    report("clock at centre", off <= CLOCK_FROM_CENTRE, f"clk pin {100 * off:.1f}% of the width from the centre")

    # Twelve TopMetal1 supply pins, three a rail on each edge at 1/6, 1/2 and 5/6
    pitch = setting("flow/pdn.tcl", "strap_pitch")
    for net in ("VDD", "VSS"):
        shapes = [p for p in pins if p[1] == net]
        good = len(shapes) == 6 and all(p[2] == "TopMetal1" for p in shapes)
        for half in ("north", "south"):
            xs = sorted((p[3][0] + p[3][2]) / 2 for p in shapes if (p[3][1] + p[3][3]) / 2 > (die[1] + die[3]) / 2) if half == "north" else \
                sorted((p[3][0] + p[3][2]) / 2 for p in shapes if (p[3][1] + p[3][3]) / 2 <= (die[1] + die[3]) / 2)
            targets = [die[0] + width * k / 6 for k in (1, 3, 5)]
            good = good and len(xs) == 3 and all(abs(x - t) <= pitch / 2 for x, t in zip(xs, targets))
        report(f"supply pins {net}", good, f"{len(shapes)} shapes on {sorted({p[2] for p in shapes})}")

    # Routing layers: nothing above the specification's top layer
    limits = tomllib.load(open("signoff/lacebark_tce.limits.toml", "rb"))
    top = LAYERS.index(limits["routing"]["top_layer"])
    high = sorted({p[2] for p in signal if LAYERS.index(p[2]) > top} | {w for w in wires if w in LAYERS and LAYERS.index(w) > top})
    flow_top = re.findall(r"set_routing_layers -signal \w+-(\w+)", open("flow/setup.tcl").read() + open("flow/floorplan.tcl").read())
    report("routing layers", not high and flow_top and all(LAYERS.index(t) <= top for t in flow_top),
           f"flow routes up to {sorted(set(flow_top))}, limit {LAYERS[top]}, {len(high)} layers above it {high}")

    # No decap cells
    decaps = [n for n, m, _, _, _ in components if m.startswith("sg13g2_decap")]
    report("no decap", not decaps, f"{len(decaps)} decap cells")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py LAYOUT.def")
    main(sys.argv[1])
    print(f"check: {len(failures)} failed {failures}" if failures else "check: all passed")
    sys.exit(1 if failures else 0)
