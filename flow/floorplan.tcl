# Floorplan: outline, rows, tracks, macros, pins and taps
source flow/common.tcl

read_verilog $::env(NETLIST)
link_design dabih_spe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size from the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / 0.47}]

# Even row and site counts put the core centre, where the slice window is centred, on
# the row and site grid
set core_height [expr {round(sqrt($core_target / 1.6) / 0.54) * 0.54}]
set core_width [expr {round(1.6 * $core_height / 0.108) * 0.108}]

# The bottom margin of 2.16 um (eight rows, 45 M4 tracks) puts macros placed on that grid
# with their pins on M4 tracks. The side margins keep the die at 1.6:1 as well.
set margin_y 2.16
set margin_x 3.456
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# Outline report
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "die  %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
    puts $channel [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
    puts $channel [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
}
close $report

write_db $::env(OUT_DB)
