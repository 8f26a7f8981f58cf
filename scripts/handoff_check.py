#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


class CheckError(Exception):
    pass


# timing models

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    items = [item for item in LIBERTY_TOKEN.findall(text) if item != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(items):
        item = items[position]
        if item == "}":
            stack.pop()
            position += 1
            continue
        if item == ";":
            position += 1
            continue
        name = item
        if items[position + 1] == ":":
            end = position + 2
            while items[end] not in (";", "}") and not (end + 1 < len(items) and items[end + 1] == ":"):
                end += 1
            stack[-1].attributes[name] = " ".join(items[position + 2:end]).strip('"')
            position = end
            continue
        if items[position + 1] != "(":
            raise CheckError(f"{path}: unexpected {name!r}")
        end = items.index(")", position)
        arguments = [value.strip('"') for value in items[position + 2:end] if value != ","]
        if end + 1 < len(items) and items[end + 1] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes.setdefault(name, arguments)
            position = end + 1
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        return []
    return [float(number) for row in values for number in row.split(",") if number.strip()]


def output_arcs(library):
    arcs = {}
    for cell in library.find("cell"):
        pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        for bus in cell.find("bus"):
            if bus.find("timing"):
                pins.append(bus)
        for pin in pins:
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in ("rising_edge", "falling_edge"):
                    continue
                early = "sdf_cond" in timing.attributes
                for table in timing.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    values = table_values(table)
                    if values:
                        key = (cell.arguments[0], pin.arguments[0], timing.attributes.get("related_pin"), kind,
                               "early" if early else "late", table.kind)
                        arcs[key] = (min(values), max(values))
    return arcs


def check_liberty(arguments):
    corners = {"slow": arguments.slow, "typ": arguments.typ, "fast": arguments.fast}
    arcs = {}
    faults = []
    for corner, path in corners.items():
        library = read_liberty(path)
        arcs[corner] = output_arcs(library)
        if not arcs[corner]:
            faults.append(f"{path}: no clock-to-output arcs")
    names = set(arcs["slow"])
    for corner in ("typ", "fast"):
        if set(arcs[corner]) != names:
            faults.append(f"{corners[corner]}: its clock-to-output arcs differ from the slow model's "
                          f"({len(set(arcs[corner]) ^ names)} not in both)")
    common = sorted(names & set(arcs["typ"]) & set(arcs["fast"]))
    ordered = 0
    for key in common:
        slow, typ, fast = arcs["slow"][key], arcs["typ"][key], arcs["fast"][key]
        if all(fast[index] < typ[index] < slow[index] for index in (0, 1)):
            ordered += 1
            continue
        faults.append(f"{key[1]} from {key[2]} ({key[4]} {key[5]}): fast {fast[0]:.3f}..{fast[1]:.3f} ns, "
                      f"typ {typ[0]:.3f}..{typ[1]:.3f} ns, slow {slow[0]:.3f}..{slow[1]:.3f} ns, "
                      f"not faster at each faster corner")
    lines = [f"{len(names)} clock-to-output tables, {ordered} of them fast < typ < slow"]
    medians = {}
    for corner in ("typ", "fast"):
        ratios = sorted(arcs[corner][key][1] / arcs["slow"][key][1] for key in common if arcs["slow"][key][1] > 0)
        medians[corner] = ratios[len(ratios) // 2] if ratios else float("nan")
    lines.append(f"largest delay against the slow model's, median: typ {medians['typ']:.2f}, "
                 f"fast {medians['fast']:.2f}")
    return lines, faults


# abstracts against their layouts

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


DEF_SECTIONS = ("UNITS", "DIEAREA", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS")


def read_def(path):
    die = None
    units = 1000.0
    pins = {}
    keepouts = []
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            if section is None and not line.startswith(DEF_SECTIONS):
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    statement = []
                elif words[0] in ("NETS", "SPECIALNETS") and pins:
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "PINS":
                pin = read_def_pin(statement, units)
                pins[pin["name"]] = pin
            elif "PLACEMENT" in statement and "RECT" in statement:
                at = statement.index("RECT")
                numbers = [float(word) for word in statement[at:] if re.fullmatch(r"-?\d+", word)]
                keepouts.append([value / units for value in numbers[:4]])
            statement = []
    if die is None or not pins:
        raise CheckError(f"{path}: no die area or no pins")
    return die, pins, keepouts


def read_def_pin(words, units):
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    ports = [[]]
    for word in words[2:]:
        if word == "PORT":
            ports.append([])
        else:
            ports[-1].append(word)
    shapes = []
    for port in ports:
        layer_shapes = []
        placed = None
        for position, word in enumerate(port):
            if word == "LAYER":
                start = port.index("(", position)
                numbers = [int(value) for value in port[start:start + 8] if re.fullmatch(r"-?\d+", value)][:4]
                layer_shapes.append((port[position + 1], numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                placed = (int(port[position + 2]), int(port[position + 3]), port[position + 5])
        if layer_shapes and placed is None:
            raise CheckError(f"pin {name} has shapes but no place")
        if layer_shapes:
            shapes.extend(place_shapes(layer_shapes, placed, units))
    return {"name": name, "use": use, "shapes": shapes}


def place_shapes(layer_shapes, placed, units):
    x, y, orientation = placed
    a, b, c, d = ORIENTATIONS[orientation]
    shapes = []
    for layer, (x0, y0, x1, y1) in layer_shapes:
        corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x0, y0), (x1, y1))]
        xs = sorted(point[0] / units for point in corners)
        ys = sorted(point[1] / units for point in corners)
        shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return shapes


def read_lef_macro(path):
    macro = None
    size = None
    pins = {}
    blockages = []
    pin = None
    layer = None
    in_blockages = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_blockages = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_blockages:
                blockages.append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_blockages:
            in_blockages = False
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    return macro, size, pins, blockages


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if line.startswith("LAYER ") and name is None:
            name = words[1]
        elif line.startswith("END ") and words[1] == name:
            name = None
        elif name is not None and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
    return layers


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def shape_set(shapes):
    return {(layer, tuple(round(value, 3) for value in box)) for layer, box in shapes}


def check_lef(arguments):
    faults = []
    macro, size, lef_pins, blockages = read_lef_macro(arguments.lef)
    die, def_pins, keepouts = read_def(arguments.def_file)
    layers = routing_layers(arguments.tech_lef)
    tolerance = 0.0015
    if macro != arguments.design:
        faults.append(f"macro {macro}, not {arguments.design}")
    if abs(size[0] - (die[2] - die[0])) > tolerance or abs(size[1] - (die[3] - die[1])) > tolerance:
        faults.append(f"size {size[0]} x {size[1]} differs from the die")
    width, height = size

    # pins: the layout's own, on its edges and layers, and the supplies on their layer
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        faults.append(f"{len(missing)} pins of the layout missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the layout, such as {extra[0]}")
    off_edge = []
    wrong_layer = []
    moved = []
    for name, pin in sorted(lef_pins.items()):
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shapes")
            continue
        if name in def_pins and shape_set(pin["shapes"]) != shape_set(def_pins[name]["shapes"]):
            moved.append(name)
        if pin["use"] in ("POWER", "GROUND"):
            layers_used = {layer for layer, _ in pin["shapes"]}
            if layers_used != {arguments.supply_layer}:
                faults.append(f"supply pin {name} on {' '.join(sorted(layers_used))}, not on {arguments.supply_layer}")
            continue
        for layer, box in pin["shapes"]:
            if not (abs(box[0]) < tolerance or abs(box[1]) < tolerance or abs(box[2] - width) < tolerance or
                    abs(box[3] - height) < tolerance):
                off_edge.append(name)
        if name in def_pins:
            expected = {layer for layer, _ in def_pins[name]["shapes"]}
            if {layer for layer, _ in pin["shapes"]} != expected:
                wrong_layer.append(name)
    if off_edge:
        faults.append(f"{len(set(off_edge))} signal pins not on an edge, such as {off_edge[0]}")
    if wrong_layer:
        faults.append(f"{len(wrong_layer)} signal pins on other layers than in the layout, such as {wrong_layer[0]}")
    if moved:
        faults.append(f"{len(moved)} pins with other shapes than in the layout, such as {moved[0]}")
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if len(supplies) < 2:
        faults.append(f"supply pins {' '.join(supplies) or 'none'}, where a power and a ground pin are needed")

    # obstructions: each routing layer up to the top signal layer covered, the keep-out clear on all
    if arguments.keepout and len(keepouts) != 1:
        faults.append(f"{len(keepouts)} placement blockages in the layout, where the keep-out should be the only one")
    keepout = keepouts[0] if arguments.keepout and keepouts else None
    cleared = overlap(keepout, (0, 0, width, height)) if keepout else 0.0
    top = layers.index(arguments.top_layer) if arguments.top_layer in layers else -1
    if top < 0:
        faults.append(f"{arguments.top_layer} is no routing layer of the technology")
    for layer in layers[:top + 1]:
        boxes = [box for name, box in blockages if name == layer]
        covered = union_area(boxes)
        if covered < width * height - cleared - 1.0:
            faults.append(f"{layer}: obstructions cover {covered:.0f} of {width * height - cleared:.0f} um2")
    if keepout:
        inside = [(layer, box) for layer, box in blockages if overlap(box, keepout) > 0]
        if inside:
            layer, box = inside[0]
            faults.append(f"{len(inside)} obstructions in the keep-out, such as {layer} "
                          f"{' '.join(f'{value:g}' for value in box)}")
    lines = [f"{macro}: {width} x {height} um, {len(lef_pins) - len(supplies)} signal pins, supplies "
             f"{' '.join(supplies)} on {arguments.supply_layer}, {len(blockages)} obstructions"
             + (f", keep-out {' '.join(f'{value:g}' for value in keepout)} clear" if keepout and not faults else "")]
    return lines, faults


# merged layouts

def check_gds(arguments):
    try:
        import klayout.db
    except ImportError as problem:
        raise CheckError(f"no klayout module: {problem}")

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        faults.append(f"top cells {' '.join(tops)}, not {arguments.design} alone")
    # every cell that the layout places must hold a drawing, its own or its children's
    hollow = set()
    for top in layout.top_cells():
        for index in top.each_child_cell():
            if layout.cell(index).bbox().empty():
                hollow.add(layout.cell(index).name)
    if hollow:
        faults.append(f"{len(hollow)} placed cells without a drawing, such as {sorted(hollow)[0]}")
    for name in arguments.cells:
        if layout.cell(name) is None or layout.cell(name).bbox().empty():
            faults.append(f"no drawing of {name}")
    placed = sum(1 for top in layout.top_cells() for _ in top.each_child_cell())
    lines = [f"{arguments.gds}: top {' '.join(tops)}, {placed} cells placed in it, {layout.cells()} in all"]
    return lines, faults


# manifest

def check_manifest(arguments):
    root = Path(arguments.root)
    faults = []
    rows = list(csv.reader(open(arguments.manifest), delimiter="\t"))
    if not rows or rows[0] != ["file", "bytes", "commit"]:
        raise CheckError(f"{arguments.manifest}: no header line file, bytes, commit")
    listed = {}
    commits = set()
    for row in rows[1:]:
        if len(row) != 3:
            faults.append(f"line {' '.join(row)}: not three fields")
            continue
        name, size, commit = row
        listed[name] = int(size)
        commits.add(commit)
        if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit):
            faults.append(f"{name}: commit {commit!r}")
    for name in arguments.views:
        path = root / name
        if not path.is_file():
            faults.append(f"missing {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty {name}")
        elif name.endswith(".png") and path.read_bytes()[:8] != b"\x89PNG\r\n\x1a\n":
            faults.append(f"{name} is no PNG picture")
        elif name not in listed:
            faults.append(f"{name} is not in the manifest")
        elif listed[name] != path.stat().st_size:
            faults.append(f"{name}: {path.stat().st_size} bytes, the manifest says {listed[name]}")
    for name in sorted(set(listed) - set(arguments.views)):
        faults.append(f"{name} is in the manifest, but no view")
    lines = [f"{len(arguments.views)} views, {len(listed)} in the manifest, built at {' '.join(sorted(commits))}"]
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="clock-to-output delays ordered fast < typ < slow")
    liberty.add_argument("--slow", required=True)
    liberty.add_argument("--typ", required=True)
    liberty.add_argument("--fast", required=True)

    lef = commands.add_parser("lef", help="an abstract against its layout")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--design", required=True)
    lef.add_argument("--top-layer", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--keepout", action="store_true", help="the layout's placement blockage must stay clear")

    gds = commands.add_parser("gds", help="a merged GDS")
    gds.add_argument("gds")
    gds.add_argument("--design", required=True)
    gds.add_argument("--cells", nargs="*", default=[])

    manifest = commands.add_parser("manifest", help="every view present, not empty and listed")
    manifest.add_argument("manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("views", nargs="+")

    arguments = parser.parse_args()
    subject = {"liberty": lambda: arguments.fast, "lef": lambda: arguments.lef, "gds": lambda: arguments.gds,
               "manifest": lambda: arguments.manifest}[arguments.command]()
    check = {"liberty": check_liberty, "lef": check_lef, "gds": check_gds, "manifest": check_manifest}
    try:
        lines, faults = check[arguments.command](arguments)
    except (OSError, CheckError, ValueError, IndexError, KeyError) as problem:
        print(f"FAIL {subject}: {type(problem).__name__} {problem}")
        return 1
    for line in lines:
        print(line)
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"{'FAIL' if faults else 'PASS'} {subject}: {arguments.command}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
