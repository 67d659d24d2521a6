#!/usr/bin/env python3
# =====================================================================
# picture.py
# Layout picture of a GDS or DEF for run records
# =====================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, or DEF read with the LEF files given")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--hide", nargs="*", default=["1/0", "2/0", "11/0", "12/0", "13/0"],
                        help="layer/datatype pairs left out, such as wells and diffusion")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    view = lay.LayoutView()
    if args.layout.endswith(".def"):
        # A placed database has no signal wires: cells and macros by
        # outline, without the supply grid that would hide them
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.produce_obstructions = True
        options.lefdef_config.produce_pins = False
        options.lefdef_config.produce_special_routes = False
        view.load_layout(args.layout, options, True)
    else:
        view.load_layout(args.layout, True)
        view.load_layer_props(os.path.join(kit, "asap7.lyp"))

        # Front-end layers only darken a picture at this scale
        for layer in view.each_layer():
            source = f"{layer.source_layer}/{layer.source_datatype}"
            if source in args.hide:
                layer.visible = False

    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image_with_options(args.picture, args.width, height, 0, 0, 0, box, False)
    size = os.path.getsize(args.picture)
    print(f"picture: {args.picture}, {args.width} x {height}, {size // 1024} kB")
    if size > 200 * 1024:
        print("picture: over 200 kB, give a smaller --width", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
