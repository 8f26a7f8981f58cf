#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--history", required=True, help="file, digest and commit of every view as last built")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    try:
        current = commit()
    except (OSError, subprocess.CalledProcessError) as problem:
        print(f"FAIL no commit: {problem}")
        return 1

    # a view keeps the commit that first built its present content
    history = {}
    if Path(arguments.history).is_file():
        for row in csv.reader(open(arguments.history), delimiter="\t"):
            if len(row) == 3:
                history[row[0]] = (row[1], row[2])
    root = Path(arguments.root)
    rows = []
    missing = []
    for name in arguments.views:
        path = root / name
        if not path.is_file():
            missing.append(name)
            continue
        sha = digest(path)
        built = history[name][1] if name in history and history[name][0] == sha else current
        history[name] = (sha, built)
        rows.append([name, str(path.stat().st_size), built])
    if missing:
        print(f"FAIL {len(missing)} views missing, such as {missing[0]}")
        return 1

    with open(arguments.history, "w", newline="") as output:
        csv.writer(output, delimiter="\t", lineterminator="\n").writerows(
            [name, *history[name]] for name in arguments.views)
    with open(arguments.out, "w", newline="") as output:
        table = csv.writer(output, delimiter="\t", lineterminator="\n")
        table.writerow(["file", "bytes", "commit"])
        table.writerows(rows)
    print(f"{arguments.out}: {len(rows)} views, {sum(int(row[1]) for row in rows)} bytes, built at "
          f"{' '.join(sorted({row[2] for row in rows}))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
