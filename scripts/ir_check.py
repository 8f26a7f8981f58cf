#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def read_analysis(folder, faults, label):
    folder = Path(folder)
    log_path = folder / "log"
    if not log_path.is_file():
        faults.append(f"{label}: no analysis log in {folder}")
        return None
    log = log_path.read_text(errors="replace")
    result = {"folder": folder, "nets": {}}
    core = re.search(r"^ir: core (\S+) (\S+) (\S+) (\S+)", log, re.M)
    result["core"] = tuple(float(value) for value in core.groups()) if core else None
    block = re.search(r"^ir: block ([^,\s]+)", log, re.M)
    result["block"] = block.group(1) if block else None
    for net in NETS:
        part = re.search(rf"^ir: net {net}\n(.*?)(?=^ir: net |\Z)", log, re.M | re.S)
        if part is None:
            faults.append(f"{label}: no analysis of {net}")
            continue
        text = part.group(1)
        worst = re.search(r"Worstcase IR drop: (\S+) V", text)
        supply = re.search(r"Supply voltage\s*: (\S+) V", text)
        power = re.search(r"Total power\s*: (\S+) W", text)
        if worst is None or supply is None or power is None:
            faults.append(f"{label}: the {net} report is incomplete")
            continue
        result["nets"][net] = {"worst_v": float(worst.group(1)), "supply_v": float(supply.group(1)),
                               "power_w": float(power.group(1))}
    return result


def tap_currents(folder, net):
    taps = []
    for line in (Path(folder) / f"{net}.taps.txt").read_text().split("\n"):
        if line.strip():
            layer, x, y, size = line.split()
            taps.append((layer, float(x), float(y), float(size) / 2))
    currents = [0.0] * len(taps)

    def inside(tap, layer, x, y):
        return layer == tap[0] and abs(x - tap[1]) <= tap[3] and abs(y - tap[2]) <= tap[3]

    with open(Path(folder) / f"{net}.current.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            for index, tap in enumerate(taps):
                if inside(tap, layer0, x0, y0) != inside(tap, layer1, x1, y1):
                    currents[index] += abs(float(current))
    return taps, currents


def nearest_drop(folder, net, point, supply):
    best = None
    with open(Path(folder) / f"{net}.voltage.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for instance, terminal, layer, x, y, voltage in rows:
            distance = math.hypot(float(x) - point[0], float(y) - point[1])
            if best is None or distance < best[0]:
                best = (distance, instance, float(x), float(y), abs(supply - float(voltage)))
    return best


def worst_terminal(folder, net, supply):
    worst = None
    with open(Path(folder) / f"{net}.voltage.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for instance, terminal, layer, x, y, voltage in rows:
            drop = abs(supply - float(voltage))
            if worst is None or drop > worst[4]:
                worst = (0.0, instance, float(x), float(y), drop)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's analysis")
    parser.add_argument("--sector", required=True, help="folder of the sector's own analysis")
    parser.add_argument("--scale", type=float, required=True, help="power over the workload's")
    parser.add_argument("--top-share", type=float, required=True, help="top's drop at the workload's power, %%")
    parser.add_argument("--sector-share", type=float, required=True, help="sector's drop at the workload's power, %%")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    top = read_analysis(args.top, faults, "top")
    sector = read_analysis(args.sector, faults, "sector")
    lines = []
    if top and sector and len(top["nets"]) == len(NETS) and len(sector["nets"]) == len(NETS):
        supply = top["nets"]["VDD"]["supply_v"]
        top_limit = args.top_share * args.scale
        sector_limit = args.sector_share * args.scale
        total_limit = top_limit + sector_limit
        lines.append(f"Static drop at {args.scale:g} times the workload's power, in percent of the {supply:g} V supply.")
        lines.append(f"The sector alone is {sector['block']}, the hottest of the four.")
        lines.append("")
        header = ("rail", "top (mV)", "top", "sector (mV)", "sector", "together", "at the workload's power")
        rows = []
        for net in NETS:
            top_pct = 100 * top["nets"][net]["worst_v"] / supply
            sector_pct = 100 * sector["nets"][net]["worst_v"] / supply
            together = top_pct + sector_pct
            rows.append((net, f"{1e3 * top['nets'][net]['worst_v']:.2f}", f"{top_pct:.3f}%",
                         f"{1e3 * sector['nets'][net]['worst_v']:.2f}", f"{sector_pct:.3f}%", f"{together:.3f}%",
                         f"{together / args.scale:.3f}%"))
            if top_pct > top_limit:
                faults.append(f"{net} top {top_pct:.3f}% over {top_limit:.3f}%")
            if sector_pct > sector_limit:
                faults.append(f"{net} sector {sector_pct:.3f}% over {sector_limit:.3f}%")
            if together > total_limit:
                faults.append(f"{net} top and sector {together:.3f}% over {total_limit:.3f}%")
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(f"limits: top {top_limit:.3f}%, sector {sector_limit:.3f}%, together {total_limit:.3f}%")
        lines.append("")

        core = top["core"]
        middle = ((core[0] + core[2]) / 2, core[1])
        for net in NETS:
            power = top["nets"][net]["power_w"]
            drawn = power / supply
            lines.append(f"{net}: {1e3 * power:.2f} mW at the top, {1e3 * drawn:.2f} mA")
            taps, currents = tap_currents(args.top, net)
            # the current report adds up to more than the cells draw, so each tap gets its share of the drawn current
            reported = sum(currents)
            if reported <= 0:
                faults.append(f"{net}: no current leaves the taps")
                continue
            for (layer, x, y, _), current in zip(taps, currents):
                lines.append(f"  tap {layer} {x:.2f} {y:.2f}: {1e3 * drawn * current / reported:.2f} mA "
                             f"({100 * current / reported:.1f}%)")
            lines.append(f"  the current report adds up to {1e3 * reported:.2f} mA, {reported / drawn:.3f} times")
            worst = worst_terminal(args.top, net, supply if net == "VDD" else 0.0)
            lines.append(f"  worst cell {worst[1]} at {worst[2]:.1f} {worst[3]:.1f}: {1e3 * worst[4]:.3f} mV")
            nearest = nearest_drop(args.top, net, middle, supply if net == "VDD" else 0.0)
            lines.append(f"  middle of the core's south edge ({middle[0]:.1f} {middle[1]:.1f}): {1e3 * nearest[4]:.3f} mV "
                         f"({100 * nearest[4] / supply:.3f}%) at {nearest[1]}, {nearest[0]:.1f} um away")
        lines.append("")

    lines += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
