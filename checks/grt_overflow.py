#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
EXCEED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
INCREMENTAL = re.compile(r"^global_route -end_incremental")
CLEAR = re.compile(r"GRT-1279\] This global route stored no congestion markers")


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

    # Each incremental route after the last full one ends with a line of its own: the edges
    # still over capacity, or that it stored no congestion markers. The last one decides.
    incremental = None
    for line in lines[last_index + 1:]:
        if INCREMENTAL.search(line):
            incremental = "unread"
        elif incremental is not None and (match := EXCEED.search(line)):
            incremental = (int(match[1]), int(match[2]))
        elif incremental is not None and CLEAR.search(line):
            incremental = (0, 0)
    if incremental == "unread":
        print("overflow check: FAILED, the last incremental route reports neither overflow nor a clear route")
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
