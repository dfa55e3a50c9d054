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

HOLD_SHARE = 2.0
SCAN_GROUPS = 4
SCAN_CHAINS = 16
SCAN_BALANCE = 0.10
PENDING = "signoff/pending"

failures = []
opened = []


def read_pending():
    # Rows of the project's own checks: a key without a colon, then the reason
    rows = {}
    if os.path.exists(PENDING):
        for line in open(PENDING):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


pending = read_pending()


def report(name, passed, detail):
    if passed:
        print(f"PASS {name}: {detail}")
    elif name in pending:
        print(f"OPEN {name}: {detail} (pending: {pending[name]})")
        opened.append(name)
    else:
        print(f"FAIL {name}: {detail}")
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
    nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    wires = set(re.findall(r"(?:ROUTED|NEW) (\w+)", nets_text))
    nets = {}
    routed = set()
    for entry in re.split(r";\s*\n(?=\s*-)", nets_text):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, body = found.group(1).replace("\\", ""), found.group(2)
        head = body.split(" + ")[0]
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if "ROUTED" in body:
            routed.add(name)
    return die, rows, components, pins, blockages, wires, nets, routed


def overlaps(a, b, tolerance=0.001):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def output_pins(path):
    # Output pins of each cell in a LEF
    text = open(path).read()
    outputs = {}
    for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        outputs[macro] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)END \1", body, re.M | re.S)
                          if re.search(r"DIRECTION OUTPUT", pin_body)}
    return outputs


def check_scan(components, nets):
    masters = {name.replace("\\", ""): master for name, master, _, _, _ in components}
    outputs = output_pins(f"{PLATFORM}/lef/sg13g2_stdcell.lef")
    net_of = {}
    driver = {}
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in outputs.get(masters.get(inst, ""), ()):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def through_buffers(net):
        # Loads of a net behind buffers and pairs of inverters; those behind an
        # odd number of inverters come back as ("INVERTED", inst, pin)
        found, queue = [], [(net, False)]
        while queue:
            current, inverted = queue.pop()
            for inst, pin in loads.get(current, []):
                master = masters[inst]
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and (inst, "X") in net_of:
                    queue.append((net_of[(inst, "X")], inverted))
                elif master.startswith("sg13g2_inv_") and (inst, "Y") in net_of:
                    queue.append((net_of[(inst, "Y")], not inverted))
                else:
                    found.append(("INVERTED", inst, pin) if inverted else (inst, pin))
            found += [("INVERTED", "PIN", port) if inverted else ("PIN", port)
                      for inst, port in nets.get(current, []) if inst == "PIN" and port.startswith("scan_out")]
        return found

    def source(net):
        # Driver of a net ahead of buffers and pairs of inverters
        inverted = False
        while net in driver and masters[driver[net][0]].startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
            inverted ^= masters[driver[net][0]].startswith("sg13g2_inv_")
            net = net_of.get((driver[net][0], "A"))
        return None if inverted else driver.get(net)

    def clock_tree(inst, pin):
        # Group gate behind a clock pin, and whether the test clock mux lies between
        net, mux = net_of.get((inst, pin)), False
        while net in driver:
            cell, _ = driver[net]
            master = masters[cell]
            group = re.search(r"u_scan\.group\[(\d)\]", cell)
            if master == "sg13g2_slgcp_1" and group:
                return ("pclk/" if mux else "") + "group" + group.group(1)
            if master.startswith("sg13g2_mux2"):
                mux = True
                net = net_of.get((cell, "A1"))
            else:
                net = net_of.get((cell, "A"))
        return "none"

    chains = []
    problems = []
    for index in range(SCAN_CHAINS):
        net = f"scan_in[{index}]"
        cells, end = [], None
        while net is not None and end is None:
            reached = through_buffers(net)
            inverted = [r for r in reached if r[0] == "INVERTED" and (r[1] == "PIN" or r[2] == "SCD"
                                                                      or (r[2] == "D" and masters[r[1]].startswith("sg13g2_dllrq")))]
            if inverted:
                problems.append(f"chain {index} reaches {inverted[0][1]} through an odd number of inverters")
                break
            following = [(inst, pin) for inst, pin in [r for r in reached if r[0] != "INVERTED"]
                         if inst == "PIN" or (masters[inst].startswith("sg13g2_sdf") and pin == "SCD")
                         or (masters[inst].startswith("sg13g2_dllrq") and pin == "D") or masters[inst].startswith("sg13g2_and2")]
            gates = [f for f in following if f[0] != "PIN" and masters[f[0]].startswith("sg13g2_and2")]
            gates = [g for g in gates if any(p[0] == "PIN" for p in through_buffers(net_of.get((g[0], "X"))))]
            steps = [f for f in following if f[0] == "PIN" or not masters[f[0]].startswith("sg13g2_and2")] + gates
            if len(steps) != 1 or len(cells) > 20000:
                problems.append(f"chain {index} has {len(steps)} successors after {len(cells)} cells")
                break
            inst, pin = steps[0]
            if inst == "PIN":
                problems.append(f"chain {index} reaches {pin} without a gate")
                break
            if masters[inst].startswith("sg13g2_and2"):
                other = "B" if pin == "A" else "A"
                mode = source(net_of.get((inst, other)))
                ports = [p[1] for p in through_buffers(net_of.get((inst, "X"))) if p[0] == "PIN"]
                end = (ports[0] if ports else None, mode[0] if mode else None)
                break
            kind = "latch" if masters[inst].startswith("sg13g2_dllrq") else "flop"
            cells.append((kind, inst, clock_tree(inst, "GATE_N" if kind == "latch" else "CLK")))
            net = net_of.get((inst, "Q"))
        chains.append((index, cells, end))

    # Sixteen chains, each from scan_in[i] to scan_out[i], each in one group
    per_group = {}
    lengths = []
    for index, cells, end in chains:
        flops = [c for c in cells if c[0] == "flop"]
        groups = {c[2].split("/")[-1] for c in flops}
        if end is None or end[0] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end[0] if end else 'nothing'}")
        if len(groups) != 1:
            problems.append(f"chain {index} spans {sorted(groups)}")
        group = min(groups) if groups else "none"
        per_group.setdefault(group, []).append(index)
        lengths.append(len(flops))
    four = all(len(v) == SCAN_CHAINS // SCAN_GROUPS for v in per_group.values()) and len(per_group) == SCAN_GROUPS
    report("scan_chains", not problems and four,
           f"{len(chains)} chains, by group {dict(sorted((k, len(v)) for k, v in per_group.items()))}, {len(problems)} faults {problems[:3]}")

    # Every scan flip-flop is on exactly one chain
    stitched = [c[1] for _, cells, _ in chains for c in cells if c[0] == "flop"]
    scan_cells = [n for n, m in masters.items() if m.startswith("sg13g2_sdf")]
    report("scan_coverage", len(stitched) == len(set(stitched)) == len(scan_cells),
           f"{len(set(stitched))} of {len(scan_cells)} scan flip-flops on the chains, {len(stitched) - len(set(stitched))} twice")

    # Group and chain balance
    counts = {}
    for _, cells, _ in chains:
        for kind, _, tree in cells:
            if kind == "flop":
                counts[tree.split("/")[-1]] = counts.get(tree.split("/")[-1], 0) + 1
    spread = max(counts.values()) / min(counts.values()) - 1 if counts else 1
    report("scan_group_balance", spread <= SCAN_BALANCE and len(counts) == SCAN_GROUPS,
           f"flip-flops by group {dict(sorted(counts.items()))}, spread {100 * spread:.1f}% (at most {100 * SCAN_BALANCE:.0f}%)")
    spread = max(lengths) / min(lengths) - 1 if lengths and min(lengths) else 1
    report("scan_chain_balance", spread <= SCAN_BALANCE,
           f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% (at most {100 * SCAN_BALANCE:.0f}%)")

    # A lockup latch wherever the clock tree changes along a chain, clocked by the launching tree
    missing, wrong, latches = [], [], 0
    for index, cells, _ in chains:
        for before, after in zip(cells, cells[1:]):
            if before[0] == "flop" and after[0] == "flop" and before[2] != after[2]:
                missing.append(f"{index}:{before[1]}")
            if after[0] == "latch":
                latches += 1
                if after[2] != before[2]:
                    wrong.append(f"{index}:{after[1]}")
    report("scan_lockup", not missing and not wrong,
           f"{latches} lockup latches, {len(missing)} tree changes without one {missing[:2]}, {len(wrong)} on the wrong tree {wrong[:2]}")

    # No chain ends on a synchronizer's first stage
    ends = [f"{index}:{cells[i][1]}" for index, cells, _ in chains for i in (0, -1) if cells and ".stage1" in cells[i][1]]
    report("scan_ends", not ends, f"{len(ends)} chain ends on a synchronizer's first stage {ends[:2]}")

    # Each scan output through an AND with scan mode from the TAP
    ungated = [index for index, _, end in chains if not end or not end[1] or not re.match(r"u_tap\.scan_mode_q", end[1])]
    report("scan_out_gated", not ungated, f"{SCAN_CHAINS - len(ungated)} of {SCAN_CHAINS} outputs gated by the scan-mode register, not {ungated[:4]}")


def main(path, scan, routing):
    print(f"check: reading {path}")
    die, rows, components, pins, blockages, wires, nets, routed = read_def(path)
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
    cells = sum(sizes[m][0] * sizes[m][1] for _, m, _, _, _ in components if m in sizes and m != MEMORY and not m.startswith("sg13g2_fill"))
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
    report("macro_rows", flat and order, " ".join(f"{row} at y {sorted(v)[0]:.2f}" for row, v in level.items()))
    centre = (die[0] + die[2]) / 2
    for row in ("S1", "S2"):
        spans = sorted((boxes[i][0], boxes[i][2]) for i in ROWS[row])
        gaps = [(a[1], b[0]) for a, b in zip(spans, spans[1:])]
        middle = [g for g in gaps if g[0] <= centre <= g[1]]
        report(f"centre_gap_{row}", bool(middle) and middle[0][1] - middle[0][0] >= CENTRE_GAP,
               f"gap at the centre {middle[0][1] - middle[0][0]:.1f} um" if middle else "no gap at the centre")

    # Macro orientation: pins face their logic
    edge = memory_pin_edge()
    wrong = [f"{memories[i][0]} {memories[i][3]} faces {turned(edge, memories[i][3])}"
             for row, members in ROWS.items() for i in members if turned(edge, memories[i][3]) != FACING[row]]
    report("macro_orientation", not wrong, f"pins of S1 south, S2 north, S3 south, N south; {len(wrong)} wrong {wrong[:3]}")

    # Macros inside the core, apart from each other
    outside = [i for i, b in boxes.items() if b[0] < core[0] - 0.01 or b[2] > core[2] + 0.01 or b[1] < core[1] - 0.01 or b[3] > core[3] + 0.01]
    touching = [(i, j) for i in boxes for j in boxes if i < j and overlaps(boxes[i], boxes[j])]
    report("macro_overlap", not outside and not touching, f"{len(outside)} outside the core, {len(touching)} overlapping pairs")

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
    report("keep_outs", not intruders and blocked,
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
        report(f"pins_{group.replace(' ', '_')}", members and not stray, f"{len(members)} pins on the {wanted} edge, {len(stray)} elsewhere {stray[:3]}")
    covered = [p[0] for p in signal if not any(re.fullmatch(g[0], p[0].replace("\\", "")) for g in groups.values())]
    report("pins_listed", not covered, f"{len(covered)} signal pins in no interface {covered[:3]}")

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
    report("bus_pins", not crooked and layers <= {"Metal3", "Metal5"} and band and not over,
           f"{len(bus_in)} bits at y {min(ys):.2f} to {max(ys):.2f} um on {sorted(layers)}, {len(crooked)} not straight across, "
           f"{len(over)} at a macro row's height")

    # North pins through the gap of row N, the clock at the centre
    north = [p for p in signal if side(p[3]) == "north"]
    over = [p[0] for p in north if any(boxes[i][0] < (p[3][0] + p[3][2]) / 2 < boxes[i][2] for i in ROWS["N"])]
    report("north_pins_in_gap", not over, f"{len(north)} north pins, {len(over)} above a macro {over[:3]}")
    clock = [p for p in signal if p[0] == "clk"]
    off = abs((clock[0][3][0] + clock[0][3][2]) / 2 - centre) / width if clock else 1
    report("clock_at_centre", off <= CLOCK_FROM_CENTRE, f"clk pin {100 * off:.1f}% of the width from the centre")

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
        report(f"supply_pins_{net}", good, f"{len(shapes)} shapes on {sorted({p[2] for p in shapes})}")

    # Routing layers: nothing above the specification's top layer
    limits = tomllib.load(open("signoff/lacebark_tce.limits.toml", "rb"))
    top = LAYERS.index(limits["routing"]["top_layer"])
    high = sorted({p[2] for p in signal if LAYERS.index(p[2]) > top} | {w for w in wires if w in LAYERS and LAYERS.index(w) > top})
    flow_top = re.findall(r"set_routing_layers -signal \w+-(\w+)", open("flow/setup.tcl").read() + open("flow/floorplan.tcl").read())
    report("routing_layers", not high and flow_top and all(LAYERS.index(t) <= top for t in flow_top),
           f"flow routes up to {sorted(set(flow_top))}, limit {LAYERS[top]}, {len(high)} layers above it {high}")

    # Every connected signal net routed
    if routing:
        open_nets = [n for n, terms in nets.items() if len(terms) > 1 and n not in routed and n not in ("VDD", "VSS")]
        report("routed", wires and not open_nets, f"{len(routed)} nets routed on {sorted(w for w in wires if w in LAYERS)}, {len(open_nets)} unrouted {open_nets[:3]}")

    # Hold buffers (named hold* by the repair) against 2% of the cell area
    if routing:
        hold = sum(sizes[m][0] * sizes[m][1] for n, m, _, _, _ in components if m in sizes and re.match(r"hold\d", n))
        count = sum(1 for n, m, _, _, _ in components if re.match(r"hold\d", n))
        report("hold_buffers", cells > 0 and 100 * hold / cells < HOLD_SHARE,
               f"{count} hold buffers, {hold:.0f} um2, {100 * hold / cells:.2f}% of the cell area (limit {HOLD_SHARE}%)")

    # Router violations and slack of the routed layout, from the stage's reports
    if routing:
        folder = os.path.dirname(path)
        overflow = os.path.join(folder, "overflow.txt")
        if not os.path.exists(overflow):
            # The ECO stage reroutes incrementally, so the global route's overflow is the route stage's
            overflow = os.path.join(os.path.dirname(folder), "route", "overflow.txt")
        if os.path.exists(overflow):
            tracks, edges = (int(v) for v in open(overflow).read().split()[:2])
            report("global_route_overflow", tracks == 0, f"{tracks} tracks of overflow on {edges} gcell edges")
        else:
            report("global_route_overflow", False, f"no {overflow}")
        count = os.path.join(folder, "violations.txt")
        if os.path.exists(count):
            violations = int(open(count).read().split()[0])
            report("router_drc", violations == 0, f"{violations} router violations")
        else:
            report("router_drc", False, f"no {count}")
        slack = os.path.join(folder, "slack.rpt")
        rows = re.findall(r"^(\w+_(?:slow|fast))\s+(\S+)\s+(\S+)$", open(slack).read(), re.M) if os.path.exists(slack) else []
        negative = [f"{scene} {kind} {value}" for scene, setup, hold in rows for kind, value in (("setup", setup), ("hold", hold))
                    if value == "none" or float(value) < 0]
        report("routed_slack", len(rows) == 6 and not negative, f"{len(rows)} scenes read from {slack}, {len(negative)} negative {negative[:3]}")

    # Scan structure
    if scan:
        check_scan(components, nets)

    # No decap cells
    decaps = [n for n, m, _, _, _ in components if m.startswith("sg13g2_decap")]
    report("no_decap", not decaps, f"{len(decaps)} decap cells")


if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    flags = [a for a in sys.argv[1:] if a.startswith("--")]
    if len(arguments) != 1 or set(flags) - {"--scan", "--routed"}:
        sys.exit("usage: check_floorplan.py LAYOUT.def [--scan] [--routed]")
    main(arguments[0], "--scan" in flags, "--routed" in flags)
    if opened:
        print(f"check: {len(opened)} open on the pending list {opened}")
    print(f"check: {len(failures)} failed {failures}" if failures else "check: no failure outside the pending list")
    sys.exit(1 if failures else 0)
