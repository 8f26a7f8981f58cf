#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURES = {("input", "max"): "setup", ("input", "min"): "hold",
           ("output", "max"): "late arrival", ("output", "min"): "early arrival"}


class CheckError(Exception):
    pass


def read_ports(path):
    file = Path(path)
    if not file.is_file() or not file.read_text().strip():
        raise CheckError(f"no port timing in {path}")
    directions = {}
    figures = {}
    for number, line in enumerate(file.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("input", "output") or fields[2] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: unreadable line {line!r}")
        port, direction, delay, figure = fields[:4]
        directions[port] = direction
        try:
            figures[(port, delay)] = None if figure == "-" else float(figure)
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable figure {figure!r}") from None
    return directions, figures


def bounded_ports(path):
    # inputs whose only check is a delay bound that ignores clock latency, with the bound, as the written
    # constraints state them
    if not Path(path).is_file():
        raise CheckError(f"no constraints {path}")
    text = Path(path).read_text().replace("\\\n", " ")
    ports = {}
    for command in re.findall(r"^set_max_delay\b.*$", text, re.M):
        if "-ignore_clock_latency" in command and "-from" in command:
            sources = re.split(r"\s-to\s", command.split("-from", 1)[1])[0]
            bound = re.search(r"\s(-?[0-9.]+)\s*$", command)
            if not bound:
                raise CheckError(f"no bound in {path}: {command[:80]}")
            for port in re.findall(r"get_ports \{?([^}\]\s]+)\}?\]", sources):
                ports[port] = float(bound.group(1))
    return ports


def stem(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(arguments):
    block_directions, block = read_ports(arguments.block)
    model_directions, model = read_ports(arguments.model)
    where = f"{arguments.level} {arguments.corner}"
    faults = []
    bounded = bounded_ports(arguments.sdc) if arguments.sdc else {}

    for port in sorted(set(block_directions) ^ set(model_directions)):
        side = "block" if port in block_directions else "model"
        faults.append(f"{where} {stem(port)}: port {port} only in the {side}")
    for port in sorted(set(block_directions) & set(model_directions)):
        if block_directions[port] != model_directions[port]:
            faults.append(f"{where} {stem(port)}: port {port} is an {block_directions[port]} of the block "
                          f"and an {model_directions[port]} of the model")

    # each group's largest difference, and every port beyond its limit
    groups = {}
    unconstrained = []
    for (port, delay), block_figure in sorted(block.items()):
        if port not in model_directions or block_directions[port] != model_directions[port]:
            continue
        model_figure = model[(port, delay)]
        figure = FIGURES[(block_directions[port], delay)]
        if port in bounded:
            # with no arc in the model only the bound itself reaches its pin, over no delay
            bare = {"setup": -bounded[port], "hold": None}.get(figure)
            if model_figure is not None and (bare is None or abs(model_figure - bare) > 0.0005):
                faults.append(f"{where} {stem(port)} {figure}: the model has a clocked arc at {port}, whose only "
                              f"check is a delay bound ({model_figure:.4f} ns)")
            elif block_figure is not None:
                print(f"bounded: {port} {figure} {block_figure:.4f} ns in the block, {bounded[port]:g} ns bound, "
                      f"no arc in the model")
            continue
        if block_figure is None and model_figure is None:
            unconstrained.append(f"{port} {figure}")
            continue
        if block_figure is None or model_figure is None:
            shown = {side: "none" if value is None else f"{value:.4f} ns"
                     for side, value in (("block", block_figure), ("model", model_figure))}
            faults.append(f"{where} {stem(port)} {figure}: model {shown['model']}, block {shown['block']} at {port}")
            continue
        difference = model_figure - block_figure
        limit = max(arguments.floor, arguments.share * abs(block_figure))
        key = (stem(port), figure)
        if key not in groups or abs(difference) > abs(groups[key][3]):
            groups[key] = (port, block_figure, model_figure, difference, limit)
        if abs(difference) > limit:
            faults.append(f"{where} {stem(port)} {figure}: model {model_figure:.4f} ns, block {block_figure:.4f} ns "
                          f"at {port} (limit {limit:.4f} ns)")

    if not groups:
        faults.append(f"{where}: no port compared")
    rows = [["group", "figure", "port", "block_ns", "model_ns", "difference_ns", "limit_ns"]]
    for (group, figure), (port, block_figure, model_figure, difference, limit) in sorted(groups.items()):
        rows.append([group, figure, port, f"{block_figure:.4f}", f"{model_figure:.4f}", f"{difference:+.4f}",
                     f"{limit:.4f}"])
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if unconstrained:
        print(f"no path on either side: {', '.join(unconstrained)}")
    for fault in faults:
        print(f"FAIL {fault}")

    largest = max(groups.items(), key=lambda item: abs(item[1][3]), default=None)
    if largest:
        (group, figure), (port, _, _, difference, _) = largest
        worst = f"largest difference {difference:+.4f} ns ({group} {figure}, {port})"
    else:
        worst = "nothing compared"
    ports = len(set(block_directions) | set(model_directions))
    print(f"{'FAIL' if faults else 'PASS'} {where}: {ports} ports in {len(groups)} groups and figures, {worst}, "
          f"{len(faults)} faults")
    return 1 if faults else 0


# a model without the clocked arcs of bounded ports: write_timing_model turns a delay bound that ignores clock
# latency into a setup arc against the clock pin and takes the clock tree's insertion delay off it, which no
# Liberty arc can state rightly, so the bound stands in the constraints alone

def unclock(arguments):
    ports = bounded_ports(arguments.sdc)
    if not ports:
        raise CheckError(f"no bounded input in {arguments.sdc}")
    text = Path(arguments.liberty).read_text()
    for port in sorted(ports):
        for begin, end in reversed(timing_groups(text, port)):
            text = text[:begin] + text[end:]
        if timing_groups(text, port):
            raise CheckError(f"arcs of {port} left in {arguments.liberty}")
    Path(arguments.out).write_text(text)
    print(f"unclocked: {' '.join(sorted(ports))} in {arguments.out}")
    return 0


# altered copies of a model for the self-test

def find_group(text, start, opening):
    at = text.index(opening, start)
    depth = 0
    for position in range(text.index("{", at), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return at, position + 1
    raise CheckError("unbalanced braces")


def timing_groups(text, pin):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        raise CheckError(f"no pin {pin}")
    _, end = find_group(text, match.start(), "pin")
    groups = []
    for found in re.finditer(r"timing\s*\(\s*\)\s*\{", text[match.start():end]):
        groups.append(find_group(text, match.start() + found.start(), "timing"))
    return groups


def alter(arguments):
    text = Path(arguments.liberty).read_text()
    pins = re.findall(r'pin\s*\(\s*"([^"]+)"\s*\)', text)
    for pin in pins:
        for begin, end in timing_groups(text, pin):
            group = text[begin:end]
            if not re.search(r"timing_type\s*:\s*" + arguments.timing_type + r"\s*;", group):
                continue
            # each clock-to-output arc stands twice, with the early times in the copy with an sdf_cond
            if "sdf_cond" in group and arguments.timing_type == "rising_edge":
                continue
            if arguments.remove:
                altered = ""
            else:
                def scaled(values):
                    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                                     lambda number: f"{float(number.group()) * arguments.scale:.5g}",
                                     values.group(2))
                    return values.group(1) + numbers + values.group(3)
                altered = re.sub(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))",
                                 scaled, group)
                if altered == group:
                    continue
            Path(arguments.out).write_text(text[:begin] + altered + text[end:])
            action = "removed" if arguments.remove else f"scaled by {arguments.scale}"
            print(f"{arguments.timing_type} arc of {pin} {action} in {arguments.out}")
            return 0
    raise CheckError(f"no {arguments.timing_type} arc to alter in {arguments.liberty}")


def main():
    parser = argparse.ArgumentParser(description="timing models against the blocks that they stand for")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="port figures of a model against its block's")
    check.add_argument("--level", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--block", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--floor", type=float, default=0.010, help="smallest limit in ns")
    check.add_argument("--share", type=float, default=0.02, help="limit as a share of the block's figure")
    check.add_argument("--sdc", help="constraints whose delay-bounded inputs have no arc in the model")
    bound = commands.add_parser("unclock", help="a copy of a model without the arcs of delay-bounded inputs")
    bound.add_argument("liberty")
    bound.add_argument("--sdc", required=True)
    bound.add_argument("--out", required=True)
    change = commands.add_parser("alter", help="a copy of a model with one arc removed or scaled")
    change.add_argument("liberty")
    change.add_argument("--out", required=True)
    change.add_argument("--timing-type", required=True)
    action = change.add_mutually_exclusive_group(required=True)
    action.add_argument("--remove", action="store_true")
    action.add_argument("--scale", type=float)
    arguments = parser.parse_args()
    try:
        return {"compare": compare, "unclock": unclock, "alter": alter}[arguments.command](arguments)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
