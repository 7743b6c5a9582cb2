#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# The hold buffers are counted by the rule of checks/hold_buffers.py: every cell that is
# neither a block nor a fill or decap cell and whose leaf name starts with its prefix.
HOLD_PREFIX = "hold"
HOLD_SKIPPED_MASTERS = ("sg13g2_fill", "sg13g2_decap")

# kinds and their rows, in the order of the table
CELL_KINDS = [
    ("flops", ["scan flops", "other flops"]),
    ("latches and clock gates", ["clock gates", "clock gate copies at memory branch heads", "latches"]),
    ("logic", ["synthesized logic"]),
    ("clock tree", ["tree buffers and inverters", "memory branch trees", "memory branch heads and delays",
                    "clock root buffers at the pins", "aclk delay buffers"]),
    ("repair buffers", ["rebuffer", "fanout", "load_slew", "max_cap", "remap (logic rebuilt by repair)"]),
    ("hold buffers", ["hold"]),
    ("port buffers", ["port buffering of the flow (input, output)", "inserted at the pins (port_buffer_)",
                      "reset ports (rst_n_input, aresetn_input)"]),
    ("spares", ["grid clusters", "channel clusters"]),
    ("ties", ["tie cells"]),
]
PHYSICAL_KINDS = ["macros", "fill", "decap", "tap", "other physical-only"]

# instance names given by the layout scripts and the flow's own steps
SPARE_RULES = [
    (r"spare_x\d+y\d+_\d+", "spares", "grid clusters"),
    (r"spare_c\d+_\d+", "spares", "channel clusters"),
]
NAMED_RULES = [
    (r"clkbuf_.*_memory_clock_branch\d*", "clock tree", "memory branch trees"),
    (r"clkbuf_.+", "clock tree", "tree buffers and inverters"),
    (r"memory_clock_(head|delay)\d*", "clock tree", "memory branch heads and delays"),
    (r"a?clk_root\d*", "clock tree", "clock root buffers at the pins"),
    (r"aclk_delay\d*", "clock tree", "aclk delay buffers"),
    (r"(input|output)\d+", "port buffers", "port buffering of the flow (input, output)"),
    (r"port_buffer_\d+", "port buffers", "inserted at the pins (port_buffer_)"),
    (r"(rst_n|aresetn)_input\d*", "port buffers", "reset ports (rst_n_input, aresetn_input)"),
    (r"rebuffer\d+", "repair buffers", "rebuffer"),
    (r"fanout\d+", "repair buffers", "fanout"),
    (r"load_slew\d+", "repair buffers", "load_slew"),
    (r"max_cap\d+", "repair buffers", "max_cap"),
    (r"remap\d+", "repair buffers", "remap (logic rebuilt by repair)"),
]
SPARE_RULES = [(re.compile(pattern + "$"), kind, row) for pattern, kind, row in SPARE_RULES]
NAMED_RULES = [(re.compile(pattern + "$"), kind, row) for pattern, kind, row in NAMED_RULES]


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "area": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] in ("DIRECTION", "USE"):
                    masters[macro]["pins"][pin][words[0].lower()] = words[1].rstrip(";")
                elif not pin and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif not pin and words[0] == "SIZE":
                    masters[macro]["area"] = float(words[1]) * float(words[3])
    return masters


def components(path):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and (found := pattern.match(line)):
                yield found[1], found[2]


def synthesized_names(path):
    names = set()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    with open(path, errors="replace") as stream:
        for line in stream:
            found = statement.match(line)
            if found and found[1] != "module":
                names.add(found[2].lstrip("\\"))
    return names


# the role that a master plays by its pins
def master_role(master):
    pins = {name: pin for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
    if outputs and not inputs:
        return "tie"
    if "CLK" in pins and "GATE" in pins:
        return "clock gate"
    if "CLK" in pins:
        return "scan flop" if "SCD" in pins or "SCE" in pins else "flop"
    if "GATE" in pins or "GATE_N" in pins:
        return "latch"
    return "logic"


def physical_kind(master_name, master):
    kind = master["class"].split()
    if kind[:1] == ["BLOCK"]:
        return "macros"
    if master_name.startswith(HOLD_SKIPPED_MASTERS) or kind[:2] == ["CORE", "SPACER"]:
        return "decap" if "decap" in master_name else "fill"
    if kind[:2] == ["CORE", "WELLTAP"] or "tap" in master_name.split("_"):
        return "tap"
    if kind[:1] == ["ENDCAP"] or kind[:2] in (["CORE", "ANTENNACELL"], ["CORE", "FEEDTHRU"]):
        return "other physical-only"
    return None


def is_hold_buffer(name, master_name, master):
    if master["class"].startswith("BLOCK") or master_name.startswith(HOLD_SKIPPED_MASTERS):
        return False
    return name.split("/")[-1].startswith(HOLD_PREFIX)


def classify(name, master, synthesized):
    plain = re.sub(r"\\(.)", r"\1", name.split("/")[-1])
    for pattern, kind, row in SPARE_RULES:
        if pattern.match(plain):
            return kind, row
    role = master_role(master)

    # The floorplan's tie repair gives each load its own tie, named after the load.
    if role == "tie":
        return "ties", "tie cells"
    for pattern, kind, row in NAMED_RULES:
        if pattern.match(plain):
            return kind, row

    full = re.sub(r"\\(.)", r"\1", name)
    if role == "clock gate" and full.endswith("_memories") and full[:-len("_memories")] in synthesized:
        return "latches and clock gates", "clock gate copies at memory branch heads"
    if full not in synthesized:
        return "unclassified", None
    if role == "scan flop":
        return "flops", "scan flops"
    if role == "flop":
        return "flops", "other flops"
    if role == "clock gate":
        return "latches and clock gates", "clock gates"
    if role == "latch":
        return "latches and clock gates", "latches"
    return "logic", "synthesized logic"


# unknown names folded to their pattern, digits and indices as N
def name_pattern(name):
    return re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    synthesized = synthesized_names(args.netlist)
    if not synthesized:
        sys.exit(f"cell area: no instances in {args.netlist}")

    counts = Counter()
    areas = defaultdict(float)
    physical_counts = Counter()
    physical_areas = defaultdict(float)
    unknown = defaultdict(list)
    missing = defaultdict(list)
    for name, master_name in components(args.def_file):
        master = masters.get(master_name)
        if master is None or master["area"] is None:
            missing[master_name].append(name)
            continue
        physical = physical_kind(master_name, master)
        if is_hold_buffer(name, master_name, master):
            kind, row = "hold buffers", "hold"
        elif physical:
            physical_counts[physical] += 1
            physical_areas[physical] += master["area"]
            continue
        else:
            kind, row = classify(name, master, synthesized)
        if kind == "unclassified":
            unknown[name_pattern(name)].append((name, master_name))
        counts[kind, row] += 1
        areas[kind, row] += master["area"]
    if missing:
        for master_name, names in sorted(missing.items()):
            print(f"cell area: no LEF size for {master_name} ({len(names)} cells, such as {names[0]})", file=sys.stderr)
        sys.exit(1)

    total = sum(areas.values())
    if not total:
        sys.exit(f"cell area: no placed cells in {args.def_file}")

    lines = [f"cell area of {args.def_file}", ""]
    header = f"{'kind':<50} {'cells':>8} {'area (um2)':>13} {'share':>8}"
    lines += [header, "-" * len(header)]

    def line(label, count, area, share=True):
        percent = f"{100.0 * area / total:7.2f}%" if share else ""
        lines.append(f"{label:<50} {count:>8,} {area:>13,.0f} {percent:>8}")

    for kind, rows in CELL_KINDS + [("unclassified", [None])]:
        count = sum(counts[kind, row] for row in rows)
        area = sum(areas[kind, row] for row in rows)
        if kind == "unclassified" and not count:
            continue
        line(kind, count, area)
        if len(rows) > 1:
            for row in rows:
                line(f"  {row}", counts[kind, row], areas[kind, row])
    lines.append("-" * len(header))
    line("cells", sum(counts.values()), total)
    lines.append("")
    for kind in PHYSICAL_KINDS:
        line(kind, physical_counts[kind], physical_areas[kind], share=False)

    hold = areas["hold buffers", "hold"]
    lines += ["", f"hold buffers: {counts['hold buffers', 'hold']} cells, {hold:.0f} um2 of {total:.0f} um2 of cells, "
              f"{100.0 * hold / total:.2f}%"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)

    if unknown:
        print(f"cell area: {sum(len(names) for names in unknown.values())} cells match no rule and are not "
              f"in the synthesized netlist", file=sys.stderr)
        for pattern, names in sorted(unknown.items(), key=lambda item: -len(item[1])):
            name, master_name = names[0]
            print(f"  unclassified: {pattern} ({len(names)} cells, such as {name}, {master_name})", file=sys.stderr)
        sys.exit(1)


main()
