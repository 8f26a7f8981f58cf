#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", choices=["proved", "counterexample"], default="proved")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("folder")
    args = parser.parse_args()

    name = os.path.basename(os.path.normpath(args.folder))
    log = os.path.join(args.folder, "prove.log")
    started = time.monotonic()
    try:
        # ABC leaves files of its own in its working folder (sm01.aig when a proof ends undecided), so it runs
        # in the survivor's folder and reads the miter from there
        result = subprocess.run([args.abc, "-c", "read_aiger survivor.aig; print_stats; fold; dprove"],
                                cwd=args.folder, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        verdict = None
        if result.returncode == 0 and re.search(r"^Networks are equivalent\.", output, re.M):
            verdict = "proved"
        elif re.search(r"^Networks are (not equivalent|NOT EQUIVALENT)", output, re.M):
            verdict = "counterexample"
        else:
            verdict = "undecided"
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + (expired.stderr or b"").decode()
        verdict = "undecided"
        output += f"\ntime-out after {args.timeout} s\n"
    seconds = time.monotonic() - started
    with open(log, "w") as handle:
        handle.write(output)

    detail = ""
    if verdict == "counterexample":
        found = re.search(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", output)
        if found:
            with open(os.path.join(args.folder, "survivor.ywa")) as handle:
                asserts = json.load(handle)["asserts"]
            port = asserts[int(found[1])][-1].lstrip("\\").removesuffix("_equal")
            detail = f", {port} differs in step {found[2]}"
    elif verdict == "undecided":
        detail = ", " + (output.strip().splitlines() or ["no output"])[-1]
    print(f"survivor {name}: {verdict} in {seconds:.0f} s{detail}")
    sys.exit(0 if verdict == args.expect else 1)


main()
