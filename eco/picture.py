# Layout picture from the instance boxes
import csv
import sys

import klayout.db as db
import klayout.lay as lay

table_path, picture_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dabih_spe")

classes = {
    "L": ("LVT cells (_L)", 0xE8A33D),
    "R": ("RVT cells (_R)", 0x7FA7D9),
    "SL": ("SLVT cells (_SL)", 0xC0392B),
    "macro": ("SRAM macros", 0xEEEEEE),
    "eco": ("cells of the opcode 4 ECO", 0x109010),
}
layers = {name: layout.layer(number, 0) for number, name in enumerate([*classes, "die", "label"], 1)}

seen = set()
with open(table_path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        box = db.DBox(*(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))
        if row["class"] == "die":
            die = box
        if row["class"] == "eco":
            # The new cells are a few pixels wide, so each gets a larger mark
            box = box.enlarged(1.0, 1.0)
        seen.add(row["class"])
        top.shapes(layers[row["class"]]).insert(box)
        if row["class"] == "macro":
            label = row["name"].rsplit(".u_", 1)[-1]
            text = db.DText(label, db.DTrans(db.DTrans.R90, box.center()), 2.6, -1)
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers["label"]).insert(text)

# Legend below the die
legend_y = die.bottom - 8.0
legend_x = die.left
for name, (title, colour) in classes.items():
    if name not in seen:
        continue
    entry_width = 14.0 + 2.4 * len(title)
    if legend_x > die.left and legend_x + entry_width > die.right:
        # A second row, so that no entry runs past the frame
        legend_x = die.left
        legend_y -= 7.0
    top.shapes(layers[name]).insert(db.DBox(legend_x, legend_y - 2.0, legend_x + 4.0, legend_y + 2.0))
    text = db.DText(title, db.DTrans(db.DVector(legend_x + 6.0, legend_y)), 3.0, -1)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(text)
    legend_x += entry_width

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Font 0 is a bitmap font that ignores text size and rotation, so we take the first sans
# outline font, which scales with the layout.
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_name, fill_colour, frame_colour, width, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[layer_name]).layer}/0"
    properties.fill_color = fill_colour
    properties.frame_color = frame_colour
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


# Solid fill, hollow for the die
for name in ("L", "R", "SL"):
    show(name, classes[name][1], classes[name][1], 1, 0)
show("macro", classes["macro"][1], 0x000000, 2, 0)
show("eco", classes["eco"][1], 0x000000, 1, 0)
show("die", 0x000000, 0x000000, 4, 1)
show("label", 0x000000, 0x000000, 1, 0)

frame = die.enlarged(3.0, 3.0)
frame.bottom = legend_y - 4.0
width = 1200
height = round(width * frame.height() / frame.width())
view.save_image_with_options(picture_path, width, height, oversampling=2, target=frame)
