#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfr\w*$")
GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv)_\d+$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError("no module in the netlist")
    return module.group(1).split(";")


def read(path, top_ports):
    cells = []
    for statement in statements(open(path).read()):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.strip(), pins))
    return cells


def clock_root(net, drivers, seen=0):
    while seen < 64:
        if net not in drivers:
            return "port", net
        master, pins = drivers[net]
        if GATE.match(master):
            return "gate", net
        if BUFFER.match(master):
            net = pins.get("A")
            seen += 1
            continue
        return "logic", net
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops behind a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of flops that must be gated")
    parser.add_argument("--clock", action="append", default=[], help="clock port names")
    arguments = parser.parse_args()

    try:
        cells = read(arguments.netlist, arguments.clock)
    except (OSError, ValueError) as problem:
        print(f"FAIL {arguments.netlist}: {problem}")
        return 1

    drivers = {}
    for master, name, pins in cells:
        output = "GCLK" if GATE.match(master) else ("Y" if BUFFER.match(master) else None)
        if output and output in pins:
            drivers[pins[output]] = (master, pins)

    flops = [(name, pins) for master, name, pins in cells if FLOP.match(master)]
    if not flops:
        print(f"FAIL {arguments.netlist}: no flip-flops found")
        return 1

    gated = 0
    free = {}
    for name, pins in flops:
        if "CLK" not in pins:
            print(f"FAIL {arguments.netlist}: {name} has no clock pin")
            return 1
        kind, root = clock_root(pins["CLK"], drivers)
        if kind == "gate":
            gated += 1
        else:
            free[root] = free.get(root, 0) + 1

    share = 100.0 * gated / len(flops)
    for root, count in sorted(free.items(), key=lambda item: -item[1]):
        print(f"ungated {count} flops on {root}")
    verdict = "PASS" if share >= arguments.minimum else "FAIL"
    print(f"{verdict} {arguments.netlist}: {gated} of {len(flops)} flops behind a clock gate ({share:.1f}%, "
          f"at least {arguments.minimum:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
