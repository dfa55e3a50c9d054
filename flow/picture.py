#!/usr/bin/env python3
# Floorplan picture

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

MEMORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"
WIDTH = 1200
LABEL_LAYER = 100
ROW_NAMES = ["Row S1", "Row S2", "Row S3", "Row N"]

# Cell groups by instance name, first match wins
GROUPS = [
    ("firing-code bus", r"u_fb\.", 0xD55E00),
    ("lanes", r"u_corr\.u_lane", 0xE69F00),
    ("peak and solver", r"u_corr\.u_(peak|solver)", 0xCC79A7),
    ("capture and memory", r"u_(cal\.u_rx|mem|corr\.u_feed|mbist)\.", 0x009E73),
    ("control", r"u_", 0x0072B2),
    ("clock tree, ties, repair", r"", 0x999999),
]
ROW_COLOR = 0xE8E8E8
MACRO_COLOR = 0x3A3A3A


def read_rows(def_path):
    rows = db.Region()
    row_height = 3780
    pattern = re.compile(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.insert(db.Box(x, y, x + count * step, y + row_height))
    return rows.merged()


def tag_png(png_path, text):
    with open(png_path, "rb") as handle:
        data = handle.read()
    body = b"Description\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(png_path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main(def_path, png_path):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{MEMORY}.lef"]
    for path in lefs + [def_path]:
        if not os.path.exists(path):
            sys.exit(f"picture: missing {path}")

    # Read placement only, without wires, pins or the power grid
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    for item in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
                 "blockages", "placement_blockages", "labels", "lef_labels", "regions", "fills"):
        setattr(config, f"produce_{item}", False)

    # Silence the reader's notes on the layers left out above; a cell without
    # its LEF still stops the script below.
    tl.Logger.set_verbosity(-1)
    source = db.Layout()
    print(f"picture: reading {def_path}")
    source.read(def_path, options)
    top = source.top_cell()
    outline = source.find_layer("OUTLINE")
    die = top.bbox(outline)

    # Sort the placed cells into groups, leaving out fill and vias
    patterns = [(name, re.compile(expression)) for name, expression, _ in GROUPS]
    regions = {name: db.Region() for name, _, _ in GROUPS}
    macros = []
    counts = {name: 0 for name, _, _ in GROUPS}
    for instance in top.each_inst():
        master = instance.cell.name
        box = instance.bbox(outline)
        if master.startswith("VIA") or master.startswith("sg13g2_fill"):
            continue
        if box.empty():
            sys.exit(f"picture: no outline for {master}")
        if master == MEMORY:
            macros.append(box)
            continue
        name = instance.property("name") or ""
        group = next(group for group, pattern in patterns if pattern.match(name))
        regions[group].insert(box)
        counts[group] += 1
    if len(macros) != 22:
        sys.exit(f"picture: {len(macros)} macros found, 22 expected")
    for group, count in counts.items():
        print(f"picture: {count} cells in {group}")

    # Draw the rows, the groups and the macros into a layout of plain boxes
    layout = db.Layout()
    layout.dbu = source.dbu
    picture = layout.create_cell(top.name)
    shapes = [("free row sites", read_rows(def_path), ROW_COLOR)]
    shapes += [(group, regions[group].merged(), color) for group, _, color in GROUPS]
    shapes += [("macros", db.Region(macros), MACRO_COLOR)]
    for number, (_, region, _) in enumerate(shapes):
        picture.shapes(layout.layer(number + 1, 0)).insert(region)
    picture.shapes(layout.layer(LABEL_LAYER, 0)).insert(db.Region(die) - db.Region(die.enlarged(-1000, -1000)))

    # Name each macro row on its west macro, rows found by height
    font = db.TextGenerator.default_generator()
    rows = sorted({box.bottom for box in macros})
    if len(rows) != len(ROW_NAMES):
        sys.exit(f"picture: {len(rows)} macro rows found, {len(ROW_NAMES)} expected")
    for name, bottom in zip(ROW_NAMES, rows):
        west = min((box for box in macros if box.bottom == bottom), key=lambda box: box.left)
        label = font.text(name, layout.dbu, 45).moved(west.left + 20000, west.center().y - 18000)
        picture.shapes(layout.layer(LABEL_LAYER + 1, 0)).insert(label)

    # Add a legend of two lines under the die
    step = die.width() // 4
    for number, (name, _, color) in enumerate(shapes):
        x = die.left + (number % 4) * step
        y = die.bottom - 80000 - (number // 4) * 70000
        picture.shapes(layout.layer(number + 1, 0)).insert(db.Box(x, y - 20000, x + 40000, y + 20000))
        label = font.text(name, layout.dbu, 40).moved(x + 60000, y - 16000)
        picture.shapes(layout.layer(LABEL_LAYER, 0)).insert(label)
    frame = die.enlarged(12000, 12000) + db.Box(die.left, die.bottom - 240000, die.right, die.bottom)

    # Render solid fills on white, without grid
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    entries = [(number + 1, color, 0x000000 if name == "macros" else color) for number, (name, _, color) in enumerate(shapes)]
    entries += [(LABEL_LAYER, 0x000000, 0x000000), (LABEL_LAYER + 1, 0xFFFFFF, 0xFFFFFF)]
    for layer, fill, frame_color in entries:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame_color
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(WIDTH * frame.height() / frame.width())
    view.save_image_with_options(png_path, WIDTH, height, 1, 3, 0, frame.to_dtype(source.dbu), False)

    tag_png(png_path, f"Drawn by flow/picture.py from {os.path.basename(def_path)}")
    print(f"picture: wrote {png_path} ({WIDTH} x {height} pixels)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py LAYOUT.def OUT.png")
    main(*sys.argv[1:])
