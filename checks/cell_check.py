#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "tri0", "tri1", "wand", "wor", "parameter", "localparam", "defparam", "specify",
            "endspecify", "function", "endfunction", "task", "endtask", "initial", "always", "genvar", "generate",
            "endgenerate", "timescale", "begin", "end"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                      re.S)


def lef_macros(paths, kind=None):
    names = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            found = re.search(r"^\s*CLASS\s+(\w+)", match[2], re.M)
            if kind is None or (found and found[1] == kind):
                names.add(match[1])
    return names


def netlist_cells(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    if not modules:
        raise ValueError(f"{path}: no module found")
    used = Counter()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match[1] not in KEYWORDS and match[1] not in modules:
            used[match[1]] += 1
    return used


def gds_structures(path):
    # STRNAME (0x0606) opens a structure, SNAME (0x1206) names a reference inside it
    data = Path(path).read_bytes()
    children, current, at = {}, None, 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            raise ValueError(f"{path}: broken record at byte {at}")
        body = data[at + 4:at + length]
        if kind == 0x0606:
            current = body.rstrip(b"\0").decode("ascii", "replace")
            children.setdefault(current, Counter())
        elif kind == 0x1206 and current is not None:
            children[current][body.rstrip(b"\0").decode("ascii", "replace")] += 1
        elif kind == 0x0400:
            break
        at += length
    if not children:
        raise ValueError(f"{path}: no structure found")
    return children


def gds_cells(path, macros, kit):
    children = gds_structures(path)
    referenced = {name for refs in children.values() for name in refs}
    tops = sorted(set(children) - referenced)
    used, geometry, seen = Counter(), set(), set()
    stack = list(tops)
    while stack:
        parent = stack.pop()
        for child, count in children.get(parent, {}).items():
            if child in macros or child in kit or child not in children:
                used[child] += count
            elif children[child]:
                if child not in seen:
                    seen.add(child)
                    stack.append(child)
            else:
                geometry.add(child)
    return tops, used, geometry


def main():
    parser = argparse.ArgumentParser(description="Fails on any cell outside the approved list.")
    parser.add_argument("--approved", required=True, help="approved cell list, a name a line")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF files whose CLASS BLOCK macros are allowed")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="the kit's standard cell LEF files")
    parser.add_argument("--netlist", nargs="*", default=[], help="Verilog netlists")
    parser.add_argument("--gds", nargs="*", default=[], help="GDS files")
    args = parser.parse_args()
    if not args.netlist and not args.gds:
        parser.error("give at least one netlist or GDS")

    approved = set(Path(args.approved).read_text().split())
    if not approved:
        raise SystemExit(f"{args.approved} is empty")
    kit = lef_macros(args.cell_lef)
    if not kit:
        raise SystemExit("the standard cell LEF files hold no macro")
    macros = lef_macros(args.macro_lef, "BLOCK")
    if args.macro_lef and not macros:
        raise SystemExit("the macro LEF files hold no CLASS BLOCK macro")

    failed = False
    for kind, paths in (("netlist", args.netlist), ("gds", args.gds)):
        for path in paths:
            if kind == "netlist":
                used, notes = netlist_cells(path), ""
            else:
                tops, used, geometry = gds_cells(path, macros, kit)
                notes = f", top {' '.join(tops)}, {len(geometry)} geometry-only structures"
            bad = sorted(name for name in used if name not in approved and name not in macros)
            in_macros = sum(count for name, count in used.items() if name in macros)
            total = sum(used.values())
            print(f"{kind} {path}: {total} instances of {len(used)} cells, {in_macros} macros{notes}")
            if not total:
                print(f"FAIL {path}: no cell instance found")
                failed = True
            for name in bad:
                print(f"FAIL {path}: {name} ({used[name]} instances) is not approved")
                failed = True
    print("cell check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
