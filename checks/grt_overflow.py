#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
EXCEED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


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

    # an incremental route after the last full one reports its overflow in lines of its own
    later = [EXCEED.search(line) for line in lines[last_index + 1:]]
    later = [match for match in later if match]
    if later:
        edges, tracks = int(later[-1][1]), int(later[-1][2])
        print(f"overflow check: FAILED, the last route is incremental and leaves {tracks} tracks on {edges} gcell edges")
        return 1
    print(f"last global route: overflow {total} tracks ({horizontal} horizontal, {vertical} vertical at most on one edge)")
    if total:
        print(f"overflow check: FAILED, {total} tracks of overflow")
        return 1
    print("overflow check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
