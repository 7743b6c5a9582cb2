#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from floorplan_check import lef_macros

SPARE_NAME = re.compile(r"^spare_(x\d+y\d+|c\d+)_(\d+)$")
PLACED = {"PLACED", "FIXED", "FIRM"}
TURNED = {"E", "W", "FE", "FW"}
SAMPLE_STEP = 5.0
BLOCK_GAP = 130.0
EDGE_REACH = 30.0


class ManualError(Exception):
    pass


def lef_sites(paths):
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*SITE\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2], re.M)
            if size:
                sites[match[1]] = (float(size[1]), float(size[2]))
    return sites


def read_layout(path):
    # rows and components only, so that a routed DEF reads quickly
    dbu, rows, components = None, [], {}
    section, statement = None, ""
    with open(path, errors="replace") as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped):
                    dbu = float(match[1])
                elif stripped.startswith("ROW "):
                    rows.append(parse_row(stripped))
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            head = re.match(r"- (\S+) (\S+)", text)
            if not head:
                raise SystemExit(f"unreadable component in {path}: {text[:80]}")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            components[head[1]] = {"master": head[2], "status": place[1] if place else "UNPLACED",
                                   "x": int(place[2]) if place else None, "y": int(place[3]) if place else None,
                                   "orient": place[4] if place else None}
    if dbu is None:
        raise SystemExit(f"{path} has no UNITS DISTANCE MICRONS")
    for item in components.values():
        if item["x"] is not None:
            item["x"] /= dbu
            item["y"] /= dbu
    rows = [dict(row, x=row["x"] / dbu, y=row["y"] / dbu, step_x=row["step_x"] / dbu, step_y=row["step_y"] / dbu)
            for row in rows]
    return rows, components


def parse_row(text):
    match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?\s*;?", text)
    if not match:
        raise SystemExit(f"unreadable row: {text}")
    return {"name": match[1], "site": match[2], "x": int(match[3]), "y": int(match[4]),
            "count_x": int(match[6] or 1), "count_y": int(match[7] or 1),
            "step_x": int(match[8] or 0), "step_y": int(match[9] or 0)}


def footprint(item, size):
    width, height = size
    if item["orient"] in TURNED:
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def unescape(name):
    return re.sub(r"\\([\[\]])", r"\1", name[1:] if name.startswith("\\") else name)


# manual

def manual_section(path, title):
    lines = Path(path).read_text().splitlines()
    headings, levels = [], []
    for index in range(len(lines) - 1):
        text, under = lines[index].strip(), lines[index + 1].rstrip()
        if text and re.fullmatch(r"([=\-~^\"'`#*+.:_])\1+", under) and len(under) >= len(text) \
                and not re.fullmatch(r"([=\-~^\"'`#*+.:_])\1+", text):
            if under[0] not in levels:
                levels.append(under[0])
            headings.append((index, text, levels.index(under[0])))
    for number, (index, text, level) in enumerate(headings):
        if text.lower() != title.lower():
            continue
        end = next((start for start, _, other in headings[number + 1:] if other <= level), len(lines))
        return lines[index + 2:end]
    raise ManualError(f"{path} has no section titled '{title}'")


def list_tables(lines):
    tables = []
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*)\.\. list-table::", line)
        if not match:
            continue
        indent = len(match[1])
        rows, cell_indent = [], None
        for body in lines[index + 1:]:
            if body.strip() and len(body) - len(body.lstrip()) <= indent:
                break
            stripped = body.strip()
            if not stripped or stripped.startswith(":"):
                continue
            if row := re.match(r"^\s*\* - (.*)$", body):
                rows.append([row[1].strip()])
                cell_indent = body.index("-")
            elif rows and (cell := re.match(r"^(\s*)- (.*)$", body)) and len(cell[1]) == cell_indent:
                rows[-1].append(cell[2].strip())
            elif rows:
                rows[-1][-1] = f"{rows[-1][-1]} {stripped}".strip()
        if rows:
            tables.append(rows)
    return tables


def find_table(tables, first, second):
    found = [table for table in tables if len(table[0]) >= 2 and table[0][0].lower() == first
             and table[0][1].lower() == second]
    if len(found) != 1:
        raise ManualError(f"the Spare cells section has {len(found)} tables headed '{first}' and '{second}', "
                          f"not one")
    return found[0][1:]


def parse_count(text, what):
    if not re.fullmatch(r"\d{1,3}(,\d{3})+|\d+", text):
        raise ManualError(f"{what} '{text}' is not a whole number")
    return int(text.replace(",", ""))


def read_manual(path):
    tables = list_tables(manual_section(path, "Spare cells"))

    kinds = {}
    for row in find_table(tables, "cell", "in each grid cluster"):
        name = re.fullmatch(r"``(\S+)``", row[0])
        if not name or len(row) < 3:
            raise ManualError(f"unreadable row of the spare cell table: {' | '.join(row)}")
        if name[1] in kinds:
            raise ManualError(f"{name[1]} is listed twice in the spare cell table")
        kinds[name[1]] = (parse_count(row[1], f"grid count of {name[1]}"),
                          parse_count(row[2], f"channel count of {name[1]}"))
    if not kinds:
        raise ManualError("the spare cell table lists no cells")

    quantities = {row[0].lower(): row[1] if len(row) > 1 else "" for row in find_table(tables, "quantity", "value")}
    for needed in ("grid clusters", "channel clusters", "patch net reach"):
        if needed not in quantities:
            raise ManualError(f"the quantity table has no '{needed}' row")
    counts = {"grid": parse_count(quantities["grid clusters"], "grid clusters"),
              "channel": parse_count(quantities["channel clusters"], "channel clusters")}
    reach = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(?:um|µm)", quantities["patch net reach"].replace(",", ""))
    if not reach:
        raise ManualError(f"patch net reach '{quantities['patch net reach']}' is not a length in um")

    # rows that no spare reaches, each with its reason
    exempt = {}
    listed = [table for table in tables if len(table[0]) >= 2 and table[0][0].lower() == "row"
              and table[0][1].lower() == "reason"]
    if len(listed) > 1:
        raise ManualError("the Spare cells section has more than one table headed 'row' and 'reason'")
    for row in listed[0][1:] if listed else []:
        name = re.fullmatch(r"``(\S+)``", row[0])
        if not name or len(row) < 2 or not row[1].strip():
            raise ManualError(f"unreadable row of the table of rows without a spare: {' | '.join(row)}")
        exempt[name[1]] = row[1]
    return kinds, counts, float(reach[1]), exempt


# geometry

def sample_points(rows, sites, names=None):
    points = []
    for row in rows:
        width, height = sites[row["site"]]
        for j in range(row["count_y"]):
            left = row["x"]
            right = left + (row["count_x"] - 1) * row["step_x"] + width
            y = row["y"] + j * row["step_y"] + height / 2
            steps = max(1, math.ceil((right - left) / SAMPLE_STEP - 1e-9))
            points.extend((left + (right - left) * k / steps, y) for k in range(steps + 1))
            if names is not None:
                names.extend([row["name"]] * (steps + 1))
    return points


# Macros closer than the block gap form one memory block, whose box reaches to the core's
# edge where it stands within the edge reach of it. Its channels and passages are inside.
def memory_blocks(boxes, core):
    groups = [[box] for box in boxes]
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if any(max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3]) <= BLOCK_GAP
                       for a in groups[i] for b in groups[j]):
                    groups[i] += groups.pop(j)
                    merged = True
                    break
            if merged:
                break
    blocks = []
    for group in groups:
        x0, y0 = min(box[0] for box in group), min(box[1] for box in group)
        x1, y1 = max(box[2] for box in group), max(box[3] for box in group)
        blocks.append((core[0] if x0 - core[0] <= EDGE_REACH else x0, core[1] if y0 - core[1] <= EDGE_REACH else y0,
                       core[2] if core[2] - x1 <= EDGE_REACH else x1, core[3] if core[3] - y1 <= EDGE_REACH else y1))
    return blocks


def in_block(x, y, blocks):
    return any(block[0] <= x <= block[2] and block[1] <= y <= block[3] for block in blocks)


# distance to the farthest cell of the nearest cluster, and the clusters wholly in reach
def nearest(point, clusters, reach):
    distances = [abs(point[0] - x) + abs(point[1] - y) + spread for x, y, spread in clusters]
    return min(distances), sum(1 for distance in distances if reach is not None and distance <= reach)


# Distances in the core around the macros: a patch net can't cross a macro, so distances run
# on a grid of GRID_STEP with the macros' boxes closed, from every source at once.
GRID_STEP = 5.0


class RouteGrid:
    def __init__(self, core, macros):
        self.x0, self.y0 = core[0], core[1]
        self.columns = int(math.ceil((core[2] - core[0]) / GRID_STEP)) + 1
        self.rows = int(math.ceil((core[3] - core[1]) / GRID_STEP)) + 1
        self.open = numpy.ones((self.rows, self.columns), dtype=bool)
        xs = self.x0 + numpy.arange(self.columns) * GRID_STEP
        ys = self.y0 + numpy.arange(self.rows) * GRID_STEP
        for box in macros:
            inside_x = (xs > box[0]) & (xs < box[2])
            inside_y = (ys > box[1]) & (ys < box[3])
            self.open[numpy.ix_(inside_y, inside_x)] = False

    def node(self, point):
        column = min(self.columns - 1, max(0, int(round((point[0] - self.x0) / GRID_STEP))))
        row = min(self.rows - 1, max(0, int(round((point[1] - self.y0) / GRID_STEP))))
        return row, column

    def distances(self, sources):
        # breadth-first from all sources; unreachable nodes stay infinite
        steps = numpy.full((self.rows, self.columns), -1, dtype=numpy.int32)
        frontier = []
        for source in sources:
            row, column = self.node(source)
            if steps[row, column] < 0:
                steps[row, column] = 0
                frontier.append((row, column))
        open_nodes = self.open
        depth = 0
        while frontier:
            depth += 1
            following = []
            for row, column in frontier:
                for r, c in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                    if 0 <= r < self.rows and 0 <= c < self.columns and steps[r, c] < 0 and open_nodes[r, c]:
                        steps[r, c] = depth
                        following.append((r, c))
            frontier = following
        result = steps.astype(float) * GRID_STEP
        result[steps < 0] = numpy.inf
        return result

    def at(self, field, points):
        nodes = [self.node(point) for point in points]
        # a point and a source each move by up to half a step on snapping to the grid
        return numpy.array([field[row, column] for row, column in nodes]) + GRID_STEP


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a layout to the floorplan manual.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--manual", required=True, help="floorplan manual with the Spare cells section")
    parser.add_argument("--used", help="an ECO's record of the spare cells that it used")
    args = parser.parse_args()

    failures = []
    for path in [args.def_file, args.manual, *args.lef, *([args.used] if args.used else [])]:
        if not Path(path).is_file():
            failures.append(f"{path} not found")
    if failures:
        return report(failures)

    try:
        table, cluster_target, reach, exempt = read_manual(args.manual)
    except ManualError as error:
        failures.append(f"manual: {error}")
        table, cluster_target, reach, exempt = None, None, None, {}

    masters = lef_macros(args.lef)
    sites = lef_sites(args.lef)
    rows, components = read_layout(args.def_file)
    unknown = sorted({item["master"] for item in components.values()} - set(masters))
    if unknown:
        failures.append(f"masters without LEF: {' '.join(unknown[:10])}")
        return report(failures)
    missing_sites = sorted({row["site"] for row in rows} - set(sites))
    if not rows or missing_sites:
        failures.append(f"no rows, or rows on sites without LEF SIZE: {' '.join(missing_sites)}")
        return report(failures)
    row_names = {row["name"] for row in rows}
    for name in sorted(set(exempt) - row_names):
        failures.append(f"the manual lists row {name} without a spare, but the layout has no such row")

    # spares that an ECO used
    used = set()
    if args.used:
        for number, line in enumerate(Path(args.used).read_text().splitlines(), 1):
            fields = line.split()
            if fields[:1] == ["spare"] and len(fields) >= 3:
                used.add(fields[1])
            elif fields[:1] not in (["net"], ["register"], ["repeater"]):
                failures.append(f"{args.used} line {number} is not read: {line.strip()}")
        if not used:
            failures.append(f"{args.used} lists no used spare")
        absent = sorted(name for name in used if not any(unescape(c) == name for c in components))
        if absent:
            failures.append(f"used spares not in the layout: {' '.join(absent[:5])}")

    # spares by cluster
    clusters = defaultdict(list)
    unplaced = []
    for name, item in components.items():
        plain = unescape(name)
        if not plain.startswith("spare_"):
            continue
        match = SPARE_NAME.match(plain)
        if not match:
            failures.append(f"{plain} starts with spare_ but is not named spare_x<i>y<j>_<n> or spare_c<k>_<n>")
            continue
        clusters[match[1]].append((plain, item))
        if item["status"] not in PLACED:
            unplaced.append(plain)
    spares = [entry for members in clusters.values() for entry in members]
    if not spares:
        failures.append("no spare cells in the layout")
    if unplaced:
        failures.append(f"{len(unplaced)} spare cells are not placed or fixed, such as {' '.join(sorted(unplaced)[:5])}")

    area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1] for _, item in spares)
    totals = Counter(item["master"] for _, item in spares)

    # memory blocks
    boxes = [footprint(item, masters[item["master"]]["size"]) for item in components.values()
             if masters[item["master"]]["class"] == "BLOCK" and item["x"] is not None]
    row_boxes = [(row["x"], row["y"], row["x"] + (row["count_x"] - 1) * row["step_x"] + sites[row["site"]][0],
                  row["y"] + (row["count_y"] - 1) * row["step_y"] + sites[row["site"]][1]) for row in rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    blocks = memory_blocks(boxes, core)
    centres_of = {}
    for name, item in spares:
        if item["x"] is None:
            continue
        box = footprint(item, masters[item["master"]]["size"])
        centres_of[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Grid clusters stand outside the memory blocks, channel clusters inside; each holds
    # exactly its column of the table.
    full = {}
    touched = []
    kind_of = {cluster: "channel" if cluster.startswith("c") else "grid" for cluster in clusters}
    for cluster in sorted(clusters) if table is not None else []:
        members = clusters[cluster]
        column = 0 if kind_of[cluster] == "grid" else 1
        held = Counter(item["master"] for _, item in members)
        wrong = [f"{kind} {held[kind]} of {counts[column]}" for kind, counts in table.items()
                 if held[kind] != counts[column]]
        wrong += [f"{kind} {held[kind]} of 0" for kind in sorted(held) if kind not in table]
        if wrong:
            failures.append(f"cluster {cluster} is not full: {', '.join(wrong)}")
            continue
        if any(name not in centres_of for name, _ in members):
            failures.append(f"cluster {cluster} is not full: it has unplaced cells")
            continue
        if any(name in used for name, _ in members):
            touched.append(cluster)
        points = [centres_of[name] for name, _ in members]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        inside = in_block(*centre, blocks)
        if inside != (kind_of[cluster] == "channel"):
            failures.append(f"{kind_of[cluster]} cluster {cluster} stands {'inside' if inside else 'outside'} "
                            f"the memory blocks at ({centre[0]:.2f}, {centre[1]:.2f})")
        if kind_of[cluster] == "grid":
            spread = max(abs(x - centre[0]) + abs(y - centre[1]) for x, y in points)
            full[cluster] = (centre[0], centre[1], spread)

    # totals
    if table is not None:
        found = Counter(kind_of.values())
        for kind in ("grid", "channel"):
            if found[kind] != cluster_target[kind]:
                failures.append(f"{found[kind]} {kind} clusters, the manual asks for {cluster_target[kind]}")
        for kind in sorted(set(table) | set(totals)):
            counts = table.get(kind, (0, 0))
            expected = cluster_target["grid"] * counts[0] + cluster_target["channel"] * counts[1]
            if totals[kind] != expected:
                failures.append(f"{totals[kind]} {kind} spares in all, {expected} expected")

    # every row point: within reach of a full grid cluster outside the memory blocks, and of
    # an unused spare of each kind everywhere
    names = []
    points = sample_points(rows, sites, names)
    worst, worst_block, fewest = None, None, None
    if full:
        centres = list(full.values())
        for point in points:
            distance, count = nearest(point, centres, reach)
            if in_block(*point, blocks):
                if worst_block is None or distance > worst_block[0]:
                    worst_block = (distance, point)
                continue
            if worst is None or distance > worst[0]:
                worst = (distance, point)
            if fewest is None or count < fewest[0]:
                fewest = (count, point)
    elif spares and table is not None:
        failures.append("no full grid cluster, so no point of the core is covered")
    if worst is not None and reach is not None and worst[0] > reach:
        failures.append(f"the point ({worst[1][0]:.2f}, {worst[1][1]:.2f}) is {worst[0]:.2f} um from the nearest "
                        f"cell of a full grid cluster, beyond the patch net reach of {reach:g} um")

    kind_worst = {}
    skipped = Counter()
    if table is not None and spares:
        unused = defaultdict(list)
        for name, item in spares:
            if name not in used and name in centres_of:
                unused[item["master"]].append(centres_of[name])
        judged = [(point, name) for point, name in zip(points, names) if name not in exempt]
        skipped = Counter(name for name in names if name in exempt)
        grid = RouteGrid(core, boxes)
        where = [point for point, _ in judged]
        for kind in sorted(kind for kind in table if "tie" not in kind):
            if not unused[kind]:
                kind_worst[kind] = (float("inf"), judged[0][0], judged[0][1])
            else:
                distance = grid.at(grid.distances(unused[kind]), where)
                index = int(numpy.argmax(distance))
                kind_worst[kind] = (float(distance[index]), judged[index][0], judged[index][1])
            worst_kind = kind_worst[kind]
            if reach is not None and worst_kind[0] > reach:
                failures.append(f"row {worst_kind[2]}: the point ({worst_kind[1][0]:.2f}, {worst_kind[1][1]:.2f}) "
                                f"is {worst_kind[0]:.2f} um from the nearest unused {kind}, beyond the reach of "
                                f"{reach:g} um")

    # Each channel cluster stands within reach of another cluster, so that a fix that needs
    # more cells than one holds reaches the next through its buffers.
    chain_worst = None
    if table is not None and spares and kind_worst:
        centres = {}
        for cluster, members in clusters.items():
            placed = [centres_of[name] for name, _ in members if name in centres_of]
            if placed:
                centres[cluster] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
        for cluster in sorted(name for name in centres if kind_of[name] == "channel"):
            field = grid.distances([centres[cluster]])
            others = [name for name in centres if name != cluster]
            gaps = grid.at(field, [centres[name] for name in others])
            index = int(numpy.argmin(gaps))
            if chain_worst is None or gaps[index] > chain_worst[0]:
                chain_worst = (float(gaps[index]), cluster, others[index])
        if chain_worst is not None and reach is not None and chain_worst[0] > reach:
            failures.append(f"channel cluster {chain_worst[1]} is {chain_worst[0]:.2f} um by route from the nearest "
                            f"other cluster ({chain_worst[2]}), beyond the reach of {reach:g} um")

    # summary
    print(f"{len(clusters)} clusters found: {sum(1 for k in kind_of.values() if k == 'grid')} grid and "
          f"{sum(1 for k in kind_of.values() if k == 'channel')} channel, {len(full)} full grid clusters; "
          f"the manual asks for {show(cluster_target and cluster_target['grid'])} and "
          f"{show(cluster_target and cluster_target['channel'])}")
    print(f"{len(spares)} spare cells, {area:.2f} um2")
    for kind in sorted(set(table or {}) | set(totals)):
        counts = (table or {}).get(kind, (0, 0))
        expected = cluster_target["grid"] * counts[0] + cluster_target["channel"] * counts[1] if table else None
        print(f"  {kind:20s} {totals[kind]:6d}  expected {show(expected)}")
    if worst is not None:
        print(f"outside the memory blocks, worst distance to the farthest cell of the nearest full grid cluster "
              f"{worst[0]:.2f} um at ({worst[1][0]:.2f}, {worst[1][1]:.2f}), reach {show(reach)} um")
    if fewest is not None and table is not None:
        flops = sum(counts[0] for kind, counts in table.items() if "df" in kind)
        gates = sum(counts[0] for kind, counts in table.items() if "df" not in kind and "tie" not in kind)
        print(f"fewest full grid clusters wholly within reach {fewest[0]} at ({fewest[1][0]:.2f}, "
              f"{fewest[1][1]:.2f}), {fewest[0] * flops} flops and {fewest[0] * gates} gates")
    if worst_block is not None:
        print(f"in the memory blocks, worst distance to a full grid cluster {worst_block[0]:.2f} um at "
              f"({worst_block[1][0]:.2f}, {worst_block[1][1]:.2f}), not judged: the channel clusters serve there")
    for block in blocks:
        print(f"memory block ({block[0]:.2f}, {block[1]:.2f}) to ({block[2]:.2f}, {block[3]:.2f})")
    if kind_worst:
        far = max(kind_worst.items(), key=lambda entry: entry[1][0])
        print(f"every row, {len(points) - sum(skipped.values())} points: worst distance by route to an unused spare "
              f"of one kind {far[1][0]:.2f} um ({far[0]}, row {far[1][2]} at ({far[1][1][0]:.2f}, {far[1][1][1]:.2f}))")
    if chain_worst is not None:
        print(f"farthest channel cluster from another cluster, by route between centres: {chain_worst[1]}, "
              f"{chain_worst[0]:.2f} um to {chain_worst[2]}")
    for name, reason in sorted(exempt.items()):
        print(f"row {name} not judged, {skipped[name]} points: {reason}")
    if args.used:
        left = Counter(item["master"] for name, item in spares if name not in used)
        print(f"used by the ECO: {len(used)} cells in clusters {' '.join(touched) or 'none'}")
        for kind in sorted(set(table or {}) | set(totals)):
            line = f"  stock left {kind:20s} {left[kind]:6d} of {totals[kind]}"
            if kind in kind_worst:
                line += f", worst distance to an unused one {kind_worst[kind][0]:.2f} um"
            print(line)
    return report(failures)


def show(value):
    return "?" if value is None else f"{value:g}"


def report(failures):
    for message in failures:
        print(f"FAIL {message}")
    print("spare check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
