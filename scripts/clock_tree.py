import argparse
import hashlib
import json
import sys
import textwrap
from datetime import datetime, timezone
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SINKS = ("register", "memory", "bist", "partition")
TREE = ("buffer", "inverter", "gate")
UNITS = {"tree_power": "mW", "sink_levels": "levels", "register_levels": "levels", "insertion": "ns", "skew": "ns",
         "partition_offset": "ns", "all_tree_power": "mW"}


class Failed(Exception):
    pass


def pairs(values, what):
    found = {}
    for value in values:
        name, _, path = value.partition("=")
        if not path:
            raise Failed(f"{what} {value} is not NAME=PATH")
        found[name] = Path(path)
    return found


def parse_line(level, fields):
    kind = fields[0]
    if kind == "level" and len(fields) == 2:
        level["name"] = fields[1]
    elif kind == "layout" and len(fields) == 3:
        level["layout"] = Path(fields[1])
        level["time"] = int(fields[2])
    elif kind == "cells" and len(fields) == 3:
        level["count"] = int(fields[1])
        level["area"] = float(fields[2])
    elif kind == "clock" and len(fields) == 8:
        level["clocks"][fields[1]] = dict(zip(("buffer", "inverter", "gate"), map(int, fields[2:5])),
                                          area=float(fields[5]), levels=(int(fields[6]), int(fields[7])))
    elif kind == "levels" and len(fields) == 5 and fields[2] in SINKS:
        depths = [None if value == "-" else int(value) for value in fields[3:5]]
        level["depths"][fields[1], fields[2]] = tuple(depths)
    elif kind == "cell" and len(fields) == 4 and fields[2] in TREE:
        level["cells"].setdefault(fields[1], {})[fields[3]] = fields[2]
    elif kind == "sinks" and len(fields) == 8 and fields[2] in CORNERS and fields[3] in SINKS:
        figures = [None if value == "-" else float(value) for value in fields[4:7]]
        level["sinks"][fields[1], fields[2], fields[3]] = (*figures, int(fields[7]))
    elif kind == "inverted" and len(fields) == 4 and fields[2] in CORNERS:
        level["inverted"][fields[1], fields[2]] = int(fields[3])
    elif kind == "group" and len(fields) == 8 and fields[2] in CORNERS:
        level["groups"].setdefault((fields[1], fields[2]), []).append(
            (fields[3], int(fields[4]), float(fields[5]), float(fields[6]), float(fields[7])))
    else:
        raise ValueError


def read_level(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"missing measurement {path}")
    level = {"clocks": {}, "groups": {}, "sinks": {}, "cells": {}, "inverted": {}, "depths": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            parse_line(level, line.split("\t"))
        except (ValueError, IndexError):
            raise Failed(f"{path}:{number}: unparsed line: {line}") from None
    if "name" not in level or "layout" not in level or "count" not in level:
        raise Failed(f"{path}: no level, layout or cell count")
    if not level["layout"].is_file() or int(level["layout"].stat().st_mtime) != level["time"]:
        raise Failed(f"{path}: {level['layout']} has changed since it was measured")
    for clock in level["clocks"]:
        if any((clock, kind) not in level["depths"] for kind in SINKS):
            raise Failed(f"{path}: {clock} has no levels for each kind of sink")
        for corner in CORNERS:
            registers = level["sinks"].get((clock, corner, "register"))
            if registers is None or registers[3] == 0:
                raise Failed(f"{path}: {clock} has no register sinks at {corner}")
            if (clock, corner) not in level["groups"] or (clock, corner) not in level["inverted"]:
                raise Failed(f"{path}: {clock} has no gate groups at {corner}")
    return level


# sign-off's power figures, and its table of instances: instance, cell, internal, switching, leakage, total
def read_power(folder, layout):
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            raise Failed(f"missing sign-off power output {path}")
    try:
        data = json.loads(report.read_text())
        check = data["checks"]["power"]
        status = check["status"]
        figures = {name: data["figures"][name] for name in ("power_mw", "clock_power_mw")} if status == "pass" else None
        trouble = "; ".join(item["text"] for item in check["items"] if item["status"] != "pass")
    except (ValueError, KeyError) as error:
        raise Failed(f"{report}: no power check or figures ({error})") from None
    recorded = data.get("inputs", {}).get(str(layout))
    if recorded is None:
        raise Failed(f"{report}: the run names no layout {layout}")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    if recorded != digest:
        raise Failed(f"{report}: the power figures are of another {layout} than the one measured")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failed(f"{table}: no header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            raise Failed(f"{table}:{number}: unparsed line: {line}") from None
    if not power:
        raise Failed(f"{table}: no instances")
    return {"folder": folder, "figures": figures, "power": power, "layout": layout, "digest": digest,
            "status": status, "trouble": trouble}


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# power of each tree in mW, its buffers and inverters apart from its gates
def tree_power(level, run):
    power = run["power"]
    trees = {}
    for clock in level["clocks"]:
        cells = level["cells"].get(clock, {})
        missing = [name for name in cells if name not in power]
        if missing:
            raise Failed(f"{run['folder']}: {len(missing)} tree cells of {level['name']} are not in its table, "
                         f"such as {missing[0]}")
        buffers = 1e3 * sum(power[name][1] for name, kind in cells.items() if kind != "gate")
        gates = 1e3 * sum(power[name][1] for name, kind in cells.items() if kind == "gate")
        trees[clock] = (buffers, gates)
    return trees


def read_targets(path):
    if not path.is_file():
        raise Failed(f"missing clock tree targets {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["figure", "level", "bar", "unit"]:
        raise Failed(f"{path}: no header")
    targets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not all(fields):
                raise ValueError
            name, level, text, unit = fields
            bar = float(text)
        except ValueError:
            raise Failed(f"{path}:{number}: unparsed line: {line}") from None
        if (level, name) in targets:
            raise Failed(f"{path}:{number}: a second bar for {level} {name}")
        targets[level, name] = {"bar": bar, "text": text, "unit": unit, "line": number}
    if not targets:
        raise Failed(f"{path}: no bars")
    return targets


# figures judged against the bars, delays at the slow corner; a level that clocks partitions is judged on its
# registers' levels and on its partitions, any other level on its deepest sink
def measure(levels, powers, main):
    found = {}
    cells = {}
    tops = {level["name"] for level in levels if level["sinks"][main, CORNERS[0], "partition"][3]}
    for level in levels:
        name = level["name"]
        registers = level["sinks"][main, CORNERS[0], "register"]
        tree = level["clocks"][main]
        found[name, "tree_power"] = sum(tree_power(level, powers[name])[main])
        cells[name, "tree_power"] = (tree["buffer"], tree["inverter"], tree["gate"])
        found[name, "insertion"] = registers[1]
        found[name, "skew"] = registers[2] - registers[0]
        if name in tops:
            found[name, "register_levels"] = level["depths"][main, "register"][1]
        else:
            found[name, "sink_levels"] = tree["levels"][1]

    partitions = [level for level in levels if level["name"] not in tops]
    for top in [level for level in levels if level["name"] in tops and len(partitions) == 1]:
        name = top["name"]
        partition = partitions[0]
        pins = top["sinks"][main, CORNERS[0], "partition"]
        seen = pins[1] + partition["sinks"][main, CORNERS[0], "register"][1]
        found[name, "partition_offset"] = abs(found[name, "insertion"] - seen)
        trees = tree_power(top, powers[name])
        found[name, "all_tree_power"] = sum(map(sum, trees.values())) + pins[3] * found[partition["name"], "tree_power"]
        counts = [sum(top["clocks"][clock][kind] for clock in trees) + pins[3] * partition["clocks"][main][kind]
                  for kind in TREE]
        cells[name, "all_tree_power"] = tuple(counts)
    return {key: round(value, 3) for key, value in found.items()}, cells


def judge(found, targets, path):
    rows = []
    failures = []
    for key in [*targets, *[key for key in found if key not in targets]]:
        level, name = key
        unit = UNITS.get(name, "")
        value = found.get(key)
        target = targets.get(key)
        digits = 0 if unit == "levels" else 3
        shown = "-" if value is None else f"{value:.{digits}f} {unit}"
        bar = "-" if target is None else f"{target['text']} {target['unit']}"
        failure = None
        if target is None:
            failure = f"{level} {name}: {shown} has no bar in {path}"
        elif value is None:
            failure = f"{path}:{target['line']}: {level} {name} has a bar of {bar} that the table cannot compute"
        elif target["unit"] != unit:
            failure = f"{path}:{target['line']}: {level} {name} is in {unit}, its bar in {target['unit']}"
        elif value > target["bar"]:
            failure = f"{level} {name}: {shown}, bar {bar}"
        rows.append((level, name, shown, bar, "pass" if failure is None else "FAIL"))
        if failure is not None:
            failures.append(failure)
    return rows, failures


def target_lines(rows, cells, main, path):
    lines = ["Targets", ""]
    text = (f"The figures are those of {main}, and each must not exceed its bar in {path}. Delays are at the "
            f"slow corner and power at the typical corner, as in the tables above. Tree power counts a level's "
            f"{main} tree, and all trees add the top level's own trees to its partitions' {main} trees, one for each "
            f"partition clock pin. Sink levels are the buffer levels from the clock port to the deepest sink of any "
            f"kind, register levels those to the deepest register. Insertion is the mean register arrival and skew "
            f"its max - min. The partition offset is the difference between the mean arrival of the top level's "
            f"registers and that of the partitions' registers as the top sees them (the mean arrival of its "
            f"partition clock pins plus the partition's own mean insertion).")
    lines += textwrap.wrap(text, 100)
    lines.append("")
    header = f"{'level':<10} {'figure':<17} {'measured':>12} {'bar':>10} {'result':>6}  tree cells"
    lines += [header, "-" * len(header)]
    for level, name, shown, bar, result in rows:
        counts = cells.get((level, name))
        note = "" if counts is None else f"buffers {counts[0]}, inverters {counts[1]}, gates {counts[2]}"
        lines.append(f"{level:<10} {name:<17} {shown:>12} {bar:>10} {result:>6}  {note}".rstrip())
    lines.append("")
    return lines


def tabulate(levels, powers, main):
    lines = [f"Clock tree of {main} on the final layouts", ""]
    for level in levels:
        run = powers[level["name"]]
        stamp = datetime.fromtimestamp(run["layout"].stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines.append(f"{level['name']}: {run['layout']} of {stamp}, sha256 {run['digest'][:12]}")
    lines.append("")
    lines.append("Arrival is the nominal rising arrival in ns (the mean of the early and late derated arrivals), with")
    lines.append("propagated clocks and each corner's extraction. Skew is max - min arrival. A gate group holds the")
    lines.append("register and memory clock pins whose nearest gate above is that gate; 'ungated' is the group of")
    lines.append("pins with no gate above them.")
    lines.append("")
    header = (f"{'level':<10} {'corner':<6} {'regs':>5} {'reg_min':>8} {'reg_mean':>8} {'reg_max':>8} {'mems':>4} "
              f"{'mem_min':>8} {'mem_mean':>8} {'mem_max':>8} {'skew':>7} {'groups':>6} {'grp_max':>8} "
              f"{'grp_mean':>8}  worst group")
    lines += [header, "-" * len(header)]
    for level in levels:
        for corner in CORNERS:
            registers = level["sinks"][main, corner, "register"]
            memories = level["sinks"][main, corner, "memory"]
            groups = level["groups"][main, corner]
            skews = [group[2] for group in groups]
            worst = max(groups, key=lambda group: group[2])
            name = "ungated" if worst[0] == "-" else worst[0]
            lines.append(f"{level['name']:<10} {corner:<6} {registers[3]:>5} {figure(registers[0]):>8} "
                         f"{figure(registers[1]):>8} {figure(registers[2]):>8} {memories[3]:>4} "
                         f"{figure(memories[0]):>8} {figure(memories[1]):>8} {figure(memories[2]):>8} "
                         f"{registers[2] - registers[0]:>7.3f} {len(groups):>6} {max(skews):>8.3f} "
                         f"{sum(skews) / len(skews):>8.3f}  {name} ({worst[1]} pins)")
    lines.append("")

    partitions = [level for level in levels if level["sinks"][main, CORNERS[0], "partition"][3]]
    if partitions:
        lines.append("Clock pins of the sectors, sinks of the top's tree; each sector's own tree adds its insertion")
        lines.append("delay (the sector rows above) behind them.")
        lines.append("")
        header = f"{'level':<10} {'corner':<6} {'pins':>5} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7}"
        lines += [header, "-" * len(header)]
        for level in partitions:
            for corner in CORNERS:
                pins = level["sinks"][main, corner, "partition"]
                lines.append(f"{level['name']:<10} {corner:<6} {pins[3]:>5} {figure(pins[0]):>8} "
                             f"{figure(pins[1]):>8} {figure(pins[2]):>8} {pins[2] - pins[0]:>7.3f}")
        lines.append("")

    lines.append("Tree cells: buffers and inverters from the clock port to the sinks, and the clock gates")
    lines.append("(sg13g2_slgcp_1). Cells of the level leave out fill, decap, tap and diode cells. Levels are the")
    lines.append("buffers and inverters on the way from the port to the nearest and to the deepest sink, and")
    lines.append("reg_levels those to the nearest and to the deepest register. Falling counts the sinks that rise")
    lines.append("on the clock's falling edge, whose arrival is counted from that edge.")
    lines.append("")
    header = (f"{'level':<10} {'clock':<9} {'buffers':>7} {'invs':>5} {'gates':>5} {'cells':>7} {'cell_share':>10} "
              f"{'area_um2':>10} {'area_share':>10} {'levels':>7} {'reg_levels':>10} {'falling':>7}")
    lines += [header, "-" * len(header)]
    for level in levels:
        for clock, tree in level["clocks"].items():
            count = tree["buffer"] + tree["inverter"] + tree["gate"]
            levels_text = f"{tree['levels'][0]}..{tree['levels'][1]}"
            registers = level["depths"][clock, "register"]
            register_text = f"{registers[0]}..{registers[1]}"
            lines.append(f"{level['name']:<10} {clock:<9} {tree['buffer']:>7} {tree['inverter']:>5} {tree['gate']:>5} "
                         f"{level['count']:>7} {100 * count / level['count']:>9.2f}% {tree['area']:>10.1f} "
                         f"{100 * tree['area'] / level['area']:>9.2f}% {levels_text:>7} {register_text:>10} "
                         f"{level['inverted'][clock, CORNERS[0]]:>7}")
    lines.append("")

    others = [(level, clock) for level in levels for clock in level["clocks"] if clock != main]
    if others:
        lines.append("Other clocks, register sinks")
        lines.append("")
        header = (f"{'level':<10} {'clock':<9} {'corner':<6} {'regs':>5} {'min':>8} {'mean':>8} {'max':>8} "
                  f"{'skew':>7} {'mems':>4}")
        lines += [header, "-" * len(header)]
        for level, clock in others:
            for corner in CORNERS:
                registers = level["sinks"][clock, corner, "register"]
                memories = level["sinks"][clock, corner, "memory"]
                lines.append(f"{level['name']:<10} {clock:<9} {corner:<6} {registers[3]:>5} {figure(registers[0]):>8} "
                             f"{figure(registers[1]):>8} {figure(registers[2]):>8} "
                             f"{registers[2] - registers[0]:>7.3f} {memories[3]:>4}")
        lines.append("")

    lines.append("Power from sign-off's power check (typical corner, the workload's activity), summed from its table")
    lines.append("of instances over the tree cells above. A cell's switching power holds that of the net it drives,")
    lines.append("so a tree holds its wires but for the port's own net, while the clock pins' internal power stays")
    lines.append("with the registers and memories. The last row of a level is sign-off's own clock group.")
    lines.append("")
    header = (f"{'level':<10} {'clock':<14} {'buffers_mw':>10} {'gates_mw':>9} {'tree_mw':>8} {'level_mw':>9} "
              f"{'share':>7}")
    lines += [header, "-" * len(header)]
    notes = []
    for level in levels:
        run = powers[level["name"]]
        power = run["power"]
        table_total = 1e3 * sum(total for _, total in power.values())
        total = run["figures"]["power_mw"] if run["figures"] else table_total
        for clock, (buffers, gates) in tree_power(level, run).items():
            lines.append(f"{level['name']:<10} {clock:<14} {buffers:>10.3f} {gates:>9.3f} {buffers + gates:>8.3f} "
                         f"{total:>9.3f} {100 * (buffers + gates) / total:>6.2f}%")
        if run["figures"]:
            clock_group = run["figures"]["clock_power_mw"]
            lines.append(f"{level['name']:<10} {'sign-off clock':<14} {'':>10} {'':>9} {clock_group:>8.3f} "
                         f"{total:>9.3f} {100 * clock_group / total:>6.2f}%")
        else:
            silent = sorted({cell for cell, value in power.values() if value == 0 and not cell.startswith("sg13g2_")})
            text = (f"{level['name']}: sign-off's power check ended in {run['status']} ({run['trouble']}), so it gave "
                    f"no figures. The level's power is the sum of its table, {table_total:.3f} mW, in which "
                    f"{', '.join(silent) or 'no cell'} has no power.")
            notes += textwrap.wrap(text, 110)
            lines.append(f"{level['name']:<10} {'sign-off clock':<14} {'':>10} {'':>9} {'-':>8} {'-':>9} {'-':>7}")
    lines.append("")
    lines += notes
    for level in levels:
        lines.append(f"{level['name']} power: {powers[level['name']]['folder']}")
    return lines


def group_lines(levels):
    lines = [f"{'level':<10} {'clock':<9} {'corner':<6} {'pins':>5} {'skew':>7} {'min':>7} {'max':>7}  gate"]
    for level in levels:
        for (clock, corner), groups in level["groups"].items():
            for gate, count, skew, low, high in sorted(groups, key=lambda group: -group[2]):
                lines.append(f"{level['name']:<10} {clock:<9} {corner:<6} {count:>5} {skew:>7.3f} {low:>7.3f} "
                             f"{high:>7.3f}  {'ungated' if gate == '-' else gate}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=measurement from clock_tree.tcl")
    parser.add_argument("--power", action="append", default=[], help="NAME=sign-off output folder with power/")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--targets", required=True, help="bars of the clock tree, figure level bar unit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    try:
        files = pairs(args.level, "--level")
        folders = pairs(args.power, "--power")
        levels = [read_level(path) for path in files.values()]
        for name, level in zip(files, levels):
            if level["name"] != name:
                raise Failed(f"{files[name]} measures {level['name']}, not {name}")
            if args.clock not in level["clocks"]:
                raise Failed(f"{files[name]}: no {args.clock}")
        missing = [name for name in files if name not in folders]
        if missing:
            raise Failed(f"no sign-off power figures given for {', '.join(missing)}")
        powers = {level["name"]: read_power(folders[level["name"]], level["layout"]) for level in levels}
        targets = read_targets(Path(args.targets))
        lines = tabulate(levels, powers, args.clock)
        found, cells = measure(levels, powers, args.clock)
    except Failed as failure:
        out.write_text(f"FAIL {failure}\n")
        print(f"FAIL {failure}")
        return 1
    rows, failures = judge(found, targets, args.targets)
    lines += [""] + target_lines(rows, cells, args.clock, args.targets)
    lines += [f"FAIL {failure}" for failure in failures] or [f"clock tree targets: {len(rows)} bars met"]
    Path(args.groups).write_text("\n".join(group_lines(levels)) + "\n")
    out.write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
