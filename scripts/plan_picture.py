#!/usr/bin/env python3
# =====================================================================
# plan_picture.py
# Placement picture of the tile with partition contents
# =====================================================================
# Run twice: under `openroad -python` with --dump to collect the boxes,
# then under a Python with the klayout module to draw them.

import argparse
import json
import sys


def dump(args):
    import odb

    def load(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    boxes = {"outline": [], "notch": [], "partition": [], "sram": [], "cell": []}
    tile = load(args.tile)
    unit = tile.getDbUnitsPerMicron()

    def box_of(rect, dx=0, dy=0):
        return [(rect.xMin() + dx) / unit, (rect.yMin() + dy) / unit,
                (rect.xMax() + dx) / unit, (rect.yMax() + dy) / unit]

    boxes["outline"].append(box_of(tile.getDieArea()))
    for blockage in tile.getBlockages():
        boxes["notch"].append(box_of(blockage.getBBox()))

    inner = {name: load(path) for name, path in (("attn_lane", args.lane), ("attn_stream", args.stream))}
    for inst in tile.getInsts():
        master = inst.getMaster()
        bbox = inst.getBBox()
        if master.getName() in inner:
            boxes["partition"].append(box_of(bbox))
            x, y = inst.getLocation()
            for sub in inner[master.getName()].getInsts():
                if sub.getMaster().isBlock():
                    boxes["sram"].append(box_of(sub.getBBox(), x, y))
        elif master.isCore() and not master.isFiller():
            boxes["cell"].append(box_of(bbox))
    json.dump(boxes, open(args.dump, "w"))


def draw(args):
    import klayout.db as db
    import klayout.lay as lay

    boxes = json.load(open(args.boxes))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tile")
    colours = {"outline": 0x303030, "notch": 0xd0d0d0, "partition": 0x2a6fb0,
               "sram": 0xc04020, "cell": 0x40a040}
    view = lay.LayoutView()
    for number, name in enumerate(colours):
        layer = layout.layer(number + 1, 0)
        for x1, y1, x2, y2 in boxes[name]:
            top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, colour) in enumerate(colours.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name in ("sram", "cell", "notch") else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.picture, args.width, height, 0, 0, 0, box, False)
    print(f"picture: {args.picture}, {args.width} x {height}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", help="write the boxes to this JSON (under openroad -python)")
    parser.add_argument("--tile")
    parser.add_argument("--lane")
    parser.add_argument("--stream")
    parser.add_argument("--boxes", help="JSON written by --dump")
    parser.add_argument("--picture")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()
    if args.dump:
        dump(args)
    else:
        draw(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
