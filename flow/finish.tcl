# Fill, supplies and the final database
source flow/common.tcl

# Fill
# The filler placer matches each gap to the Vt implant of its neighbours, so every
# flavour is offered. Only the plain fillers are used, because the decap cells carry M1
# shapes of their own that can meet wires the router has already drawn beside them.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
report_design_area

# Supplies of every cell added since the power grid
global_connect

# Final database and DEF
# Both are written before any extraction, which would drop the router's patches.
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Layout picture
# The top grid on M8 and M9 and the few M7 straps would hide everything else, so they are left out.
set ::env(QT_QPA_PLATFORM) offscreen
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width 1000 -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/V8 false} -display_option {Layers/M9 false} -display_option {Layers/V9 false} \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(REPORTS_DIR)/final.png
