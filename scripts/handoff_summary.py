#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

REPORT_LINE = re.compile(r"^worst (setup|hold) slack (\S+) ns \(total (\S+) ns\)$", re.M)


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


def read_report(path, faults):
    text = Path(path).read_text() if Path(path).is_file() else ""
    found = {side: (float(slack), float(total)) for side, slack, total in REPORT_LINE.findall(text)}
    if set(found) != {"setup", "hold"}:
        faults.append(f"no worst setup and hold slack in {path}")
        return None
    return [*found["setup"], *found["hold"]]


def read_unconstrained_list(path, faults):
    if not Path(path).is_file():
        faults.append(f"no list {path}")
        return []
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            faults.append(f"{path}:{number}: an entry needs level, mode, endpoint and reason: {line!r}")
            continue
        entries.append(fields)
    return entries


def check_unconstrained(written_paths, entries, list_path, faults):
    used = set()
    counts = {}
    for path in written_paths:
        text = Path(path).read_text() if Path(path).is_file() else ""
        ends_path = Path(path).with_suffix(".unconstrained")
        if not text.strip() or not ends_path.is_file():
            faults.append(f"no unconstrained endpoints of {path}")
            continue
        level, mode = text.split("\t")[:2]
        endpoints = [line for line in ends_path.read_text().splitlines() if line.strip()]
        counts[(level, mode)] = len(endpoints)
        for endpoint in endpoints:
            matches = [index for index, (entry_level, entry_mode, pattern, _) in enumerate(entries)
                       if fnmatchcase(level, entry_level) and fnmatchcase(mode, entry_mode)
                       and fnmatchcase(endpoint, pattern)]
            if not matches:
                faults.append(f"{level} {mode}: unconstrained endpoint {endpoint} is not in {list_path}")
            used.update(matches)
    for index, (level, mode, pattern, _) in enumerate(entries):
        if index not in used:
            print(f"note: {list_path} entry {level} {mode} {pattern} matches no unconstrained endpoint")
    return counts


def main():
    parser = argparse.ArgumentParser(description="worst slacks of every level, mode and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--results", nargs="+", required=True, help="tables from the flow's constraints")
    parser.add_argument("--written", nargs="*", default=[], help="tables from the written mode files")
    parser.add_argument("--reports", help="folder of the timing reports, whose slacks must be the results'")
    parser.add_argument("--unconstrained", help="endpoints that may stay unconstrained in the written mode files")
    arguments = parser.parse_args()

    faults = []
    results = read_results(arguments.results, faults)
    written = read_results(arguments.written, faults)
    unconstrained = {}
    if arguments.unconstrained:
        entries = read_unconstrained_list(arguments.unconstrained, faults)
        unconstrained = check_unconstrained(arguments.written, entries, arguments.unconstrained, faults)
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

                if arguments.reports:
                    report = read_report(Path(arguments.reports) / f"{level}_{mode}_{corner}.rpt", faults)
                    if report and max(abs(first - second) for first, second in zip(results[key], report)) > 0.001:
                        faults.append(f"{level} {mode} {corner}: the report gives "
                                      f"{' '.join(f'{value:.3f}' for value in report)}")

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
    if unconstrained:
        print("unconstrained endpoints read back: "
              + ", ".join(f"{level} {mode} {count}" for (level, mode), count in sorted(unconstrained.items())))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} {arguments.out}: {len(rows)} results, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
