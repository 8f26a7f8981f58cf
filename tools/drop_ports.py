#!/usr/bin/env python3
"""Writes a copy of a flat netlist in which the named output ports are inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
head, body = text.split(");", 1)
names = [name.strip() for name in head.split("(", 1)[1].split(",")]
kept = [name for name in names if name not in ports]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(kept)
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no output {port}")
open(target, "w").write(head + ");" + body)
