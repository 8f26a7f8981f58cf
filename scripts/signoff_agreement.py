#!/usr/bin/env python3
import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_", "typ": "typ_", "fast": "fast_"}
SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}


def instance(name):
    name = name.replace("\\", "")
    return name.rsplit("/", 1)[0] if "/" in name else name


def read_signoff(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL no sign-off report {path}: {error}")
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        sys.exit(f"FAIL no slack items in {path}")
    worst = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        side = next((side for side, kinds in SIDES.items() if kind in kinds), None)
        if side is None:
            continue
        match = re.match(r"([-0-9.]+) ns \(at least [-0-9.]+\), (.+) to (\S+)$", item["text"])
        if not match:
            sys.exit(f"FAIL unparsed sign-off item {item['name']}: {item['text']}")
        short = next((key for key, prefix in CORNERS.items() if corner.startswith(prefix)), None)
        if short is None:
            sys.exit(f"FAIL unknown corner {corner} in {path}")
        slack = float(match.group(1))
        key = (mode, short, side)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, instance(match.group(3)))
    return worst


def read_handoff(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL no timing report {path}: {error}")
    worst = {}
    for side in SIDES:
        match = re.search(rf"^worst {side} slack ([-0-9.]+) ns", text, re.M)
        section = re.search(rf"^five worst {side} paths$(.*?)(?=^five worst |\Z)", text, re.M | re.S)
        if not match or not section:
            sys.exit(f"FAIL no worst {side} slack or paths in {path}")
        ends = [instance(end) for end in re.findall(r"^Endpoint: (\S+)", section.group(1), re.M)]
        if not ends:
            sys.exit(f"FAIL no {side} endpoints in {path}")
        worst[side] = (float(match.group(1)), ends)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--reports", required=True, help="folder of the hand-off's timing reports")
    parser.add_argument("--tolerance", type=float, default=0.010)
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    modes = sorted({mode for mode, _, _ in signoff})
    failed = 0
    print(f"{'mode':6} {'corner':6} {'side':5} {'sign-off':>9} {'hand-off':>9} {'diff':>7}  endpoint")
    for mode in modes:
        for corner in CORNERS:
            handoff = read_handoff(f"{args.reports}/{args.level}_{mode}_{corner}.rpt")
            for side in SIDES:
                if (mode, corner, side) not in signoff:
                    print(f"FAIL {mode} {corner} {side}: no sign-off item")
                    failed += 1
                    continue
                slack, end = signoff[(mode, corner, side)]
                own, ends = handoff[side]
                difference = own - slack
                verdict = "ok"
                if abs(difference) > args.tolerance + 1e-9:
                    verdict = "FAIL slack"
                elif end not in ends:
                    verdict = "FAIL endpoint not among the hand-off's five worst"
                failed += verdict != "ok"
                print(f"{mode:6} {corner:6} {side:5} {slack:9.3f} {own:9.3f} {difference:+7.3f}  {end}  {verdict}")
    if failed:
        print(f"FAIL {failed} of {len(modes) * len(CORNERS) * len(SIDES)} slacks differ from sign-off's")
        sys.exit(1)
    print(f"PASS {args.level}: {len(modes) * len(CORNERS) * len(SIDES)} worst slacks within "
          f"{args.tolerance * 1000:.0f} ps of sign-off's, on its endpoints")


if __name__ == "__main__":
    main()
