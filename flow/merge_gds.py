#!/usr/bin/env python3
# GDS merge and layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

MEMORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def main(def_path, gds_path, png_path):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{MEMORY}.lef"]
    cells = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds", f"{kit}/sg13g2_sram/gds/{MEMORY}.gds"]
    for path in lefs + cells + [def_path]:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: missing {path}")

    # Read the DEF with the kit's layer map; every cell's layout comes from its GDS
    technology = db.Technology()
    technology.load(f"{platform}/sg13g2.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = f"{platform}/sg13g2.map"
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = cells
    config.macro_resolution_mode = 0
    layout = db.Layout()
    print(f"merge_gds: reading {def_path}")
    layout.read(def_path, options)

    # Every placed cell must have a layout, not only its LEF outline
    top = layout.top_cell()
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without a layout, such as {empty[:5]}")
    print(f"merge_gds: {top.name} with {len(list(top.each_child_cell()))} kinds of cells")

    # Write the GDS
    layout.write(gds_path)
    print(f"merge_gds: wrote {gds_path}")

    # Small picture of the routed layout
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.load_layer_props(f"{platform}/sg13g2.lyp")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 600)
    print(f"merge_gds: wrote {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: merge_gds.py LAYOUT.def OUT.gds OUT.png")
    main(*sys.argv[1:])
