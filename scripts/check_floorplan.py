#!/usr/bin/env python3
"""Checks a placed partition's DEF against the floorplan in the flow's settings."""

import argparse
import fnmatch
import math
import re
import sys

REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
FILLERS = re.compile(r"sg13g2_(fill|decap)_\d+$")
DIRECTIONS = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def tcl_settings(path):
    values = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            values[name] = value[1:-1].split()
        else:
            values[name] = value
    return values


def tcl_glob(pattern):
    """A Tcl glob pattern in fnmatch's words."""
    out = ""
    escaped = False
    for char in pattern:
        if escaped:
            out += "[" + char + "]" if char in "[]*?" else char
            escaped = False
        elif char == "\\":
            escaped = True
        else:
            out += char
    return out


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind is not None and kind.group(1) == "BLOCK",
                "pins": pins,
            }
    return layers, macros, sites


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units))
    parts = sections(text)

    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        head = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[unescape(head[1])] = {
            "master": head[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(parts.get("PINS", "")):
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    nets = {}
    wires = set()
    for statement in statements(parts.get("NETS", "")):
        name = unescape(statement.split()[1])
        ends = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            ends.append((unescape(instance), unescape(pin)))
        nets[name] = ends
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            wires.add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wires": wires}


class Checker:
    def __init__(self):
        self.failed = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failed += 1


def core_box(design, macros, sites):
    boxes = []
    for site, x, y, count_x, count_y, step in design["rows"]:
        boxes.append((x, y, x + count_x * step, y + sites[site][1]))
    for item in design["components"].values():
        master = macros.get(item["master"])
        if master and master["block"] and item["x"] is not None:
            width, height = placed_size(master, item["orient"])
            boxes.append((item["x"], item["y"], item["x"] + width, item["y"] + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_size(master, orient):
    if orient in ("W", "E", "FW", "FE"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def pin_side(master):
    if not master["pins"]:
        return None
    x = sum(p[0] for p in master["pins"]) / len(master["pins"])
    y = sum(p[1] for p in master["pins"]) / len(master["pins"])
    gaps = {"south": y, "north": master["height"] - y, "west": x, "east": master["width"] - x}
    return min(gaps, key=gaps.get)


def facing(master, orient):
    side = pin_side(master)
    if side is None or orient not in ORIENTATIONS:
        return None
    turned = ORIENTATIONS[orient](*DIRECTIONS[side])
    return next(name for name, vector in DIRECTIONS.items() if vector == turned)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def check_macros(check, design, macros, settings, core):
    spacing = float(settings["macro_spacing"])
    placed = {}
    for role in ("u_bank", "v_bank", "geometry_table"):
        master_name, pattern, planned = settings[role][:3]
        found = [name for name, item in design["components"].items()
                 if item["master"] == master_name and fnmatch.fnmatchcase(name, pattern)]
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
        width, height = placed_size(master, item["orient"])
        box = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        inside = core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        check.rule(inside, f"{role}: inside the core")
        edges = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        ok = all(abs(e) < 0.01 or e >= spacing - 1e-6 for e in edges)
        check.rule(ok, f"{role}: flush with each core edge or {spacing:g} um from it "
                       f"({', '.join(f'{e:.2f}' for e in edges)})")
        placed[role] = (name, box, faces)

    for other_name, item in design["components"].items():
        master = macros.get(item["master"])
        if master and master["block"] and other_name not in [p[0] for p in placed.values()]:
            check.rule(False, f"macro {other_name} is not in the plan")

    roles = sorted(placed)
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            distance = gap(placed[first][1], placed[second][1])
            check.rule(distance < 0.01 or distance >= spacing - 1e-6,
                       f"{first} and {second}: abutted or {spacing:g} um apart ({distance:.2f})")

    if "u_bank" in placed and "v_bank" in placed:
        u_box, v_box = placed["u_bank"][1], placed["v_bank"][1]
        between = u_box[3] <= v_box[1] and placed["u_bank"][2] == "north" and placed["v_bank"][2] == "south"
        check.rule(between, "the banks face each other across the engine, the u bank to the south")
    return placed


def pin_edge(pin, die):
    gaps = {"west": pin["x"] - die[0], "south": pin["y"] - die[1], "east": die[2] - pin["x"], "north": die[3] - pin["y"]}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def check_pins(check, design, settings, placed):
    die = design["die"]
    plan = {"south": settings["south_pins"], "north": settings["north_pins"], "west": settings["west_pins"]}
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplanned = []
    for name, pin in sorted(signals.items()):
        edges = [edge for edge, patterns in plan.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not edges:
            unplanned.append(name)
            continue
        if pin["x"] is None:
            check.rule(False, f"pin {name} is placed")
            continue
        edge, distance = pin_edge(pin, die)
        if edge != edges[0] or distance > 1.0:
            check.rule(False, f"pin {name} on the {edges[0]} edge ({edge}, {distance:.2f} um in)")
    check.rule(not unplanned, f"every signal pin has a planned edge ({' '.join(unplanned[:8])})")
    for edge, patterns in plan.items():
        names = [n for n in signals if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in names if signals[n]["x"] is None or pin_edge(signals[n], die)[0] != edge
                 or pin_edge(signals[n], die)[1] > 1.0]
        check.rule(names and not wrong, f"{len(names)} pins of {' '.join(patterns)} on the {edge} edge")

    if "u_bank" in placed:
        u_box = placed["u_bank"][1]
        centre = (u_box[0] + u_box[2]) / 2

        def mean_distance(prefix):
            xs = [signals[n]["x"] for n in signals if n.startswith(prefix)]
            return sum(abs(x - centre) for x in xs) / len(xs) if xs else math.inf

        check.rule(mean_distance("strip_u_") < mean_distance("strip_v_"), "strip_u pins lie on the u bank's side")


def check_layers(check, design, settings, layers):
    limit = layers.index("Metal5")
    for key in ("signal_layers", "clock_layers"):
        names = settings.get(key)
        ok = bool(names) and all(n in layers for n in names) and max(layers.index(n) for n in names) <= limit
        check.rule(ok, f"{key} {'-'.join(names or ['missing'])} end at Metal5 or below")
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in layers and layers.index(pin["layer"]) > limit]
    check.rule(not high, f"no signal pin above Metal5 ({' '.join(high[:8])})")
    wired = [w for w in design["wires"] if w in layers and layers.index(w) > limit]
    check.rule(not wired, f"no signal wire above Metal5 ({' '.join(sorted(wired))})")


def check_chains(check, design, settings):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
                drivers[(instance, pin)] = net

    def follow(net, seen):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((instance, pin))
            elif pin == "A" and REPEATER.match(components.get(instance, {}).get("master", "")):
                out = drivers.get((instance, "X")) or drivers.get((instance, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(follow(out, seen))
        return found

    count = int(settings["scan_chains"])
    sync_first = tcl_glob(" ".join(settings.get("sync_first_stage", [])))
    lengths = []
    chained = set()
    for chain in range(count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = next((n for n, ends in design["nets"].items() if ("PIN", start) in ends), None)
        length = 0
        last = None
        problem = None
        while net is not None and problem is None:
            found = [f for f in follow(net, {net}) if f[1] == "SCD" or f[1] == end]
            scan_inputs = [f for f in found if f[1] == "SCD"]
            if any(f == ("PIN", end) for f in found) and not scan_inputs:
                break
            if len(scan_inputs) != 1:
                problem = f"{len(scan_inputs)} scan inputs after {last or start}"
                break
            flop = scan_inputs[0][0]
            if flop in chained:
                problem = f"{flop} is on a chain twice"
                break
            chained.add(flop)
            length += 1
            last = flop
            net = drivers.get((flop, "Q"))
            if net is None:
                problem = f"{flop} drives no chain"
        if net is None and problem is None:
            problem = f"{start} reaches no flop"
        check.rule(problem is None and length > 0, f"chain {chain}: {start} to {end} through {length} flops"
                   + (f" ({problem})" if problem else ""))
        if last and sync_first:
            check.rule(not fnmatch.fnmatchcase(last, sync_first),
                       f"chain {chain} does not end on a synchronizer's first stage ({last})")
        lengths.append(length)
    flops = [name for name, item in components.items() if SCAN_FLOPS.match(item["master"])]
    missing = len([f for f in flops if f not in chained])
    check.rule(missing == 0, f"every scan flop is on a chain ({missing} missing of {len(flops)})")
    if lengths and min(lengths) > 0:
        check.rule(max(lengths) <= 1.05 * min(lengths) + 1,
                   f"chains of roughly equal length ({' '.join(map(str, lengths))})")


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
        design = read_def(args.def_file)
        core = core_box(design, macros, sites)
        width, height = core[2] - core[0], core[3] - core[1]
        area = 0.0
        for item in design["components"].values():
            master = macros.get(item["master"])
            if master is None:
                raise KeyError(f"no LEF for {item['master']}")
            if not FILLERS.match(item["master"]):
                area += master["width"] * master["height"]
        utilization = 100.0 * area / (width * height)
        target = 100.0 * float(settings["utilization"])
        check.rule(abs(utilization - target) <= 3.0,
                   f"core utilization {utilization:.1f}% within 3 points of {target:.0f}%")
        aspect = height / width
        planned = float(settings["aspect_ratio"])
        check.rule(abs(aspect - planned) <= 0.05, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} against {planned}")
        placed = check_macros(check, design, macros, settings, core)
        check_pins(check, design, settings, placed)
        check_layers(check, design, settings, layers)
        check_chains(check, design, settings)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL  the floorplan could not be checked: {error!r}")
        return 2
    if check.failed:
        print(f"{check.failed} rules failed")
        return 1
    print("floorplan passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
