import os
import sys

import pya


# KLayout ends a script's SystemExit with status 0, so a failure leaves by os._exit
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)


gds = os.environ["GDS"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "720"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.load_layer_props(os.environ["LAYER_PROPERTIES"])

# macros and top metals only, so that the ring, the lanes and the grid read at this size
shown = {int(value) for value in os.environ.get("SHOWN_LAYERS", "").split()}
layout = view.cellview(index).layout()
top = view.cellview(index).cell
if not shown:
    fail("SHOWN_LAYERS names no layer")
found = set()
for layer in view.each_layer():
    visible = layer.source_layer in shown
    layer.visible = visible
    if visible and not top.bbox_per_layer(layer.layer_index()).empty():
        found.add(layer.source_layer)
if found != shown:
    fail(f"layers {sorted(shown - found)} are empty or missing in {gds}")

# macro outlines on a layer of the picture's own, drawn over the wires
outline = layout.layer(pya.LayerInfo(1000, 0, "macros"))
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith(os.environ.get("MACRO_PREFIX", "RM_")):
        top.shapes(outline).insert(instance.bbox())
        macros += 1
if not macros:
    fail(f"no macro instance in {gds}")
node = pya.LayerPropertiesNode()
node.source = "1000/0@1"
node.fill_color = 0x3060c0
node.frame_color = 0x102060
node.dither_pattern = 0
node.transparent = False
view.insert_layer(view.end_layers(), node)

# cells that an ECO added, as blue boxes over everything
marks_file = os.environ.get("MARKS", "")
if marks_file:
    marked = layout.layer(pya.LayerInfo(1001, 0, "marks"))
    marks = 0
    with open(marks_file) as stream:
        for line in stream:
            x0, y0, x1, y1 = (float(value) for value in line.split()[:4])
            top.shapes(marked).insert(pya.DBox(x0, y0, x1, y1))
            marks += 1
    if not marks:
        fail(f"no mark in {marks_file}")
    node = pya.LayerPropertiesNode()
    node.source = "1001/0@1"
    node.fill_color = 0x1030ff
    node.frame_color = 0x000040
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
zoom = os.environ.get("ZOOM", "")
if zoom:
    x0, y0, x1, y1 = (float(value) for value in zoom.split())
    box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
height = round(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"{image}: {width} x {height} pixels, top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, {macros} macros")
