#!/usr/bin/env python3
"""Lists the free spare cells nearest to a register for a metal change, with the delay of the added wire."""

import argparse
import re
import sys

from check_spares import BUFFER, MUX, InputError, centre, is_flop, read_def, read_lef, read_map, unescape


BRACE = re.compile(r"[{}]")

MODEL = """\
The wire runs from the spare's output to the register's centre, along x on the horizontal layer and along y on
the vertical one (Metal3 and Metal2), both at their default width. Per micron, R = RPERSQ / WIDTH and
C = CPERSQDIST * WIDTH + 2 * EDGECAPACITANCE, from the technology LEF. The spare drives it through R_drive, the
slope of its slow-corner delay table against load between the table's two smallest loads, at the table's middle
input slew, the larger of rise and fall over its output's arcs. Those loads bracket a short added wire, where
the slope is steeper than at heavy loads. The register's input pin (D, or its largest input) is the load at the
far end. The added delay is the Elmore delay of the wire,
  R_drive * (C3 + C2) + R3 * (C3 / 2 + C2 + C_pin) + R2 * (C2 / 2 + C_pin),
without the term R_drive * C_pin that a spare beside the register would have too.
A need is MASTER:COUNT, or gate:COUNT for any spare that is no flop, multiplexer or buffer."""


def layer_rc(paths, names):
    texts = [(path, open(path).read()) for path in paths]
    layers = {}
    for name in names:
        pattern = re.compile(rf"^LAYER\s+{name}\s*$(.*?)^END\s+{name}\s*$", re.M | re.S)
        found = [(path, pattern.search(text)) for path, text in texts if pattern.search(text)]
        if not found:
            raise InputError(f"no LEF has the layer {name}")
        path, match = found[0]
        body = match.group(1)
        fields = {}
        for key, rule in (("direction", r"DIRECTION\s+(\w+)"), ("width", r"^\s*WIDTH\s+([\d.eE+-]+)\s*;"),
                             ("rpersq", r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)"),
                             ("cpersq", r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)"),
                             ("edge", r"EDGECAPACITANCE\s+([\d.eE+-]+)")):
            value = re.search(rule, body, re.M)
            if value is None:
                raise InputError(f"{path}: layer {name} has no {key}")
            fields[key] = value.group(1) if key == "direction" else float(value.group(1))
        fields["ohm_per_um"] = fields["rpersq"] / fields["width"]
        fields["pf_per_um"] = fields["cpersq"] * fields["width"] + 2 * fields["edge"]
        layers[name] = fields
    return layers


def liberty_groups(text, kind, start=0, end=None):
    """Name, start and end of the body of each group of a kind, found by matching braces."""
    end = len(text) if end is None else end
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if match is None:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = BRACE.search(text, index, end)
            if brace is None:
                raise InputError(f"unbalanced braces in a {kind} group")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), match.end(), index - 1
        position = index


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def read_liberty(path, masters):
    text = open(path).read()
    units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    time = re.search(r"time_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
    if not units or units.group(2).lower() != "pf" or float(units.group(1)) != 1 or not time or time.group(2) != "ns":
        raise InputError(f"{path}: the script reads a Liberty in ns and pF")
    templates = {}
    for name, first, last in liberty_groups(text, "lu_table_template"):
        body = text[first:last]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        templates[name] = variables
    cells = {}
    for name, first, last in liberty_groups(text, "cell"):
        if name not in masters:
            continue
        cell = {"inputs": {}, "drive": None, "slew": None, "output": None}
        outputs = {}
        tests = [(test_first, test_last) for _, test_first, test_last in liberty_groups(text, "test_cell", first, last)]
        for pin, pin_first, pin_last in liberty_groups(text, "pin", first, last):
            if any(test_first <= pin_first <= test_last for test_first, test_last in tests):
                continue
            body = text[pin_first:pin_last]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            if direction and direction.group(1) == "input":
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
                cell["inputs"][pin] = float(capacitance.group(1)) if capacitance else 0.0
            elif direction and direction.group(1) == "output":
                outputs[pin] = (pin_first, pin_last)
        chosen = "Q" if "Q" in outputs else next(iter(sorted(outputs)), None)
        if chosen is None:
            cells[name] = cell
            continue
        slopes = []
        slews = []
        for _, arc_first, arc_last in liberty_groups(text, "timing", *outputs[chosen]):
            arc = text[arc_first:arc_last]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            if kind and kind.group(1) not in ("combinational", "rising_edge", "falling_edge"):
                continue
            for table in ("cell_rise", "cell_fall"):
                for template, table_first, table_last in liberty_groups(text, table, arc_first, arc_last):
                    body = text[table_first:table_last]
                    variables = templates.get(template, {})
                    index_1 = re.search(r"index_1\s*\(([^)]*)\)", body)
                    index_2 = re.search(r"index_2\s*\(([^)]*)\)", body)
                    values = re.search(r"values\s*\((.*)\)", body, re.S)
                    if not (index_1 and index_2 and values):
                        raise InputError(f"{path}: a {table} table of {name} {chosen} has no indices or values")
                    index_1, index_2 = numbers(index_1.group(1)), numbers(index_2.group(1))
                    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                    if variables.get("variable_2") == "total_output_net_capacitance":
                        middle = len(index_1) // 2
                        loads, delays, slew = index_2, rows[middle], index_1[middle]
                    elif variables.get("variable_1") == "total_output_net_capacitance":
                        middle = len(index_2) // 2
                        loads, delays, slew = index_1, [row[middle] for row in rows], index_2[middle]
                    else:
                        continue
                    slopes.append((delays[1] - delays[0]) / (loads[1] - loads[0]))
                    slews.append(slew)
        if slopes:
            cell.update(drive=max(slopes), slew=max(slews), output=chosen)
        cells[name] = cell
    return cells


def added_delay(drive, dx, dy, horizontal, vertical, load):
    """Elmore delay in ns of the horizontal then vertical run, R in kOhm and C in pF."""
    r3, c3 = horizontal["ohm_per_um"] * dx / 1000, horizontal["pf_per_um"] * dx
    r2, c2 = vertical["ohm_per_um"] * dy / 1000, vertical["pf_per_um"] * dy
    return drive * (c3 + c2) + r3 * (c3 / 2 + c2 + load) + r2 * (c2 / 2 + load), c3 + c2, (r3 + r2) * 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=MODEL,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and technology LEF, repeatable")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--instance", required=True, help="register or cell, as in the DEF or with plain brackets")
    parser.add_argument("--need", action="append", required=True, help="MASTER:COUNT or gate:COUNT")
    parser.add_argument("--layers", nargs=2, default=["Metal2", "Metal3"])
    args = parser.parse_args()

    try:
        needs = []
        for need in args.need:
            kind, _, count = need.rpartition(":")
            if not kind or not count.isdigit() or int(count) < 1:
                raise InputError(f"need {need} is not MASTER:COUNT")
            needs.append((kind, int(count)))
        macros, _ = read_lef(args.lef)
        layers = layer_rc(args.lef, args.layers)
        horizontal = next((layer for layer in layers.values() if layer["direction"] == "HORIZONTAL"), None)
        vertical = next((layer for layer in layers.values() if layer["direction"] == "VERTICAL"), None)
        if horizontal is None or vertical is None:
            raise InputError(f"{' and '.join(args.layers)} are not one horizontal and one vertical layer")
        rows = read_map(args.map)
        design = read_def(args.def_file)
        target = unescape(args.instance)
        register = design["components"].get(target)
        if register is None or register["x"] is None:
            raise InputError(f"{args.instance} is not a placed component of {args.def_file}")
        masters = {row["master"] for row in rows} | {register["master"]}
        missing = sorted(master for master in masters if master not in macros)
        if missing:
            raise InputError(f"no LEF for {' '.join(missing)}")
        cells = read_liberty(args.liberty, masters)
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        return 2

    units = design["units"]
    here = centre(register, macros[register["master"]], units)
    pins = cells.get(register["master"], {}).get("inputs", {})
    load_pin = "D" if "D" in pins else max(pins, key=pins.get, default=None)
    load = pins.get(load_pin, 0.0)

    print(f"register {target} ({register['master']}) at ({here[0]:.2f}, {here[1]:.2f}) um, "
          f"far-end load {load_pin or 'none'} {load * 1000:.2f} fF")
    for name, layer in layers.items():
        print(f"{name} ({layer['direction'].lower()}): RESISTANCE RPERSQ {layer['rpersq']:g} ohm / "
              f"WIDTH {layer['width']:g} um = {layer['ohm_per_um']:.3f} ohm/um, "
              f"CAPACITANCE CPERSQDIST {layer['cpersq']:g} pF/um2 x WIDTH + "
              f"2 x EDGECAPACITANCE {layer['edge']:g} pF/um = {layer['pf_per_um'] * 1000:.4f} fF/um")
    print()
    print(MODEL)

    taken = set()
    failed = 0
    for kind, count in needs:
        candidates = []
        for row in rows:
            if row["kind"] != "spare" or row["status"] != "free" or row["name"] in taken:
                continue
            item = design["components"].get(row["name"])
            macro = macros[row["master"]]
            if item is None or item["x"] is None:
                continue
            if kind == "gate":
                if is_flop(macro) or MUX.match(row["master"]) or BUFFER.match(row["master"]):
                    continue
            elif row["master"] != kind:
                continue
            x, y = centre(item, macro, units)
            dx, dy = abs(x - here[0]), abs(y - here[1])
            candidates.append((dx + dy, dx, dy, row))
        candidates.sort(key=lambda candidate: (candidate[0], candidate[3]["name"]))
        chosen = candidates[:count]
        print()
        print(f"need {kind} x{count}: {len(candidates)} free candidates")
        print(f"  {'spare':<48} {'master':<18} {'cluster':>7} {'distance um':>11} {'R_drive kohm':>12} "
              f"{'wire fF':>8} {'wire ohm':>8} {'added ns':>8}")
        for distance, dx, dy, row in chosen:
            taken.add(row["name"])
            cell = cells.get(row["master"], {})
            drive = cell.get("drive")
            if drive is None:
                print(f"  {row['instance']:<48} {row['master']:<18} {row['cluster']:>7} {distance:>11.1f} "
                      f"{'no table':>12}")
                failed += 1
                continue
            delay, capacitance, resistance = added_delay(drive, dx, dy, horizontal, vertical, load)
            print(f"  {row['instance']:<48} {row['master']:<18} {row['cluster']:>7} {distance:>11.1f} {drive:>12.2f} "
                  f"{capacitance * 1000:>8.2f} {resistance:>8.1f} {delay:>8.3f}")
        if len(chosen) < count:
            print(f"FAIL {kind}: {len(chosen)} free spares of {count} needed")
            failed += 1
    slews = sorted({cell["slew"] for cell in cells.values() if cell.get("slew")})
    print()
    print(f"middle input slew of the tables: {', '.join(f'{slew:g}' for slew in slews)} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
