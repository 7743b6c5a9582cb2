#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"Pins of the layout of .*?, (\d+) signal pins\.")
PLACE = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}")
LEFT_OUT = set()
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
ORIENTS = {
    "N": lambda x, y, width, height: (x, y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W": lambda x, y, width, height: (height - y, x),
    "E": lambda x, y, width, height: (y, width - x),
    "FW": lambda x, y, width, height: (y, x),
    "FE": lambda x, y, width, height: (height - y, width - x),
}


def table_lines(path):
    if not Path(path).is_file():
        sys.exit(f"pin check: {path} not found")
    text = Path(path).read_text()
    if not SOURCE.search(text):
        sys.exit(f"pin check: {path} has no line naming its layout and pin count")
    return SOURCE.sub(r"Pins of the layout, \1 signal pins.", text).splitlines()


# signal pin shapes of the cells, in the cell's own frame
def cell_pins(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"pin check: {path} not found")
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2], re.M)
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", match[2], re.M)
            if not size:
                continue
            shift = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match[2], re.M | re.S):
                way = re.search(r"DIRECTION\s+(\w+)", pin[2])
                rects = [tuple(float(value) + shift[index % 2] for index, value in enumerate(rect.groups()))
                         for rect in re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin[2])]
                pins[pin[1]] = (way[1] if way else "", rects)
            cells[match[1]] = ((float(size[1]), float(size[2])), pins)
    return cells


# a cell pin's rectangles on the die, for a cell placed at (x, y) in the given orientation
def placed_rects(rects, size, x, y, orient):
    turn = ORIENTS[orient]
    placed = []
    for x0, y0, x1, y1 in rects:
        (ax, ay), (bx, by) = turn(x0, y0, *size), turn(x1, y1, *size)
        placed.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return placed


def reach_of(rects, px, py):
    return min(max(x0 - px, 0, px - x1) + max(y0 - py, 0, py - y1) for x0, y0, x1, y1 in rects)


def bounds(places):
    xs = [place[1] for place in places]
    ys = [place[2] for place in places]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(x, y, box):
    x0, y0, x1, y1 = box
    gaps = {"west": x - x0, "south": y - y0, "east": x1 - x, "north": y1 - y}
    return min(gaps, key=gaps.get)


# each data port's net: exactly one buffer besides the pin, within reach of the pin
def port_buffers(def_path, cells, reach, failures):
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and pins and nets):
        sys.exit(f"pin check: {def_path} has no units, components, pins or nets")
    dbu = float(units[1])
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components[1]):
        places[match[1].replace("\\", "")] = (match[2], int(match[3]) / dbu, int(match[4]) / dbu, match[5])
    ports = {}
    for statement in pins[1].split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        way = re.search(r"\+ DIRECTION (\w+)", statement)
        if name and placed and "USE POWER" not in statement and "USE GROUND" not in statement:
            ports[name[1].replace("\\", "")] = (int(placed[1]) / dbu, int(placed[2]) / dbu, way[1] if way else "")
    checked = 0
    worst = (0.0, None, None)
    for statement in nets[1].split(";\n"):
        terminals = [(owner.replace("\\", ""), pin.replace("\\", ""))
                     for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        port = [pin for owner, pin in terminals if owner == "PIN"]
        if len(port) != 1 or port[0] in LEFT_OUT:
            continue
        others = [(owner, pin) for owner, pin in terminals if owner != "PIN"]
        checked += 1
        if len(others) != 1 or others[0][0] not in places or not BUFFERS.match(places[others[0][0]][0]):
            failures.append(f"port {port[0]} reaches {len(others)} pins, not exactly one buffer: "
                            f"{' '.join(owner for owner, _ in others[:3])}")
            continue

        # the buffer's pin on the port net, placed as the buffer is
        buffer, terminal = others[0]
        master, x, y, orient = places[buffer]
        px, py, port_way = ports[port[0]]
        if master not in cells or terminal not in cells[master][1] or not cells[master][1][terminal][1]:
            failures.append(f"no shape of pin {terminal} of {master} in the cell views, for port {port[0]}")
            continue
        size, pins = cells[master]
        way, rects = pins[terminal]
        if way != port_way or orient not in ORIENTS:
            failures.append(f"port {port[0]} ({port_way.lower()}) joins pin {terminal} ({way.lower()}) "
                            f"of {buffer} placed {orient}")
            continue
        distance = reach_of(placed_rects(rects, size, x, y, orient), px, py)
        if distance > worst[0]:
            worst = (distance, port[0], f"{buffer}/{terminal}")
        if distance > reach:
            failures.append(f"pin {buffer}/{terminal} of the buffer of port {port[0]} stands {distance:.1f} um "
                            f"from the port pin, beyond {reach:g}")
    if checked + len(LEFT_OUT) != len(ports):
        failures.append(f"{checked} data ports with a net, {len(ports) - len(LEFT_OUT)} expected")
    print(f"pin check: {checked} ports, each buffer pin within {worst[0]:.1f} um of the port pin "
          f"({worst[1]}, {worst[2]})")


def main():
    parser = argparse.ArgumentParser(description="Holds a layout's pins to the pin table and to the edges and order of a reference placement.")
    parser.add_argument("--table", required=True, help="pin table of the integration notes")
    parser.add_argument("--layout-table", required=True, help="pin table made from the layout")
    parser.add_argument("--csv", required=True, help="every pin of the layout with its centre")
    parser.add_argument("--placement", required=True, help="reference pin placement, which gives each pin's layer, edge and order")
    parser.add_argument("--def", dest="def_file", help="layout whose port buffers are checked")
    parser.add_argument("--lef", nargs="+", default=[], help="cell views that give the buffers' pin shapes")
    parser.add_argument("--buffer-reach", type=float, default=30.0,
                        help="largest distance from a port pin to the pin of its buffer on the port net")
    args = parser.parse_args()
    failures = []
    if args.def_file:
        if not args.lef:
            sys.exit("pin check: the port buffers of a layout need the cell views (--lef)")
        port_buffers(args.def_file, cell_pins(args.lef), args.buffer_reach, failures)

    # tables, apart from the layout's name
    expected, found = table_lines(args.table), table_lines(args.layout_table)
    for number, (want, have) in enumerate(zip(expected, found), 1):
        if want != have:
            failures.append(f"pin table line {number}: '{have.strip()}' where the notes have '{want.strip()}'")
    if len(expected) != len(found):
        failures.append(f"pin table of {len(found)} lines, the notes have {len(expected)}")

    # every pin on its edge and layer of the reference placement, in the same order along the edge
    reference = {}
    for line in Path(args.placement).read_text().splitlines():
        match = PLACE.match(line)
        if match:
            reference[match[1].replace("\\", "")] = (match[2], float(match[3]), float(match[4]))
        elif line.strip() and not line.startswith("#"):
            sys.exit(f"pin check: cannot read '{line}' in {args.placement}")
    if not reference:
        sys.exit(f"pin check: no pin in {args.placement}")
    pins = {}
    for line in Path(args.csv).read_text().splitlines()[1:]:
        name, _, _, layer, x, y = line.split(",")
        pins[name.replace("\\", "")] = (layer, float(x), float(y))
    if not pins:
        sys.exit(f"pin check: no pin in {args.csv}")
    layout_box = bounds(pins.values())
    reference_box = bounds(reference.values())
    orders = {"layout": {}, "reference": {}}
    for name in sorted(set(reference) | set(pins)):
        if name not in pins or name not in reference:
            failures.append(f"pin {name} is {'missing from the layout' if name not in pins else 'not in the reference'}")
            continue
        layer, x, y = pins[name]
        want_layer, want_x, want_y = reference[name]
        edge, want_edge = edge_of(x, y, layout_box), edge_of(want_x, want_y, reference_box)
        if layer != want_layer or edge != want_edge:
            failures.append(f"pin {name} on {layer} at the {edge} edge, the reference has it on {want_layer} "
                            f"at the {want_edge} edge")
            continue
        along = 0 if edge in ("south", "north") else 1
        orders["layout"].setdefault(edge, []).append(((x, y)[along], name))
        orders["reference"].setdefault(edge, []).append(((want_x, want_y)[along], name))
    for edge in sorted(orders["reference"]):
        have = [name for _, name in sorted(orders["layout"].get(edge, []))]
        want = [name for _, name in sorted(orders["reference"][edge])]
        if have != want:
            first = next(index for index, (a, b) in enumerate(zip(have, want)) if a != b)
            failures.append(f"{edge} edge: pin {first + 1} along the edge is {have[first]}, the reference has {want[first]}")

    print(f"pin check: {len(pins)} pins against {len(reference)} of the reference placement, table of {len(found)} lines")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("pin check: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
