#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2], re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match[2], re.M)
            if size:
                sizes[match[1]] = (float(size[1]) * float(size[2]), kind[1] if kind else "")
    return sizes


def netlist_masters(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", Path(path).read_text(errors="replace"), flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\S+)", text))
    used = Counter()
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match[1] not in modules | {"module", "input", "output", "inout", "wire"}:
            used[match[1]] += 1
    return used


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description="Die and core outline from the synthesized cell area.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, required=True, help="cells and macros over the core")
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    parser.add_argument("--margin", type=float, nargs=2, required=True, help="die edge to core edge across and up, um")
    parser.add_argument("--growth", type=float, required=True, help="cell area added up to placement, as a share")
    parser.add_argument("--cell-area", type=float, help="frozen cell area in um2, in place of the netlist's")
    parser.add_argument("--site", type=float, nargs=2, required=True, help="site width and row height, um")
    parser.add_argument("--out", required=True, help="make fragment to write")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = netlist_masters(args.netlist)
    unknown = sorted(name for name in used if name not in sizes)
    if unknown:
        raise SystemExit(f"cells without a LEF size: {' '.join(unknown)}")
    cells = sum(sizes[name][0] * count for name, count in used.items() if sizes.get(name, (0, ""))[1] != "BLOCK")
    macros = sum(sizes[name][0] * count for name, count in used.items() if sizes.get(name, (0, ""))[1] == "BLOCK")
    if not macros:
        raise SystemExit(f"{args.netlist} instantiates no macro")

    # every flop becomes its scan twin at the floorplan
    scan = 0.0
    for name, count in used.items():
        twin = re.sub(r"^sg13g2_d", "sg13g2_sd", name)
        if re.match(r"^sg13g2_dfrbpq?_\d+$", name) and twin in sizes:
            scan += (sizes[twin][0] - sizes[name][0]) * count

    if args.cell_area:
        placed = args.cell_area
    else:
        placed = (cells + scan) * (1 + args.growth)
    core = (placed + macros) / args.utilization

    # (aspect H - 2 mx)(H - 2 my) = core, solved for the die height H
    mx, my = args.margin
    a = args.aspect
    b = 2 * mx + 2 * a * my
    height = (b + math.sqrt(b * b - 4 * a * (4 * mx * my - core))) / (2 * a)
    site, row = args.site
    core_width = snap_up(a * height - 2 * mx, site)
    core_height = snap_up(height - 2 * my, row)
    die_width, die_height = core_width + 2 * mx, core_height + 2 * my

    lines = [
        f"# synthesized cells {cells:.0f} um2, scan swap {scan:.0f} um2, macros {macros:.0f} um2",
        f"# cells at placement {placed:.0f} um2, core {core_width * core_height:.0f} um2"
        f" for {args.utilization:.0%} utilization",
        f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}",
        f"CORE_AREA = {mx:.2f} {my:.2f} {die_width - mx:.2f} {die_height - my:.2f}",
    ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
