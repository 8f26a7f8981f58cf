#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def read_results(paths, faults):
    results = {}
    for path in paths:
        text = Path(path).read_text() if Path(path).is_file() else ""
        if not text.strip():
            faults.append(f"no results in {path}")
            continue
        for line in text.strip().split("\n"):
            fields = line.split("\t")
            if len(fields) != 7:
                faults.append(f"{path}: unreadable line {line!r}")
                continue
            level, mode, corner, *values = fields
            results[(level, mode, corner)] = [float(value) for value in values]
    return results


def main():
    parser = argparse.ArgumentParser(description="worst slacks of every level, mode and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--results", nargs="+", required=True, help="tables from the flow's constraints")
    parser.add_argument("--written", nargs="*", default=[], help="tables from the written mode files")
    arguments = parser.parse_args()

    faults = []
    results = read_results(arguments.results, faults)
    written = read_results(arguments.written, faults)
    header = ["level", "mode", "corner", "setup_slack_ns", "setup_tns_ns", "hold_slack_ns", "hold_tns_ns",
              "written_sdc", "report"]
    rows = []
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                key = (level, mode, corner)
                if key not in results:
                    faults.append(f"{level} {mode} {corner}: no result")
                    continue
                setup, setup_total, hold, hold_total = results[key]
                if setup < 0:
                    faults.append(f"{level} {mode} {corner} setup slack {setup:.3f} ns, total {setup_total:.3f} ns")
                if hold < 0:
                    faults.append(f"{level} {mode} {corner} hold slack {hold:.3f} ns, total {hold_total:.3f} ns")

                # a written mode file must give the same slacks on its own
                same = "-"
                if any(entry[0] == level for entry in written):
                    if key not in written:
                        faults.append(f"{level} {mode} {corner}: no result with the written constraints")
                        same = "missing"
                    else:
                        gaps = [abs(first - second) for first, second in zip(results[key], written[key])]
                        same = "same" if max(gaps) <= 0.001 else "differs"
                        if same == "differs":
                            faults.append(f"{level} {mode} {corner}: the written constraints give "
                                          f"{' '.join(f'{value:.3f}' for value in written[key])}")
                rows.append([level, mode, corner, f"{setup:.3f}", f"{setup_total:.3f}", f"{hold:.3f}",
                             f"{hold_total:.3f}", same, f"{level}_{mode}_{corner}.rpt"])

    with open(arguments.out, "w", newline="") as output:
        table = csv.writer(output, lineterminator="\n")
        table.writerow(header)
        table.writerows(rows)
    shown = [header[:8]] + [row[:8] for row in rows]
    widths = [max(len(row[index]) for row in shown) for index in range(8)]
    for row in shown:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} {arguments.out}: {len(rows)} results, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
