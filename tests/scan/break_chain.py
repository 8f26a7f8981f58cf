#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def place(order, spot):
    chain, position = spot.split(":")
    for line in open(order):
        fields = line.split()
        if fields[0] == chain and fields[1] == position:
            return fields[2]
    raise ValueError(f"no flop at position {position} of chain {chain}")


def statement(text, name):
    token = "\\" + name + " " if re.search(r"[^\w$]", name) else name
    found = re.search(r"(?m)^\s*[\w$]+\s+" + re.escape(token) + r"\s*\(", text)
    if not found:
        raise ValueError(f"no instance {name}")
    end = text.index(";", found.end())
    data = SCAN_DATA.search(text, found.end(), end)
    if not data:
        raise ValueError(f"{name} has no SCD connection")
    return data


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--order", required=True, help="flops of each chain, as scripts/scan_chains.py writes them")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="exchange the scan data of two flops")
    action.add_argument("--cut", metavar="CHAIN:POSITION", help="tie the scan data of a flop low")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
        if arguments.swap:
            first, second = (statement(text, place(arguments.order, spot)) for spot in arguments.swap)
            edits = [(first, second.group(1)), (second, first.group(1))]
        else:
            edits = [(statement(text, place(arguments.order, arguments.cut)), "1'b0")]
    except (OSError, ValueError) as problem:
        print(f"FAIL {problem}")
        return 1

    for data, net in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:data.start(1)] + net.strip() + " " + text[data.end(1):]
        print(f"scan data {data.group(1).strip()} replaced by {net.strip()}")
    open(arguments.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
