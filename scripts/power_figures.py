#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MEMORY = re.compile(r"^RM_IHPSG13_")
RUNS = ("full", "idle", "quarter")


def read_run(name, folder, faults):
    folder = Path(folder)
    run = {"name": name, "folder": folder}
    files = {key: folder / key for key in ("sim.log", "window.json", "power.log", "instances.tsv")}
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        faults.append(f"{name}: missing {', '.join(missing)}")
        return None

    log = files["sim.log"].read_text(errors="replace")
    lines = log.strip().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS":
        faults.append(f"{name}: the bench run did not end in BENCH PASS")
    test = re.search(r"^test (\S+):", log, re.M)
    run["test"] = test.group(1) if test else "?"
    spacing = re.search(r"^FIGURE event_spacing_cycles (\d+)", log, re.M)
    if spacing is None:
        faults.append(f"{name}: the bench states no event spacing")
        run["interval"] = None
    else:
        run["interval"] = int(spacing.group(1))

    run["window"] = json.loads(files["window.json"].read_text())

    report = files["power.log"].read_text(errors="replace")
    annotated = re.search(r"^vcd\s+(\d+)", report, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", report, re.M)
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", report, re.M)
    # the count of annotated pins is left out when there are none
    if unannotated is None or total is None:
        faults.append(f"{name}: the power report lacks the annotation or the total")
        return None
    annotated = int(annotated.group(1)) if annotated else 0
    pins = annotated + int(unannotated.group(1))
    run["annotated"] = annotated / pins if pins else 0.0
    run["reported_w"] = float(total.group(1))

    cells = memories = 0.0
    count = 0
    with open(files["instances.tsv"]) as table:
        next(table)
        for line in table:
            instance, master, _, _, _, power = line.rstrip("\n").split("\t")
            if MEMORY.match(master):
                memories += float(power)
            else:
                cells += float(power)
            count += 1
    if count == 0:
        faults.append(f"{name}: the instance table is empty")
        return None
    run["cells_w"] = cells
    run["memories_w"] = memories
    run["total_w"] = cells + memories
    if abs(run["total_w"] - run["reported_w"]) > 1e-3 * max(run["reported_w"], 1e-9):
        faults.append(f"{name}: instances add up to {run['total_w']:.4e} W, the report gives {run['reported_w']:.4e} W")
    return run


def main():
    parser = argparse.ArgumentParser()
    for name in RUNS:
        parser.add_argument(f"--{name}", required=True, help=f"folder of the {name} run")
    parser.add_argument("--period", type=float, required=True, help="core clock period of the SDC in ns")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle over full, cells, in percent")
    parser.add_argument("--quarter-limit", type=float, default=40.0, help="quarter over full, total, in percent")
    parser.add_argument("--annotated-limit", type=float, default=95.0, help="least share of annotated pins")
    parser.add_argument("--least-intervals", type=int, default=4, help="shortest window in trigger intervals")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    runs = {name: read_run(name, getattr(args, name), faults) for name in RUNS}
    lines = []
    if all(runs.values()):
        full, idle, quarter = (runs[name] for name in RUNS)
        for run in runs.values():
            window = run["window"]
            if run["annotated"] * 100 < args.annotated_limit:
                faults.append(f"{run['name']}: {run['annotated']:.1%} of the pins annotated, under {args.annotated_limit}%")
            if abs(window["period_ns"] - args.period) > 0.01 * args.period:
                faults.append(f"{run['name']}: clk period {window['period_ns']} ns, not within 1% of {args.period} ns")
            if run["interval"] is None:
                continue
            if window.get("interval") != run["interval"]:
                faults.append(f"{run['name']}: window cut at {window.get('interval')} cycles an event, "
                              f"the bench's interval is {run['interval']}")
            if window["cycles"] < args.least_intervals * run["interval"]:
                faults.append(f"{run['name']}: window of {window['cycles']} cycles, under {args.least_intervals} "
                              f"trigger intervals of {run['interval']}")
            first = window.get("first_event")
            if not first or first["trailer"] is None or first["trailer"] >= window["start_cycle"]:
                faults.append(f"{run['name']}: the first event has not left by the window's start")
        lengths = {run["window"]["cycles"] for run in runs.values()}
        if len(lengths) != 1:
            faults.append(f"the windows differ in length: {sorted(lengths)} cycles")
        for run in (full, quarter):
            window = run["window"]
            if window["kind"] != "events" or not window["spacing_in_window"]:
                faults.append(f"{run['name']}: no events in the window")
            elif any(spacing != run["interval"] for spacing in window["spacing_in_window"]):
                faults.append(f"{run['name']}: events every {window['spacing_in_window']} cycles, "
                              f"not the bench's {run['interval']}")
        if idle["window"]["kind"] != "quiet" or idle["window"]["events_in_window"]:
            faults.append("idle: the window holds events")

        idle_ratio = 100 * idle["cells_w"] / full["cells_w"]
        quarter_ratio = 100 * quarter["total_w"] / full["total_w"]
        if idle_ratio > args.idle_limit:
            faults.append(f"idle / full, cells {idle_ratio:.1f}% over {args.idle_limit:.0f}%")
        if quarter_ratio > args.quarter_limit:
            faults.append(f"quarter / full, total {quarter_ratio:.1f}% over {args.quarter_limit:.0f}%")

        window = full["window"]
        lines.append(f"Power at the typical corner over {window['cycles']} cycles of clk "
                     f"({window['window_ns']:.1f} ns at {window['period_ns']} ns) in each run, "
                     f"from after the first event has left.")
        lines.append("")
        header = ("run", "test", "window (cycles)", "event headers (cycle)", "first out", "cells (mW)", "SRAM (mW)",
                  "total (mW)", "annotated")
        rows = []
        for run in runs.values():
            window = run["window"]
            headers = " ".join(str(value) for value in window.get("header_cycles_in_window", [])) or "none"
            first = window.get("first_event") or {}
            rows.append((run["name"], run["test"],
                         f"{window['start_cycle']} to {window['start_cycle'] + window['cycles']}",
                         headers, str(first.get("trailer")), f"{1e3 * run['cells_w']:.2f}",
                         f"{1e3 * run['memories_w']:.2f}", f"{1e3 * run['total_w']:.2f}",
                         f"{100 * run['annotated']:.1f}%"))
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append("")
        lines.append(f"bench trigger interval: {full['interval']} cycles")
        lines.append("")
        lines.append(f"idle / full, cells     {idle_ratio:5.1f}%  limit {args.idle_limit:.0f}%")
        lines.append(f"quarter / full, total  {quarter_ratio:5.1f}%  limit {args.quarter_limit:.0f}%")
        lines.append("")

    lines += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
