# Streams the final DEF to GDS with the platform's layer map and cell layouts
# Usage: $PYTHON_EXE flow/stream_gds.py DEF GDS

import os
import re
import sys

import klayout.db as kdb

TOP = "dabih_spe"

# The kit ships no layout of its fake memories, so they stay empty in the GDS.
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)_")

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and LEF views
# The technology file names its LEF relative to wherever the DEF lies, and a LEF that is
# not found only costs the vias with a warning. So every LEF is given here by full path.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeregfile_128x64.lef",
    ]
]
lefdef.read_lef_with_def = False
missing = [path for path in lefdef.lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"missing LEF files: {missing}")

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"{def_file} has no cell {TOP}")

# Cell layouts
# The DEF reader leaves each cell with its LEF abstract. Those are cleared, except the
# vias, and the kit's cell GDS fills them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in ["L", "R", "SL"]:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Top cell and its tree alone
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(TOP)
final_top.copy_tree(layout.cell(TOP))

errors = 0
cells = 0
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index():
        continue
    cells += 1
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1

instances = final_top.child_instances()
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print(f"{instances} instances of {cells} cells, {vias} via cells")
if instances == 0 or vias == 0:
    print("the GDS has no instances or no vias")
    errors += 1
if errors:
    sys.exit(f"{errors} errors, {gds_file} not written")

final.write(gds_file)
print(f"wrote {gds_file}")
