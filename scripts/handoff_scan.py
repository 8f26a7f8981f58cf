#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains


def main():
    parser = argparse.ArgumentParser(description="scan chains of a final netlist as a table")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then any level it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        liberty = scan_chains.read_liberty(arguments.liberty)
        modules = scan_chains.read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise scan_chains.NetlistError(f"no module {arguments.top}")
        tracer = scan_chains.Tracer(modules, liberty, arguments.top)
        top = modules[arguments.top]
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise scan_chains.NetlistError(f"{arguments.top} has no scan_in and scan_out buses")
        chains = sorted(int(bit.split("[")[1][:-1]) for bit in top.bits("scan_out"))
        lengths, members, owner, failures = scan_chains.trace(tracer, "scan_in", "scan_out", chains)
        unchained = [flop for flop in scan_chains.scan_flops(tracer, arguments.top) if flop not in owner]
    except (OSError, scan_chains.NetlistError, ValueError, IndexError, KeyError) as problem:
        print(f"FAIL {arguments.netlists[0]}: {type(problem).__name__} {problem}")
        return 1

    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    empty = [chain for chain in chains if not members[chain]]
    if empty:
        failures.append(f"chains without flops: {' '.join(map(str, empty))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {arguments.netlists[0]}: {len(failures)} faults in {len(chains)} chains")
        return 1

    with open(arguments.out, "w", newline="") as output:
        table = csv.writer(output, lineterminator="\n")
        table.writerow(["chain", "length", "scan_in", "scan_out", "first_flop", "last_flop"])
        for chain in chains:
            table.writerow([chain, lengths[chain], f"scan_in[{chain}]", f"scan_out[{chain}]", members[chain][0],
                            members[chain][-1]])
    print(f"PASS {arguments.netlists[0]}: {len(chains)} chains, {sum(lengths.values())} flops, "
          f"{min(lengths.values())} to {max(lengths.values())} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
