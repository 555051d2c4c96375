#!/usr/bin/env python3
"""Render a placed DEF to a small PNG with KLayout (runs/placed.png)."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    flow_home = os.environ["FLOW_HOME"]
    lefs = [
        f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
        f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
        f"{flow_home}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
    ]
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"picture: missing {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.macro_resolution_mode = 1
    config.produce_labels = False
    config.produce_lef_labels = False
    config.placement_blockage_layer = "PLACEMENT_BLK"

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")

    # cell outlines, the macros by their Metal4, the grid on the top metals faintly
    shown = {"OUTLINE", "PLACEMENT_BLK", "TopMetal2", "TopMetal1", "Metal4"}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        name = props.source_name if hasattr(props, "source_name") else ""
        source = props.source
        visible = any(key in source or key in name for key in shown)
        props.visible = visible
        if "TopMetal" in source:
            props.dither_pattern = 1
            props.transparent = True
        view.set_layer_properties(layer, props)
        layer.next()
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)


if __name__ == "__main__":
    main()
