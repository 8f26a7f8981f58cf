#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

SIDES = ("setup", "hold")


def slack(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_handoff(path, faults):
    if not Path(path).is_file():
        faults.append(f"no hand-off summary {path}")
        return {}
    figures = {}
    with open(path, newline="") as source:
        for row_number, row in enumerate(csv.DictReader(source), 2):
            if row.get("level") != "flat":
                continue
            try:
                values = {side: slack(row[f"{side}_slack_ns"]) for side in SIDES}
            except (KeyError, TypeError, ValueError):
                faults.append(f"{path}:{row_number}: unreadable row {row}")
                continue
            figures[(row["mode"], row["corner"])] = values
    return figures


# mode, corner, setup slack and total, hold slack and total, as make flat-timing writes them
def read_check(paths, faults):
    figures = {}
    for path in paths:
        text = Path(path).read_text() if Path(path).is_file() else ""
        if not text.strip():
            faults.append(f"no figures in {path}")
            continue
        for line_number, line in enumerate(text.strip().split("\n"), 1):
            fields = line.split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(line)
                mode, corner, setup, _, hold, _ = fields
                values = {"setup": slack(setup), "hold": slack(hold)}
            except ValueError:
                faults.append(f"{path}:{line_number}: unreadable line {line!r}")
                continue
            if (mode, corner) in figures:
                faults.append(f"{mode} {corner}: given twice in the flat check, again in {path}")
                continue
            figures[(mode, corner)] = values
    return figures


def main():
    parser = argparse.ArgumentParser(description="the hand-off's flat worst slacks against the flat check's")
    parser.add_argument("--handoff", required=True, help="the hand-off's timing/summary.csv")
    parser.add_argument("--check", nargs="+", required=True, help="the flat check's tables, one a mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    arguments = parser.parse_args()

    faults = []
    handoff = read_handoff(arguments.handoff, faults)
    check = read_check(arguments.check, faults)

    print(f"{'mode':6} {'corner':6} {'side':5} {'hand-off':>9} {'flat check':>11} {'gap (ps)':>9}")
    within = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            if (mode, corner) not in handoff:
                faults.append(f"{mode} {corner}: no flat figures in {arguments.handoff}")
                continue
            if (mode, corner) not in check:
                faults.append(f"{mode} {corner}: no figures in the flat check")
                continue
            for side in SIDES:
                own = handoff[(mode, corner)][side]
                other = check[(mode, corner)][side]
                # the figures are given to 1 ps, so the gap is rounded before it is compared
                gap = round(abs(own - other) * 1000, 6)
                verdict = "ok"
                if gap <= arguments.limit_ps:
                    within += 1
                else:
                    verdict = "FAIL"
                    faults.append(f"{mode} {corner} {side}: hand-off {own:.3f} ns, flat check {other:.3f} ns, "
                                  f"{gap:.0f} ps apart (limit {arguments.limit_ps:g} ps)")
                print(f"{mode:6} {corner:6} {side:5} {own:9.3f} {other:11.3f} {gap:9.0f}  {verdict}")

    expected = len(arguments.modes) * len(arguments.corners) * len(SIDES)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL flat timing: {within} of {expected} worst slacks within {arguments.limit_ps:g} ps of the flat "
              f"check")
        return 1
    print(f"PASS flat timing: {expected} worst slacks within {arguments.limit_ps:g} ps of the flat check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
