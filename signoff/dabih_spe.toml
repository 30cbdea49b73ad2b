# Sign-off configuration of the flat block
include = "signoff/dabih_spe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dabih_spe/synth/dabih_spe.v"
odb = "build/dabih_spe/6_final.odb"
gds = "build/dabih_spe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dabih_spe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dabih_spe.shift.sdc"]

# Entry banks and partial-sum register files, with models of our own
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan chains are stitched in the layout, so only functional mode is compared with the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and chained after synthesis"

[power]
workload = "test=workload"
mode = "func"
