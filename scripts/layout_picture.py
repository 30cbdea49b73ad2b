# Layout picture of a GDS for the README and the run records, routing metals M1 to M6 only
# Usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG [WIDTH]

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: layout_picture.py GDS PNG [WIDTH]")
gds_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 1600
if not os.path.isfile(gds_file):
    sys.exit(f"{gds_file} is missing")
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
if not os.path.isfile(properties):
    sys.exit(f"{properties} is missing")

# View
view = klay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layers
# Only the routing metals M1 to M6 are drawn, without vias. The M7 to M9 straps cover the logic, and the
# cells' lower layers, fill included, would hide the wiring.
# The layer properties' own colours are pale at this scale, so each metal gets a strong one.
colours = {"M1": 0x808080, "M2": 0x2060ff, "M3": 0x20c040, "M4": 0xe02020, "M5": 0xe0c000, "M6": 0xc040e0}
shown_layers = re.compile(r"^\s*\d+\s*/\s*\d+\s+(M[1-6])\s+drawing")
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    match = shown_layers.match(node.name)
    node.visible = bool(match)
    if match:
        node.fill_color = colours[match.group(1)]
        node.frame_color = colours[match.group(1)]
        node.dither_pattern = 0
        shown += 1
    view.set_layer_properties(iterator, node)
    iterator.next()
if shown == 0:
    sys.exit("no layer of the layer properties is shown")

# Picture
cell_box = view.active_cellview().layout().top_cell().dbbox()
if cell_box.empty():
    sys.exit(f"{gds_file} has an empty top cell")
height = round(width * cell_box.height() / cell_box.width())
view.zoom_box(cell_box)
view.save_image_with_options(png_file, width, height, 0, 0, 0, cell_box, False)
print(f"{png_file}: {width} x {height} pixels of {cell_box.width():.3f} x {cell_box.height():.3f} um")
