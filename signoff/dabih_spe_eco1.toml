# Sign-off configuration of release 1.2, the opcode 4 ECO on the routed database of release 1.1
# The design is the patched copy that make writes from eco/release_1_2.patch, and the
# synthesised netlist is that copy's, so that equivalence compares the new function.
include = "signoff/dabih_spe.limits.toml"
design = "build/eco1/source/design.json"
patience = 4

[files]
synth = "build/eco1/synth/dabih_spe.v"
odb = "build/eco1/8_final.odb"
gds = "build/eco1/8_final.gds"

# The layout of release 1.1 is the start. Only the gates that the patch replaces may leave.
[frozen]
start = "build/dabih_spe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The patch gives 15 nets of the start database a new driver, and the 33 gates below then
# drive nothing (eco/patch.py lists them in reports/patch.log as removed):
# - the error bits' next state, where opcode 4 was unknown and set error bit 1 and nothing cleared
#   the bits (bits 0, 1, 2, 4 and 5) (7):
#   _078764_ _078872_ _078873_ _078874_ _078875_ _103757_ _103758_
# - the gates between error bit 3's register and its next state, which the patch copies with the
#   clear gated in at the register output (3):
#   _078765_ _078766_ _078862_
# - the configuration opcode decode, which took opcodes 1 and 2 as the only setting beats (5):
#   _059391_ _059392_ _059395_ _059396_ _059397_
# - the west port's boundary decode, which took a setting or status beat and loaded the head
#   register without waiting for the previous tile and a status packet (12):
#   _059406_ _059408_ _059409_ _059420_ _059421_ _059422_ _059423_ _059424_ _059428_ _059429_
#   _059431_ _059432_
# - the hand-over of entry beats, which now wait at a boundary while a status packet is pending
#   or in the east port's slot stages (3):
#   _059413_ _059418_ _079570_
# - the tile end, which now waits while an entry loader holds words (2):
#   _103849_ _103850_
# - the status request, which now waits at a boundary (1):
#   _088714_
except = ["_078764_", "_078872_", "_078873_", "_078874_", "_078875_", "_103757_", "_103758_",
          "_078765_", "_078766_", "_078862_",
          "_059391_", "_059392_", "_059395_", "_059396_", "_059397_",
          "_059406_", "_059408_", "_059409_", "_059420_", "_059421_", "_059422_", "_059423_",
          "_059424_", "_059428_", "_059429_", "_059431_", "_059432_",
          "_059413_", "_059418_", "_079570_",
          "_103849_", "_103850_", "_088714_"]
reason = "release 1.2 changes the function by a patch of gates on the routed database of release 1.1; the gates under except are those whose function the patch replaces and that then drive nothing"

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/dabih_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dabih_spe.shift.sdc"]

# Entry banks and partial-sum register files, with models of our own
# Their timing views are the kit's without power (flow/macro_timing_view.py, made by
# 'make macro_views'), so that power and IR carry exactly the macro power that the
# specification assumes.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib = "build/dabih_spe/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = "build/dabih_spe/macros/fakeregfile_128x64.lib"

# Scan chains are stitched in the layout, so only functional mode is compared with the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and chained after synthesis"

[power]
workload = "test=workload"
mode = "func"

# Feed points under an assumed bump array of 50 um pitch for each rail (the plan,
# Power grid), written by scripts/bump_sources.py from the power grid stage's database
sources.VDD = [
    ["M9", 31.088, 32.180], ["M9", 31.088, 38.180], ["M9", 31.088, 44.180],
    ["M9", 21.088, 32.180], ["M9", 21.088, 38.180], ["M9", 21.088, 44.180],
    ["M9", 31.088, 82.180], ["M9", 31.088, 88.180], ["M9", 31.088, 94.180],
    ["M9", 21.088, 82.180], ["M9", 21.088, 88.180], ["M9", 21.088, 94.180],
    ["M9", 81.088, 32.180], ["M9", 81.088, 38.180], ["M9", 81.088, 44.180],
    ["M9", 71.088, 32.180], ["M9", 71.088, 38.180], ["M9", 71.088, 44.180],
    ["M9", 81.088, 82.180], ["M9", 81.088, 88.180], ["M9", 81.088, 94.180],
    ["M9", 71.088, 82.180], ["M9", 71.088, 88.180], ["M9", 71.088, 94.180],
    ["M9", 131.088, 32.180], ["M9", 131.088, 38.180], ["M9", 131.088, 44.180],
    ["M9", 121.088, 32.180], ["M9", 121.088, 38.180], ["M9", 121.088, 44.180],
    ["M9", 131.088, 82.180], ["M9", 131.088, 88.180], ["M9", 131.088, 94.180],
    ["M9", 121.088, 82.180], ["M9", 121.088, 88.180], ["M9", 121.088, 94.180],
    ["M9", 181.088, 32.180], ["M9", 181.088, 38.180], ["M9", 181.088, 44.180],
    ["M9", 171.088, 32.180], ["M9", 171.088, 38.180], ["M9", 171.088, 44.180],
    ["M9", 181.088, 82.180], ["M9", 181.088, 88.180], ["M9", 181.088, 94.180],
    ["M9", 171.088, 82.180], ["M9", 171.088, 88.180], ["M9", 171.088, 94.180],
]
sources.VSS = [
    ["M9", 6.088, 7.180], ["M9", 6.088, 13.180], ["M9", 6.088, 19.180],
    ["M9", 6.088, 57.180], ["M9", 6.088, 63.180], ["M9", 6.088, 69.180],
    ["M9", 6.088, 107.180], ["M9", 6.088, 113.180], ["M9", 6.088, 119.180],
    ["M9", 56.088, 7.180], ["M9", 56.088, 13.180], ["M9", 56.088, 19.180],
    ["M9", 46.088, 7.180], ["M9", 46.088, 13.180], ["M9", 46.088, 19.180],
    ["M9", 56.088, 57.180], ["M9", 56.088, 63.180], ["M9", 56.088, 69.180],
    ["M9", 46.088, 57.180], ["M9", 46.088, 63.180], ["M9", 46.088, 69.180],
    ["M9", 56.088, 107.180], ["M9", 56.088, 113.180], ["M9", 56.088, 119.180],
    ["M9", 46.088, 107.180], ["M9", 46.088, 113.180], ["M9", 46.088, 119.180],
    ["M9", 106.088, 7.180], ["M9", 106.088, 13.180], ["M9", 106.088, 19.180],
    ["M9", 96.088, 7.180], ["M9", 96.088, 13.180], ["M9", 96.088, 19.180],
    ["M9", 106.088, 57.180], ["M9", 106.088, 63.180], ["M9", 106.088, 69.180],
    ["M9", 96.088, 57.180], ["M9", 96.088, 63.180], ["M9", 96.088, 69.180],
    ["M9", 106.088, 107.180], ["M9", 106.088, 113.180], ["M9", 106.088, 119.180],
    ["M9", 96.088, 107.180], ["M9", 96.088, 113.180], ["M9", 96.088, 119.180],
    ["M9", 156.088, 7.180], ["M9", 156.088, 13.180], ["M9", 156.088, 19.180],
    ["M9", 146.088, 7.180], ["M9", 146.088, 13.180], ["M9", 146.088, 19.180],
    ["M9", 156.088, 57.180], ["M9", 156.088, 63.180], ["M9", 156.088, 69.180],
    ["M9", 146.088, 57.180], ["M9", 146.088, 63.180], ["M9", 146.088, 69.180],
    ["M9", 156.088, 107.180], ["M9", 156.088, 113.180], ["M9", 156.088, 119.180],
    ["M9", 146.088, 107.180], ["M9", 146.088, 113.180], ["M9", 146.088, 119.180],
    ["M9", 196.088, 7.180], ["M9", 196.088, 13.180], ["M9", 196.088, 19.180],
    ["M9", 196.088, 57.180], ["M9", 196.088, 63.180], ["M9", 196.088, 69.180],
    ["M9", 196.088, 107.180], ["M9", 196.088, 113.180], ["M9", 196.088, 119.180],
]

