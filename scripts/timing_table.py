#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("results", nargs="+", help="one table a mode: mode, corner, setup WNS and TNS, hold WNS and TNS")
    args = parser.parse_args()

    faults = []
    rows = []
    for path in args.results:
        text = Path(path).read_text() if Path(path).is_file() else ""
        if not text.strip():
            faults.append(f"no results in {path}")
            continue
        for line in text.strip().split("\n"):
            mode, corner, *values = line.split("\t")
            setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in values)
            rows.append((mode, corner, f"{setup_wns:.3f}", f"{setup_tns:.3f}", f"{hold_wns:.3f}", f"{hold_tns:.3f}"))
            if setup_wns < 0:
                faults.append(f"{mode} {corner} setup WNS {setup_wns:.3f} ns, TNS {setup_tns:.3f} ns")
            if hold_wns < 0:
                faults.append(f"{mode} {corner} hold WNS {hold_wns:.3f} ns, TNS {hold_tns:.3f} ns")

    header = ("mode", "corner", "setup WNS (ns)", "setup TNS (ns)", "hold WNS (ns)", "hold TNS (ns)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += [""] + ([f"FAIL {fault}" for fault in faults] or ["PASS"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
