#!/usr/bin/env python3
"""TopMetal2 space beside wide lines: the kit's recommended rule TM2.bR, checked on a merged GDS.

TM2.bR: two TopMetal2 lines of which at least one is wider than TM2_bR_w, over a parallel run of more than
TM2_bR_cr, stand at least TM2_bR apart (5.0, 5.0 and 50.0 um in the kit's rule table, which this script reads).
The top's supply ring and straps are such lines. The kit's KLayout deck runs this rule as a separation check
between TopMetal2 and its own wide part, with shielding on; there the wide line's copy on the first input
shields every pair, so two wide lines are never reported (KLayout 0.30.8: no marker for two 10 um lines 3 um
apart over 60 um). This check runs the same separation without shielding, and reports each pair once.

What it leaves out: the kit's rule excludes TopMetal2 under the inductor marker; the design draws none, and
the check does not look for it. --bad adds two lines, 10 um wide and 60 um long, 3 um apart, below the die.
"""
import argparse
import json
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def rule_values(path):
    try:
        rules = json.load(open(path))["drc_rules"]
        return rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no TM2.bR values ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--bad", action="store_true", help="add a TM2.bR breach before checking")
    args = parser.parse_args()

    space, width, run = rule_values(args.rules)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds}: no cell {args.top}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{args.gds}: no TopMetal2 layer")
    region = db.Region(top.begin_shapes_rec(layer))
    if args.bad:
        box = top.dbbox()
        for y0 in (-40.0, -27.0):
            lower = box.bottom + y0
            region.insert(db.DBox(box.left + 100.0, lower, box.left + 160.0, lower + 10.0).to_itype(layout.dbu))
    if region.is_empty():
        fail(f"{args.gds}: no TopMetal2 shapes in {args.top}")
    region.merge()

    def dbu(value):
        return int(round(value / layout.dbu))

    half = dbu(width / 2)
    wide = region.sized(-half).sized(half)
    pairs = region.separation_check(wide, dbu(space), min_projection=dbu(run) + 1, shielded=False)
    print(f"{args.gds}: {region.count()} merged TopMetal2 polygons, {wide.count()} with parts wider than "
          f"{width} um{', a breach added' if args.bad else ''}")
    print(f"TM2.bR: space {space} um beside lines wider than {width} um over a run of more than {run} um")

    # each pair is found from both sides: keep one per place
    places = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top) for pair in pairs.each()})
    for x0, y0, x1, y1 in places:
        print(f"  marker at ({(x0 + x1) / 2 * layout.dbu:.2f}, {(y0 + y1) / 2 * layout.dbu:.2f})")
    if places:
        fail(f"{len(places)} TM2.bR markers in {args.top}")
    print(f"PASS no TM2.bR marker in {args.top}")


if __name__ == "__main__":
    main()
