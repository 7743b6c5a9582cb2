import argparse
import re
import sys


def macro_sizes(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def components(def_file):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            found = pattern.match(line)
            if found:
                yield found.group(1), found.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    sizes, classes = macro_sizes(args.lef)
    cells = 0.0
    hold = 0.0
    count = 0
    seen = 0
    for name, master in components(args.def_file):
        seen += 1
        if master not in sizes:
            sys.exit(f"hold buffers: no LEF size for {master} ({name})")
        if classes.get(master) == "BLOCK" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells += sizes[master]
        if name.split("/")[-1].startswith(args.prefix):
            hold += sizes[master]
            count += 1
    if not seen or not cells:
        sys.exit(f"hold buffers: no placed cells in {args.def_file}")

    share = 100.0 * hold / cells
    print(f"hold buffers: {count} cells, {hold:.0f} um2 of {cells:.0f} um2 of cells, {share:.2f}% (limit {args.limit_pct}%)")
    if share >= args.limit_pct:
        sys.exit(1)


main()
