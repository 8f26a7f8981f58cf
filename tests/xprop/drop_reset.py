#!/usr/bin/env python3
import argparse
import re
import sys

RESET = re.compile(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist in which one flop has no reset")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="instance name, up to the synthesis suffix")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    names = re.compile(r"(?m)^\s*sg13g2_\w*df\w*\s+\\?" + re.escape(arguments.flop) + r"(\$\S*)?\s*\(")
    found = list(names.finditer(text))
    if len(found) != 1:
        print(f"FAIL {len(found)} flops match {arguments.flop}")
        return 1
    end = text.index(";", found[0].end())
    reset = RESET.search(text, found[0].end(), end)
    if not reset:
        print(f"FAIL {arguments.flop} has no RESET_B pin")
        return 1
    text = text[:reset.start(1)] + "1'b1 " + text[reset.end(1):]
    open(arguments.output, "w").write(text)
    print(f"reset of {arguments.flop} ({reset.group(1).strip()}) tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
