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

# Net names
# Verilog keeps nets and instances in one name space, and the scan enable tree of the
# placement stage gives each buffer and its output net the same name. Those nets get a
# suffix, so that the netlists written from this database compile.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed: $renamed"

# Final database and DEF
# Both are written before any extraction, which would drop the router's patches.
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Layout picture
set ::env(QT_QPA_PLATFORM) offscreen
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width 1600 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(REPORTS_DIR)/final.png
