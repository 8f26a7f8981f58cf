#!/usr/bin/env python3
"""Checks the placed soest_tex top level against its floorplan settings.

Reads the placed DEF, the LEF files it was made with and flow/soest_tex/settings.tcl, prints one line per
rule and exits non-zero if any rule fails or cannot be checked. The DEF and LEF readers are those of
check_floorplan.py.
"""

import argparse
import fnmatch
import math
import re
import sys

from check_floorplan import (FILLERS, REPEATER, SCAN_FLOPS, Checker, facing, gap, pin_edge, placed_size,
                             read_def, read_lef, tcl_glob, tcl_settings)

EPSILON = 0.01
CLOCK_CELLS = {"sg13g2_slgcp_1": ("GCLK", "CLK")}


def read_blockages(path):
    """Placement and layer blockages of the DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    found = {"placement": [], "layers": {}}
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if not section:
        return found
    for statement in re.split(r";\s*\n", section.group(1)):
        rects = [tuple(float(v) / units for v in rect) for rect in
                 re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            found["layers"].setdefault(layer.group(1), []).extend(rects)
        elif re.search(r"-\s+PLACEMENT", statement):
            found["placement"].extend(rects)
    return found


def read_layer_types(paths):
    types = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            if kind:
                types[match.group(1)] = kind.group(1)
    return types


def box_of(item, master):
    width, height = placed_size(master, item["orient"])
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_sectors(check, design, macros, settings, core):
    master_name = settings["sector_master"]
    count = int(settings["sector_count"])
    sectors = sorted(((name, item) for name, item in design["components"].items() if item["master"] == master_name),
                     key=lambda entry: entry[1]["x"] if entry[1]["x"] is not None else math.inf)
    check.rule(len(sectors) == count, f"{count} instances of {master_name} ({len(sectors)})")
    if not sectors or any(item["x"] is None for _, item in sectors):
        check.rule(False, "every sector is placed")
        return []
    boxes = [box_of(item, macros[master_name]) for _, item in sectors]
    names = [name for name, _ in sectors]
    limit = float(settings["channel"])
    level = all(abs(box[1] - boxes[0][1]) < EPSILON for box in boxes)
    in_row = level and 0.0 < boxes[0][1] - core[1] <= limit + EPSILON
    ordered = names == sorted(names, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    check.rule(in_row and ordered, f"sectors in a row along the south edge, west to east, at most {limit:g} um up "
                                   f"({' '.join(f'{n}@{b[0]:.2f},{b[1]:.2f}' for n, b in zip(names, boxes))})")
    unturned = [name for name, item in sectors if item["orient"] != "N" or item["status"] not in ("FIXED", "COVER")]
    check.rule(not unturned, f"sectors fixed and unturned ({' '.join(unturned)})")
    channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    check.rule(all(0.0 < c <= limit + EPSILON for c in channels),
               f"channels between sectors at most {limit:g} um ({' '.join(f'{c:.2f}' for c in channels)})")
    check.rule(abs(boxes[0][0] - core[0]) < EPSILON and abs(boxes[-1][2] - core[2]) < EPSILON,
               "the row of sectors spans the core")
    return boxes


def check_port_channel(check, design, core, rows, sectors):
    """The rows under the sectors, and a buffer there for each strip port under its own sector."""
    top = min(box[1] for box in sectors)
    channel = [row for row in rows if row[3] <= top + EPSILON]
    spans = bool(channel) and min(row[0] for row in channel) <= core[0] + EPSILON and \
        max(row[2] for row in channel) >= core[2] - EPSILON
    check.rule(spans, f"rows under the sectors across the core ({len(channel)} rows)")
    if not channel:
        return
    port_nets = {pin: net for net, ends in design["nets"].items() for instance, pin in ends if instance == "PIN"}
    astray = []
    count = 0
    for name, pin in design["pins"].items():
        match = re.match(r"strip(\d+)_", name)
        if not match or pin["x"] is None:
            continue
        count += 1
        index = int(match.group(1))
        ends = [end for end in design["nets"].get(port_nets.get(name), []) if end[0] != "PIN"]
        items = [design["components"][instance] for instance, _ in ends]
        inside = [item for item in items if REPEATER.match(item["master"]) and item["x"] is not None
                  and item["y"] < top and index < len(sectors) and sectors[index][0] <= item["x"] <= sectors[index][2]]
        if not ends or len(inside) != len(ends):
            astray.append(name)
    check.rule(count and not astray, f"{count} strip pins meet only buffers in the rows under their own sector "
                                     f"({' '.join(astray[:8])})")


def check_band(check, design, macros, settings, core, rows, sectors, keepout):
    band_y0 = min(row[1] for row in rows if row[1] >= min(box[3] for box in sectors) - EPSILON)
    below = band_y0 - max(box[3] for box in sectors) if sectors else math.inf
    limit = float(settings["channel"])
    check.rule(0.0 < below <= limit + EPSILON, f"channel below the band at most {limit:g} um ({below:.2f})")
    band = (core[0], band_y0, core[2], core[3])
    area = 0.0
    for item in design["components"].values():
        master = macros.get(item["master"])
        if master is None:
            raise KeyError(f"no LEF for {item['master']}")
        if item["master"] == settings["sector_master"] or FILLERS.match(item["master"]) or item["x"] is None:
            continue
        area += overlap(box_of(item, master), band)
    free = (band[2] - band[0]) * (band[3] - band[1]) - (overlap(keepout, band) if keepout else 0.0)
    utilization = 100.0 * area / free
    target = 100.0 * float(settings["band_utilization"])
    check.rule(abs(utilization - target) <= 3.0,
               f"band utilization {utilization:.1f}% within 3 points of {target:.0f}%, keep-out excluded "
               f"(band {band[2] - band[0]:.2f} x {band[3] - band[1]:.2f} um)")
    return band


def check_keepout(check, design, macros, settings, core, band, blockages, layer_types):
    die = design["die"]
    placement = blockages["placement"]
    check.rule(len(placement) == 1, f"one placement blockage for the keep-out ({len(placement)})")
    if len(placement) != 1:
        return None
    keepout = placement[0]
    width = float(settings["keepout_width_share"]) * (core[2] - core[0])
    height = float(settings["keepout_height_share"]) * (band[3] - band[1])
    core_part = (core[2] - keepout[0], core[3] - keepout[1])
    check.rule(abs(core_part[0] - width) <= 1.0 and abs(core_part[1] - height) <= 4.0,
               f"keep-out a fifth of the core width by half the band ({core_part[0]:.2f} x {core_part[1]:.2f} um "
               f"against {width:.2f} x {height:.2f})")
    check.rule(abs(keepout[2] - die[2]) < EPSILON and abs(keepout[3] - die[3]) < EPSILON,
               f"keep-out reaches the north and east die edges ({keepout[2]:.2f}, {keepout[3]:.2f})")
    layers = [name for name, kind in layer_types.items() if kind in ("ROUTING", "CUT")]
    missing = [name for name in layers
               if not any(all(abs(a - b) < EPSILON for a, b in zip(rect, keepout))
                          for rect in blockages["layers"].get(name, []))]
    check.rule(layers and not missing, f"keep-out blocks every layer, {len(layers)} of them ({' '.join(missing)})")
    inside = [name for name, item in design["components"].items()
              if item["x"] is not None and item["master"] in macros
              and overlap(box_of(item, macros[item["master"]]), keepout) > 0.0]
    check.rule(not inside, f"no cell in the keep-out ({' '.join(inside[:8])})")
    pins = [name for name, pin in design["pins"].items() if pin["x"] is not None
            and keepout[0] < pin["x"] < keepout[2] and keepout[1] < pin["y"] < keepout[3]]
    check.rule(not pins, f"no pin in the keep-out ({' '.join(pins[:8])})")
    return keepout


def check_memories(check, design, macros, settings, core, band, keepout):
    spacing = float(settings["macro_spacing"])
    placed = {}
    for role in ("track_store", "pixel_table"):
        master_name, pattern, planned = settings[role][:3]
        found = [name for name, item in design["components"].items()
                 if item["master"] == master_name and fnmatch.fnmatchcase(name, tcl_glob(pattern))]
        check.rule(len(found) == 1, f"{role}: one instance of {master_name} matches {pattern} ({len(found)})")
        if len(found) != 1:
            continue
        name = found[0]
        item = design["components"][name]
        master = macros[master_name]
        check.rule(item["status"] in ("FIXED", "COVER"), f"{role}: {name} is fixed ({item['status']})")
        check.rule(item["orient"] in ("N", "FN", "FS"), f"{role}: {name} is not rotated ({item['orient']})")
        faces = facing(master, item["orient"])
        check.rule(faces == planned, f"{role}: pins face {planned} ({faces})")
        box = box_of(item, master)
        inside = all(band[i] - EPSILON <= box[i] for i in (0, 1)) and all(box[i] <= band[i] + EPSILON for i in (2, 3))
        check.rule(inside, f"{role}: inside the band")
        edges = {"west": box[0] - band[0], "south": box[1] - band[1], "east": band[2] - box[2],
                 "north": band[3] - box[3]}
        if keepout and box[3] > keepout[1]:
            edges["east"] = keepout[0] - box[2]
        ok = all(abs(e) < EPSILON or e >= spacing - EPSILON for e in edges.values())
        check.rule(ok, f"{role}: flush with each edge of the band and keep-out or {spacing:g} um from it "
                       f"({', '.join(f'{k} {e:.2f}' for k, e in edges.items())})")
        placed[role] = (name, box, edges)
    if len(placed) == 2:
        distance = gap(placed["track_store"][1], placed["pixel_table"][1])
        check.rule(distance < EPSILON or distance >= spacing - EPSILON,
                   f"memories abutted or {spacing:g} um apart ({distance:.2f})")
        store_edges = placed["track_store"][2]
        check.rule(abs(store_edges["west"]) < EPSILON, "the track store at the west end of the band")
        pixel_edges = placed["pixel_table"][2]
        check.rule(keepout is not None and abs(pixel_edges["east"]) < EPSILON and abs(pixel_edges["north"]) < EPSILON,
                   "the pixel table at the top of the band against the keep-out")
    others = [name for name, item in design["components"].items()
              if macros.get(item["master"], {}).get("block") and item["master"] != settings["sector_master"]
              and name not in [entry[0] for entry in placed.values()]]
    check.rule(not others, f"no macro outside the plan ({' '.join(others)})")


def check_pins(check, design, settings, core, band, keepout, sectors):
    die = design["die"]
    plan = {"south": settings["south_pins"], "west": settings["west_pins"], "east": settings["east_pins"],
            "north": settings["north_pins"]}
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplanned = []
    for edge, patterns in plan.items():
        names = [n for n in signals if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in names if signals[n]["x"] is None or pin_edge(signals[n], die)[0] != edge
                 or pin_edge(signals[n], die)[1] > 1.0]
        check.rule(names and not wrong, f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge "
                                        f"({' '.join(wrong[:8])})")
    for name in signals:
        if not any(fnmatch.fnmatchcase(name, p) for patterns in plan.values() for p in patterns):
            unplanned.append(name)
    check.rule(not unplanned, f"every signal pin has a planned edge ({' '.join(unplanned[:8])})")

    astray = []
    for name, pin in signals.items():
        match = re.match(r"strip(\d+)_", name)
        if match and pin["x"] is not None:
            index = int(match.group(1))
            if index >= len(sectors) or not sectors[index][0] <= pin["x"] <= sectors[index][2]:
                astray.append(name)
    check.rule(not astray, f"strip pins under their own sector ({' '.join(astray[:8])})")
    east = [n for n in signals if any(fnmatch.fnmatchcase(n, p) for p in plan["east"])]
    low = keepout[1] if keepout else core[3]
    outside = [n for n in east if signals[n]["y"] is None or not band[1] <= signals[n]["y"] <= low]
    check.rule(east and not outside, f"east pins beside the band below the keep-out ({' '.join(outside[:8])})")
    north = [n for n in signals if any(fnmatch.fnmatchcase(n, p) for p in plan["north"])]
    centre = (core[0] + core[2]) / 2
    span = float(settings["north_pin_span"])
    off = [n for n in north if signals[n]["x"] is None or abs(signals[n]["x"] - centre) > span / 2]
    check.rule(north and not off, f"north pins within {span / 2:g} um of the centre ({' '.join(off)})")


def check_layers(check, design, settings, layers):
    top = settings["top_signal_layer"]
    limit = layers.index(top)
    for key in ("signal_layers", "clock_layers"):
        names = settings.get(key)
        ok = bool(names) and all(n in layers for n in names) and max(layers.index(n) for n in names) <= limit
        check.rule(ok, f"{key} {'-'.join(names or ['missing'])} end at {top} or below")
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in layers and layers.index(pin["layer"]) > limit]
    check.rule(not high, f"no signal pin above {top} ({' '.join(high[:8])})")
    wired = [w for w in design["wires"] if w in layers and layers.index(w) > limit]
    check.rule(not wired, f"no signal wire above {top} ({' '.join(sorted(wired))})")


def check_chains(check, design, settings):
    components = design["components"]
    loads = {}
    drivers = {}
    ports = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            loads.setdefault(net, []).append((instance, pin))
            if instance == "PIN":
                ports.setdefault(net, []).append(pin)
            else:
                drivers[(instance, pin)] = net

    def follow(net, seen):
        """Scan inputs, sector pins and output ports reached from a net through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            master = components.get(instance, {}).get("master", "")
            if instance == "PIN" or pin == "SCD" or master == settings["sector_master"]:
                found.append((instance, pin))
            elif pin == "A" and REPEATER.match(master):
                out = drivers.get((instance, "X")) or drivers.get((instance, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(follow(out, seen))
        return found

    pins_of = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            pins_of.setdefault(instance, {})[pin] = net

    def clock_root(instance):
        """The port that a flop's clock comes from, through buffers, inverters and clock gates."""
        net = pins_of.get(instance, {}).get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in ports:
                return ports[net][0]
            step = None
            for driver, pin in loads.get(net, []):
                master = components.get(driver, {}).get("master", "")
                if pin in ("X", "Y") and REPEATER.match(master):
                    step = pins_of[driver].get("A")
                elif master in CLOCK_CELLS and pin == CLOCK_CELLS[master][0]:
                    step = pins_of[driver].get(CLOCK_CELLS[master][1])
            net = step
        return None

    sync_first = tcl_glob(" ".join(settings.get("sync_first_stage", [])))
    chained = set()
    for clock in settings["scan_clocks"]:
        for chain in settings[f"scan_chains_{clock}"]:
            start = f"scan_in[{chain}]"
            end = f"scan_out[{chain}]"
            net = pins_of["PIN"].get(start)
            length = 0
            last = None
            problem = None
            wrong_clock = []
            while net is not None and problem is None:
                found = [f for f in follow(net, {net}) if f[1] in ("SCD", end)]
                scan_inputs = [f for f in found if f[1] == "SCD"]
                if ("PIN", end) in found and not scan_inputs:
                    break
                if len(scan_inputs) != 1:
                    problem = f"{len(scan_inputs)} scan inputs after {last or start}"
                    break
                flop = scan_inputs[0][0]
                if flop in chained:
                    problem = f"{flop} is on a chain twice"
                    break
                chained.add(flop)
                if clock_root(flop) != clock:
                    wrong_clock.append(flop)
                length += 1
                last = flop
                net = drivers.get((flop, "Q"))
                if net is None:
                    problem = f"{flop} drives no chain"
            if net is None and problem is None:
                problem = f"{start} reaches no flop"
            check.rule(problem is None and length > 0, f"chain {chain} on {clock}: {start} to {end} through "
                       f"{length} flops" + (f" ({problem})" if problem else ""))
            check.rule(not wrong_clock, f"chain {chain} holds only flops of {clock} ({' '.join(wrong_clock[:4])})")
            if last and sync_first:
                check.rule(not fnmatch.fnmatchcase(last, sync_first),
                           f"chain {chain} does not end on a synchronizer's first stage ({last})")
    flops = [name for name, item in components.items() if SCAN_FLOPS.match(item["master"])]
    missing = [f for f in flops if f not in chained]
    check.rule(not missing, f"every scan flop is on a chain ({len(missing)} missing of {len(flops)})")

    # the sectors' chains pass the top straight, four to a sector
    sectors = sorted((name for name, item in components.items() if item["master"] == settings["sector_master"]),
                     key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    crooked = []
    for index, sector in enumerate(sectors):
        for bit in range(4):
            chain = 4 * index + bit
            into = pins_of["PIN"].get(f"scan_in[{chain}]")
            if into is None or (sector, f"scan_in[{bit}]") not in follow(into, {into}):
                crooked.append(f"scan_in[{chain}]")
            out = drivers.get((sector, f"scan_out[{bit}]"))
            if out is None or ("PIN", f"scan_out[{chain}]") not in follow(out, {out}):
                crooked.append(f"scan_out[{chain}]")
    check.rule(sectors and not crooked, f"the sectors' {4 * len(sectors)} chains pass straight through "
                                        f"({' '.join(crooked[:8])})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    check = Checker()
    try:
        settings = tcl_settings(args.settings)
        layers, macros, sites = read_lef(args.lef)
        layer_types = read_layer_types(args.lef)
        design = read_def(args.def_file)
        blockages = read_blockages(args.def_file)
        rows = [(x, y, x + count_x * step, y + sites[site][1]) for site, x, y, count_x, _, step in design["rows"]]
        if not rows:
            raise ValueError("the DEF has no rows")
        sector_master = macros[settings["sector_master"]]
        core_x0 = min(row[0] for row in rows)
        core_y1 = max(row[3] for row in rows)
        sector_boxes = [box_of(item, sector_master) for item in design["components"].values()
                        if item["master"] == settings["sector_master"] and item["x"] is not None]
        core = (min([core_x0] + [b[0] for b in sector_boxes]),
                min([row[1] for row in rows] + [b[1] for b in sector_boxes]), max(b[2] for b in sector_boxes), core_y1)
        print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, die "
              f"{design['die'][2]:.2f} x {design['die'][3]:.2f} um")
        sectors = check_sectors(check, design, macros, settings, core)
        if sectors:
            check_port_channel(check, design, core, rows, sectors)
        sector_top = min((box[3] for box in sectors), default=core[1])
        band = (core[0], min(row[1] for row in rows if row[1] >= sector_top - EPSILON), core[2], core[3])
        keepout = check_keepout(check, design, macros, settings, core, band, blockages, layer_types)
        band = check_band(check, design, macros, settings, core, rows, sectors, keepout)
        check_memories(check, design, macros, settings, core, band, keepout)
        check_pins(check, design, settings, core, band, keepout, sectors)
        check_layers(check, design, settings, layers)
        check_chains(check, design, settings)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, StopIteration) as error:
        print(f"FAIL  the floorplan could not be checked: {error!r}")
        return 2
    if check.failed:
        print(f"{check.failed} rules failed")
        return 1
    print("floorplan passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
