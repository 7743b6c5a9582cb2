#!/usr/bin/env python3
"""Boxes around the cells that an ECO added, around named cells, or around the spares that a
metal-only ECO used with the wires of the nets that it routed again, for the layout picture."""

import argparse
import re
import sys
from pathlib import Path


def components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"eco_marks: {path} has no units or no components")
    scale = int(units.group(1))
    cells = {}
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", m.group(3))
        if place:
            cells[m.group(1)] = (m.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return cells


# routed segments of some nets, in um
def net_segments(path, names):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_marks: {path} has no nets")
    segments = {}
    for m in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = m.group(1).replace("\\", "")
        if name not in names:
            continue
        found = []
        for part in re.split(r"\b(?:ROUTED|NEW)\b", m.group(2))[1:]:
            points, last = [], None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = last[0] if point.group(1) == "*" else int(point.group(1)) / scale
                y = last[1] if point.group(2) == "*" else int(point.group(2)) / scale
                last = (x, y)
                points.append(last)
            found += [(a, b) for a, b in zip(points, points[1:]) if a != b]
        segments[name] = found
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", help="DEF of the layout before the ECO")
    parser.add_argument("--named", help="mark the cells whose names start with this, such as the spare cells")
    parser.add_argument("--def", dest="final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--used", help="a metal-only ECO's record: its spares and the wires of its nets")
    parser.add_argument("--wire", type=float, default=3.0, help="width of a wire's mark in um")
    parser.add_argument("--size", type=float, default=24.0, help="side of a mark in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--zoom", help="file for a box around every mark, 60 um wider on each side")
    args = parser.parse_args()
    after = components(args.final)
    wires = []
    if args.used:
        record = [line.split() for line in Path(args.used).read_text().splitlines() if line.strip()]
        used = {fields[1] for fields in record if fields[0] == "spare"}
        added = {name: item for name, item in after.items() if name.lstrip("\\") in used}
        if len(added) != len(used):
            sys.exit(f"eco_marks: {len(used) - len(added)} used spares are not in {args.final}")
        nets = {fields[1] for fields in record if fields[0] == "net"}
        segments = net_segments(args.final, nets)
        if set(segments) != nets:
            sys.exit(f"eco_marks: nets {sorted(nets - set(segments))[:3]} have no wires in {args.final}")
        for name, found in sorted(segments.items()):
            for (x0, y0), (x1, y1) in found:
                half_wire = args.wire / 2
                wires.append(f"{min(x0, x1) - half_wire:.3f} {min(y0, y1) - half_wire:.3f} "
                             f"{max(x0, x1) + half_wire:.3f} {max(y0, y1) + half_wire:.3f} {name}")
    elif args.named:
        added = {name: item for name, item in after.items() if name.lstrip("\\").startswith(args.named)}
    elif args.start:
        before = components(args.start)
        added = {name: item for name, item in after.items()
                 if name not in before and not re.match(r"sg13g2_(fill|decap)", item[0])}
    else:
        sys.exit("eco_marks: give --start or --named")
    if not added:
        sys.exit("eco_marks: no cell to mark")
    half = args.size / 2
    lines = [f"{x - half:.3f} {y - half:.3f} {x + half:.3f} {y + half:.3f} {name}" for name, (_, x, y) in sorted(added.items())]
    Path(args.out).write_text("\n".join(lines + wires) + "\n")
    xs = [x for _, x, _ in added.values()]
    ys = [y for _, _, y in added.values()]
    if args.zoom:
        Path(args.zoom).write_text(f"{min(xs) - 60:.1f} {min(ys) - 60:.1f} {max(xs) + 60:.1f} {max(ys) + 60:.1f}\n")
    print(f"eco_marks: {len(added)} marked cells between x {min(xs):.1f} and {max(xs):.1f} um, "
          f"y {min(ys):.1f} and {max(ys):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
