#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
EXCEED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
INCREMENTAL = re.compile(r"^global_route -end_incremental")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="log of the global route stage")
    args = parser.parse_args()
    if not args.log.is_file():
        print(f"overflow check: FAILED, {args.log} not found")
        return 1
    lines = args.log.read_text(errors="replace").splitlines()

    last_total, last_index = None, None
    for index, line in enumerate(lines):
        match = TOTAL.match(line.strip())
        if match:
            last_total, last_index = match, index
    if last_total is None:
        print(f"overflow check: FAILED, {args.log} has no congestion table of a global route")
        return 1
    horizontal, vertical, total = (int(last_total[k]) for k in (4, 5, 6))

    # An incremental route after the last full one reports the edges it leaves over capacity
    # before the stage's next step, and says nothing when it leaves none. The last one decides,
    # and a log that ends inside it can't be read.
    incremental = None
    for line in lines[last_index + 1:]:
        if INCREMENTAL.search(line):
            incremental = "open"
        elif incremental == "open" and (match := EXCEED.search(line)):
            incremental = (int(match[1]), int(match[2]))
        elif incremental == "open" and line.strip() and not line.startswith(("[", "wrote ", " ")):
            incremental = (0, 0)
    if incremental == "open":
        print("overflow check: FAILED, the log ends inside the last incremental route")
        return 1
    if incremental is not None:
        edges, tracks = incremental
        if edges:
            print(f"overflow check: FAILED, the last route is incremental and leaves {tracks} tracks on {edges} gcell edges")
            return 1
        print("last global route: incremental, with no gcell edge over capacity")
        print("overflow check: passed")
        return 0
    print(f"last global route: overflow {total} tracks ({horizontal} horizontal, {vertical} vertical at most on one edge)")
    if total:
        print(f"overflow check: FAILED, {total} tracks of overflow")
        return 1
    print("overflow check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
