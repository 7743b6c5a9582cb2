#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
ORIENTATIONS = {"N": "R0", "FS": "MX"}
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")
EDGE_GROUPS = [
    ("samples", r"^rf_", "west"),
    ("ble and antenna", r"^(ble_|ant_)", "north"),
    ("wi-fi", r"^wifi_", "east"),
    ("register port", r"^(axi_|irq$)", "south"),
    ("scan and test", r"^(scan_|test_mode$)", "south"),
    ("clocks and resets", r"^(clk|aclk|rst_n|aresetn)$", "south"),
]


class Failures(list):
    def check(self, good, message):
        if not good:
            self.append(message)
        return good


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2], re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match[2], re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match[2], re.M | re.S):
                way = re.search(r"DIRECTION\s+(\w+)", pin[2])
                pins[pin[1]] = way[1] if way else ""
            if size:
                macros[match[1]] = {"size": (float(size[1]), float(size[2])), "class": kind[1] if kind else "",
                                    "pins": pins}
    return macros


def make_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special": defaultdict(set),
              "wire_layers": set()}
    section, current, statement = None, None, ""
    with open(path, errors="replace") as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped):
                    design["dbu"] = float(match[1])
                elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped):
                    design["die"] = tuple(int(value) / design["dbu"] for value in match.groups())
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11])))
                elif match := re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+", stripped):
                    section = match[1]
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                unplaced = re.match(r"- (\S+) (\S+)", text)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
                if match:
                    design["components"][match[1]] = {
                        "master": match[2], "x": int(match[4]), "y": int(match[5]), "orient": match[6],
                        "halo": tuple(int(value) for value in halo.groups()) if halo else None}
                elif unplaced:
                    design["components"][unplaced[1]] = {"master": unplaced[2], "x": None}
            elif section == "PINS":
                name = re.match(r"- (\S+)", text)[1]
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                layers = re.findall(r"\+ LAYER (\S+)", text)
                special = "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text)
                design["pins"][name] = {"place": tuple(map(int, place.groups())) if place else None,
                                        "layers": layers, "supply": bool(special)}
            elif section == "BLOCKAGES":
                for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    soft = "SOFT" in text
                    if "PLACEMENT" in text:
                        design["blockages"].append((tuple(map(int, box.groups())), soft))
            elif section == "NETS":
                name = re.match(r"- (\S+)", text)[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                    design["wire_layers"].add(layer)
            elif section == "SPECIALNETS":
                name = re.match(r"- (\S+)", text)[1]
                # DRCFILL shapes are the via stacks' patches for minimum area, not grid wires
                for segment in re.split(r"\s(?:\+ ROUTED|NEW)\s", text)[1:]:
                    if len(re.findall(r"\(", segment)) >= 2 and "SHAPE DRCFILL" not in segment:
                        design["special"][name].add(segment.split()[0])
    return design


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--outline", required=True, help="settings that hold the frozen DIE_AREA and CORE_AREA")
    parser.add_argument("--utilization", type=float, required=True, help="cells and macros at placement, share of the core")
    parser.add_argument("--tolerance", type=float, default=0.03, help="allowed utilization error, absolute")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--scan-chains", type=int, required=True)
    args = parser.parse_args()

    failed = Failures()
    masters = lef_macros(args.lef)
    design = read_def(args.def_file)
    settings = make_values(args.config)
    dbu = design["dbu"]
    if not design["components"] or not design["rows"]:
        raise SystemExit(f"{args.def_file} has no components or no rows")
    unknown = sorted({item["master"] for item in design["components"].values()} - set(masters))
    if unknown:
        raise SystemExit(f"masters without LEF: {' '.join(unknown[:10])}")

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    failed.check((x0, y0) == (0, 0), f"die starts at ({x0}, {y0}), not at the origin")
    failed.check(abs(width / height - args.aspect) <= 0.01 * args.aspect,
                 f"die {width:.2f} x {height:.2f} um is {width / height:.3f} to 1, not {args.aspect}")
    outline = make_values(args.outline)
    if "DIE_AREA" not in outline or "CORE_AREA" not in outline:
        raise SystemExit(f"{args.outline} sets no DIE_AREA or no CORE_AREA")
    die = [float(value) for value in outline["DIE_AREA"].split()]
    failed.check(all(abs(a - b) < 0.005 for a, b in zip(die, design["die"])),
                 f"die {design['die']} differs from the frozen outline {die}")
    core = (min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[0] + row[2] * row[4] for row in design["rows"]) / dbu,
            max(row[1] for row in design["rows"]) / dbu + masters_row_height(masters))
    frozen_core = [float(value) for value in outline["CORE_AREA"].split()]
    failed.check(all(abs(a - b) < 0.005 for a, b in zip(frozen_core, core)),
                 f"rows span {core}, not the frozen core {frozen_core}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization
    placed = [item for item in design["components"].values() if item["x"] is not None]
    failed.check(len(placed) == len(design["components"]),
                 f"{len(design['components']) - len(placed)} components are not placed")
    macros = {name: item for name, item in design["components"].items() if masters[item["master"]]["class"] == "BLOCK"}
    cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                    for name, item in design["components"].items()
                    if name not in macros and not NOT_COUNTED.match(item["master"]))
    macro_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1] for item in macros.values())
    utilization = (cell_area + macro_area) / core_area
    failed.check(abs(utilization - args.utilization) <= args.tolerance,
                 f"utilization {utilization:.1%} is off the target {args.utilization:.1%} by more than {args.tolerance:.0%}")

    # macros: orientation, pairs facing a channel, corners, keep-outs
    boxes = {}
    for name, item in macros.items():
        w, h = masters[item["master"]]["size"]
        boxes[name] = (item["x"] / dbu, item["y"] / dbu, item["x"] / dbu + w, item["y"] / dbu + h)
        failed.check(item["orient"] in ORIENTATIONS, f"macro {name} has orientation {item['orient']}, not R0 or MX")
        halo = item.get("halo")
        if failed.check(halo is not None, f"macro {name} has no halo"):
            failed.check(min(halo) / dbu >= 2.0, f"macro {name} has a halo under 2 um: {halo}")
        expanded = expand(boxes[name], halo, dbu)
        failed.check(any(not soft and covers(tuple(v / dbu for v in box), expanded)
                         for box, soft in design["blockages"]), f"macro {name} has no placement blockage over its halo")
    for name, box in boxes.items():
        if macros[name]["orient"] != "FS":
            continue
        above = [other for other, upper in boxes.items() if macros[other]["orient"] == "N"
                 and 30 <= upper[1] - box[3] <= 90 and min(upper[2], box[2]) - max(upper[0], box[0]) > 100]
        failed.check(len(above) == 1, f"MX macro {name} has {len(above)} R0 macros facing it across a channel")
    failed.check(len(boxes) == 12, f"{len(boxes)} macros, 12 expected")
    for group, corner in (("u_ring", "north-east"), ("u_wifi_det", "south-east")):
        members = [box for name, box in boxes.items() if group in name]
        if not failed.check(members, f"no macro of {group}"):
            continue
        right = max(box[2] for box in members)
        vertical = max(box[3] for box in members) if corner == "north-east" else min(box[1] for box in members)
        edge = core[3] if corner == "north-east" else core[1]
        failed.check(core[2] - right <= 30 and abs(edge - vertical) <= 30,
                     f"the {group} macros are not in the {corner} corner of the core")

    # no cell inside a keep-out
    keep_outs = [expand(boxes[name], macros[name].get("halo"), dbu) for name in boxes]
    intruders = []
    for name, item in design["components"].items():
        if name in macros or item["x"] is None:
            continue
        w, h = masters[item["master"]]["size"]
        cell = (item["x"] / dbu, item["y"] / dbu, item["x"] / dbu + w, item["y"] / dbu + h)
        if any(cell[0] < box[2] - 1e-3 and cell[2] > box[0] + 1e-3 and cell[1] < box[3] - 1e-3 and cell[3] > box[1] + 1e-3
               for box in keep_outs):
            intruders.append(name)
    failed.check(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {' '.join(intruders[:5])}")

    # pins by edge
    ring = bounds([box for name, box in boxes.items() if "u_ring" in name])
    wifi = bounds([box for name, box in boxes.items() if "u_wifi_det" in name])
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        if not failed.check(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        px, py = pin["place"][0] / dbu, pin["place"][1] / dbu
        edge = min((abs(px - x0), "west"), (abs(x1 - px), "east"), (abs(py - y0), "south"), (abs(y1 - py), "north"))[1]
        group = next((entry for entry in EDGE_GROUPS if re.match(entry[1], name)), None)
        if not failed.check(group is not None, f"pin {name} belongs to no group"):
            continue
        failed.check(edge == group[2], f"pin {name} ({group[0]}) is on the {edge} edge, not the {group[2]}")
        if group[0] == "samples":
            failed.check(abs(py - height / 2) <= height / 6, f"pin {name} is not in the middle of the west edge")
        elif group[0] == "ble and antenna":
            failed.check(px < ring[0], f"pin {name} is not west of the ring")
        elif group[0] == "wi-fi":
            failed.check(wifi[3] < py < ring[1], f"pin {name} is not between the ring and the wi-fi lines")
        elif group[0] == "clocks and resets":
            failed.check(abs(px - width / 2) <= width / 10, f"pin {name} is not at the middle of the south edge")
        else:
            failed.check(px < wifi[0], f"pin {name} is not west of the wi-fi lines")

    # layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    failed.check(high == "Metal5", f"MAX_ROUTING_LAYER is {high}, not Metal5")
    failed.check(low in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER is {low}, not one of Metal1 to Metal5")
    stray = design["wire_layers"] - set(SIGNAL_LAYERS)
    failed.check(not stray, f"signal wires on {' '.join(sorted(stray))}")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        failed.check(layers and layers <= GRID_LAYERS and {"Metal5", "TopMetal1"} <= layers,
                     f"{net} grid wires on {' '.join(sorted(layers)) or 'nothing'}, not Metal1 rails, Metal5 and TopMetal1")
        supply_pins = [pin for name, pin in design["pins"].items() if pin["supply"] and re.match(rf"^{net}(\.|$)", name)]
        pin_layers = {layer for pin in supply_pins for layer in pin["layers"]}
        failed.check(supply_pins and pin_layers == {"TopMetal1"},
                     f"{net} pins on {' '.join(sorted(pin_layers)) or 'nothing'}, not TopMetal1")

    # scan chains
    chains, lengths = scan_chains(design, masters)
    failed.check(len(chains) == args.scan_chains, f"{len(chains)} complete scan chains, {args.scan_chains} expected")
    flops = {name for name, item in design["components"].items() if is_flop(masters[item["master"]])}
    scan_flops = {name for name, item in design["components"].items() if "SCD" in masters[item["master"]]["pins"]}
    failed.check(flops == scan_flops, f"{len(flops - scan_flops)} flops are not scan flops")
    stitched = [name for chain in chains for name in chain]
    failed.check(len(stitched) == len(set(stitched)) and set(stitched) == scan_flops,
                 f"{len(scan_flops - set(stitched))} scan flops are in no chain, "
                 f"{len(stitched) - len(set(stitched))} in two")

    # scan enable on a buffer tree
    enables, fanout = enable_tree(design, masters, "scan_en")
    enable_pins = sum(1 for item in design["components"].values() if "SCE" in masters[item["master"]]["pins"])
    failed.check(enables == enable_pins, f"scan_en reaches {enables} of {enable_pins} SCE pins through buffers")
    failed.check(fanout <= 8, f"a net of the scan_en tree drives {fanout} pins, more than 8")

    # cell density of the rows, over the core and west of the macros' keep-outs
    row_height = masters_row_height(masters)
    west_edge = min(box[0] for box in keep_outs) if keep_outs else core[2]
    row_area = west_row_area = 0.0
    for row in design["rows"]:
        x0, x1 = row[0] / dbu, (row[0] + row[2] * row[4]) / dbu
        row_area += (x1 - x0) * row_height
        west_row_area += max(0.0, min(x1, west_edge) - x0) * row_height
    west_cells = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                     for name, item in design["components"].items()
                     if name not in macros and not NOT_COUNTED.match(item["master"]) and item["x"] is not None
                     and item["x"] / dbu < west_edge)
    failed.check(row_area > 0 and west_row_area > 0, "no rows, or none west of the macros")

    print(f"die {width:.2f} x {height:.2f} um, core {core_area / 1e6:.3f} mm2, cells {cell_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2, utilization {utilization:.1%}")
    print(f"rows {row_area / 1e6:.3f} mm2, {cell_area / max(row_area, 1.0):.1%} filled; west of x = {west_edge:.2f} um "
          f"{west_row_area / 1e6:.3f} mm2, {west_cells / max(west_row_area, 1.0):.1%} filled")
    print(f"{len(boxes)} macros, {len(signal_pins)} signal pins, {len(chains)} scan chains of "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for message in failed:
        print(f"FAIL {message}")
    print("floorplan check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


def masters_row_height(masters):
    heights = {item["size"][1] for item in masters.values() if item["class"] == "CORE"}
    return min(heights)


def is_flop(master):
    return "CLK" in master["pins"] and "D" in master["pins"] and "GCLK" not in master["pins"]


def expand(box, halo, dbu):
    left, bottom, right, top = (value / dbu for value in halo) if halo else (0, 0, 0, 0)
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 \
        and outer[3] >= inner[3] - 1e-3


def bounds(boxes):
    if not boxes:
        return (0, 0, 0, 0)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def net_index(design):
    net_of, loads = {}, defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    return net_of, loads


def repeater_outputs(design, masters):
    outputs = {}
    for name, item in design["components"].items():
        if re.match(r"^sg13g2_(buf|inv)_\d+$", item["master"]):
            outputs[name] = next(pin for pin, way in masters[item["master"]]["pins"].items() if way == "OUTPUT")
    return outputs


def enable_tree(design, masters, port):
    net_of, loads = net_index(design)
    outputs = repeater_outputs(design, masters)
    reached, fanout, queue, seen = 0, 0, [net_of.get(("PIN", port))], set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        sinks = [(inst, pin) for inst, pin in loads[net] if inst != "PIN" and pin != outputs.get(inst)]
        fanout = max(fanout, len(sinks))
        for inst, pin in sinks:
            if pin == "SCE":
                reached += 1
            elif inst in outputs and (inst, outputs[inst]) in net_of:
                queue.append(net_of[(inst, outputs[inst])])
    return reached, fanout


def scan_chains(design, masters):
    # follows scan_in through SCD and Q pins, and through buffers and inverters, to a scan_out pin
    net_of, loads = net_index(design)
    output_of = repeater_outputs(design, masters)
    repeaters = set(output_of)

    def next_stop(net):
        stops, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out["):
                    stops.append(("PIN", pin))
                elif pin == "SCD":
                    stops.append((inst, pin))
                elif inst in repeaters and pin != output_of[inst] and (inst, output_of[inst]) in net_of:
                    queue.append(net_of[(inst, output_of[inst])])
        return stops

    chains, lengths = [], []
    for pin in sorted(p for p in design["pins"] if p.startswith("scan_in[")):
        net = net_of.get(("PIN", pin))
        chain = []
        while net is not None and len(chain) <= len(design["components"]):
            stops = next_stop(net)
            if len(stops) != 1:
                break
            inst, stop = stops[0]
            if inst == "PIN":
                chains.append(chain)
                lengths.append(len(chain))
                break
            chain.append(inst)
            net = net_of.get((inst, "Q"))
    return chains, lengths


if __name__ == "__main__":
    sys.exit(main())
