#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_slacks(path, side):
    kind = {"max": "setup", "min": "hold"}[side]
    rows = []
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7 or fields[2] not in (kind, f"output {kind}"):
            raise SystemExit(f"{path}:{number}: unexpected slack line: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise SystemExit(f"{path}:{number}: slack is not a number: {fields[4]}")
        rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"{path} has no {kind} slack lines")
    return sorted(rows)


# bus bits, array indices and generate loops fold into one group
def pattern(name):
    name = re.sub(r"\$_\w+_", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(?<=[A-Za-z_])\d+(?=[./\[])", "*", name)
    return name


def main():
    parser = argparse.ArgumentParser(description="Worst endpoints of a sign-off timing run, by group.")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    for title, corner, side in (("setup", args.slow, "max"), ("hold", args.fast, "min")):
        path = Path(args.timing) / args.mode / corner / "sta.tsv"
        if not path.is_file():
            raise SystemExit(f"no timing table {path}")
        worst = read_slacks(path, side)[:args.count]
        groups = defaultdict(list)
        for slack, endpoint, startpoint in worst:
            groups[(pattern(startpoint), pattern(endpoint))].append(slack)
        print(f"{args.count} worst {title} endpoints, {args.mode} mode, {corner}")
        print(f"{'paths':>5}  {'worst ns':>8}  {'best ns':>8}  from -> to")
        for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            print(f"{len(slacks):5d}  {min(slacks):8.3f}  {max(slacks):8.3f}  {start} -> {end}")
        print()


if __name__ == "__main__":
    sys.exit(main())
