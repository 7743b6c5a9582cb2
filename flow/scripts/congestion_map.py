import os
import re
import sys

import pya


# KLayout ends a script's SystemExit with status 0, so a failure leaves by os._exit
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)


usage_file = os.environ["USAGE"]
report = os.environ.get("REPORT", "")
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1200"))

# share of tracks taken, worse direction, in bins of the legend
BINS = [
    (0.0, 0.4, 0x313695, "under 40%"),
    (0.4, 0.5, 0x4575B4, "40 to 50%"),
    (0.5, 0.6, 0x91BFDB, "50 to 60%"),
    (0.6, 0.7, 0xE0F3F8, "60 to 70%"),
    (0.7, 0.8, 0xFEE090, "70 to 80%"),
    (0.8, 0.9, 0xFC8D59, "80 to 90%"),
    (0.9, 1.0, 0xD73027, "90 to 99%"),
    (1.0, None, 0x67001F, "every track"),
]

die = None
xs = ys = None
macros = []
cells = []
with open(usage_file) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "die":
                die = pya.DBox(*(float(value) for value in fields[1:5]))
            elif kind == "layers":
                layers = " ".join(fields[1:])
            elif kind == "x":
                xs = [float(value) for value in fields[1:]]
            elif kind == "y":
                ys = [float(value) for value in fields[1:]]
            elif kind == "macro":
                macros.append(pya.DBox(*(float(value) for value in fields[2:6])))
            elif kind == "gcell":
                column, row, h_capacity, h_usage, v_capacity, v_usage = (int(value) for value in fields[1:7])
                cells.append((column, row, h_capacity, h_usage, v_capacity, v_usage))
            else:
                raise ValueError(kind)
        except (ValueError, TypeError, IndexError):
            fail(f"{usage_file}:{number}: can't read: {line.strip()}")
if die is None or not xs or not ys:
    fail(f"{usage_file} has no die or no grid")
if len(cells) != len(xs) * len(ys):
    fail(f"{usage_file} has {len(cells)} gcells, the grid {len(xs)} x {len(ys)}")
if not macros:
    fail(f"{usage_file} lists no macro")

# overflowed gcells from the router's report
overflows = []
if report:
    with open(report) as stream:
        text = stream.read()
    violations = text.count("violation type:")
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        overflows.append(pya.DBox(*(float(value) for value in match.groups())))
    if violations == 0 or len(overflows) != violations:
        fail(f"{report}: {violations} violations, {len(overflows)} boxes read")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(pya.LayerInfo(100 + index, 0)) for index in range(len(BINS))]
counts = [0] * len(BINS)


def share_bin(share):
    for index, (low, high, _, _) in enumerate(BINS):
        if high is None or share < high:
            return index
    return len(BINS) - 1


# gcells
for column, row, h_capacity, h_usage, v_capacity, v_usage in cells:
    shares = [usage / capacity for capacity, usage in ((h_capacity, h_usage), (v_capacity, v_usage)) if capacity]
    if not shares:
        fail(f"gcell {column} {row} has no track in either direction")
    index = share_bin(max(shares))
    counts[index] += 1
    x1 = xs[column + 1] if column + 1 < len(xs) else die.right
    y1 = ys[row + 1] if row + 1 < len(ys) else die.top
    top.shapes(bin_layers[index]).insert(pya.DBox(xs[column], ys[row], x1, y1))

macro_layer = layout.layer(pya.LayerInfo(200, 0))
for box in macros:
    top.shapes(macro_layer).insert(box)

# overflow markers, large enough to see at the picture's scale
marker_layer = layout.layer(pya.LayerInfo(201, 0))
ring = die.width() / 90
for box in overflows:
    centre = box.center()
    outer = pya.DBox(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
    inner = outer.enlarged(-ring / 4, -ring / 4)
    top.shapes(marker_layer).insert(pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))

# legend and scale bar right of the die
text_layer = layout.layer(pya.LayerInfo(202, 0))
legend_x = die.right + die.width() * 0.03
swatch = die.height() / 22
top.shapes(text_layer).insert(pya.DText("tracks taken", legend_x, die.top - swatch * 0.6))
top.shapes(text_layer).insert(pya.DText("worse direction", legend_x, die.top - swatch * 1.7))
for index, (low, high, colour, label) in enumerate(BINS):
    y = die.top - swatch * (3 + 1.3 * index)
    top.shapes(bin_layers[index]).insert(pya.DBox(legend_x, y, legend_x + swatch * 1.5, y + swatch))
    top.shapes(text_layer).insert(pya.DText(label, legend_x + swatch * 2, y + swatch * 0.2))
y = die.top - swatch * (3 + 1.3 * len(BINS))
top.shapes(macro_layer).insert(pya.DBox(legend_x, y, legend_x + swatch * 1.5, y + swatch))
top.shapes(text_layer).insert(pya.DText("macro", legend_x + swatch * 2, y + swatch * 0.2))
y -= swatch * 1.3
top.shapes(marker_layer).insert(pya.Region(pya.DBox(legend_x, y, legend_x + swatch * 1.5, y + swatch).to_itype(layout.dbu))
                                - pya.Region(pya.DBox(legend_x + swatch * 0.3, y + swatch * 0.3, legend_x + swatch * 1.2, y + swatch * 0.7).to_itype(layout.dbu)))
top.shapes(text_layer).insert(pya.DText(f"over capacity ({len(overflows)})", legend_x + swatch * 2, y + swatch * 0.2))
bar = 500.0
y = die.bottom + swatch
top.shapes(text_layer).insert(pya.DBox(legend_x, y, legend_x + bar, y + swatch * 0.25))
top.shapes(text_layer).insert(pya.DText(f"{bar:.0f} um", legend_x, y + swatch * 0.6))
top.shapes(text_layer).insert(pya.DText(f"gcells of {xs[1] - xs[0]:.1f} um", legend_x, y + swatch * 2.2))
legend = pya.DBox(die.left, die.bottom, legend_x + die.width() * 0.32, die.top)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", f"{swatch * 0.65}")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, width=0):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    node.transparent = False
    view.insert_layer(view.end_layers(), node)


for number, (_, _, colour, _) in enumerate(BINS):
    show(100 + number, colour, colour)
show(200, 0x9A9A9A, 0x404040, 1)
show(201, 0x00C000, 0x003000, 1)
show(202, 0x000000, 0x000000)

box = legend.enlarged(die.width() * 0.01, die.width() * 0.01)
view.zoom_box(box)
height = round(width * box.height() / box.width())
view.save_image(image, width, height)
shares = ", ".join(f"{label} {100 * count / len(cells):.1f}%" for (_, _, _, label), count in zip(BINS, counts))
print(f"{image}: {width} x {height} pixels, {len(xs)} x {len(ys)} gcells ({shares}), {len(macros)} macros, {len(overflows)} edges over capacity")
