#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# the die's boundary marker covers the whole die, the keep-out included
BOUNDARY_LAYERS = {(189, 4)}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def keepout_from_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not blockages:
        fail(f"{path}: no units, die area or blockages")
    scale = int(units.group(1))
    die_x1, die_y1 = int(die.group(3)), int(die.group(4))

    # the keep-out is the placement blockage that reaches the die's north-east corner
    boxes = set()
    for line in blockages.group(1).splitlines():
        match = re.match(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
        if match:
            boxes.add(tuple(int(value) for value in match.groups()))
    corner = [box for box in boxes if box[2] == die_x1 and box[3] == die_y1]
    if len(corner) != 1:
        fail(f"{path}: {len(corner)} placement blockages reach the die's north-east corner, 1 expected")
    return [value / scale for value in corner[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the keep-out blockage")
    parser.add_argument("--gds", required=True, help="merged GDS of the same layout")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = keepout_from_def(args.def_file)
    print(f"keep-out {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um, {x1 - x0:.2f} x {y1 - y0:.2f} um")

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        fail(f"{args.gds}: no cell {args.top}")
    box = db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))

    # every layer, devices and implants too, must be empty inside the keep-out
    layers = 0
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers += 1
        if (info.layer, info.datatype) in BOUNDARY_LAYERS:
            continue
        inside = db.Region(cell.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if not inside.is_empty():
            bbox = inside.bbox()
            found.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes in "
                         f"({bbox.left * layout.dbu:.2f} {bbox.bottom * layout.dbu:.2f}) "
                         f"({bbox.right * layout.dbu:.2f} {bbox.top * layout.dbu:.2f})")
    if layers == 0:
        fail(f"{args.gds}: no layers")
    for line in found:
        print(f"  {line}")
    if found:
        fail(f"{len(found)} of {layers} layers have shapes inside the keep-out")
    print(f"PASS keep-out empty on all {layers} layers but the die boundary")


if __name__ == "__main__":
    main()
