# Timing repair of the patch on the routed database, with extracted parasitics at SS and FF
source flow/common.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Only the patch may change
# Every cell and every net of release 1.1 is untouchable, so the repair sizes the new cells
# and buffers the nets that they drive.
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {![string match eco1_* [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driven_by_patch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match eco1_* [[$iterm getInst] getName]]} {
            set driven_by_patch 1
        }
    }
    if {!$driven_by_patch} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
global_connect
estimate_parasitics -global_routing
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Legalisation and rerouting of what changed
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "repair cells: [llength $changed]"
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
write_db $::env(OUT_DB)
