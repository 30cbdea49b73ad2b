# Timing ECO on the routed database, with extracted parasitics at SS and FF
source flow/common.tcl

if {[lsort [sta::scenes]] ne {FF SS}} {
    error "this stage needs the scenes SS and FF, and has [sta::scenes]"
}
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Net names
# The scan enable tree's nets share their buffers' names, and a SPEF reader then takes the
# nets' inner nodes for instance pins. The nets get a suffix before the first extraction.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed: $renamed"

# Parasitics
# The kit has one extraction rule set, so both corners read the same SPEF. Nets that the
# repair changes fall back to the placement estimate.
define_process_corner -ext_model_index 0 X
proc extract_both {spef} {
    estimate_parasitics -placement
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Port buffers
# Synthesis left east_ready, rst_n and the scan outputs, which the stitch stage added, without
# a buffer of their own. Each gets one next to its pin, so that the port sees one known load
# or driver.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_names {east_ready rst_n}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend port_names "scan_out\[$chain\]"
}
foreach port_name $port_names {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_master port_buffer_[regsub -all {\W} $port_name _]]
    set new_net [odb::dbNet_create $block [$buffer getName]_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
    } else {
        $bterm disconnect
        $bterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setSigType SIGNAL
}
global_connect

# Timing before the repair
# The extraction comes after the port buffers, since the repair refuses to start on nets
# that were edited after the parasitics were read.
extract_both $reports/eco_before.spef
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Slews and setup are repaired with a margin, since the extraction here is ours and the
# sign-off extraction is its own. Only new and resized cells may move, so every other cell
# is locked around legalization.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $changed]"

# Rerouting
# A net that touches a changed cell loses its wires, so that the router draws it afresh.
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
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set markers 0
set drc [open $reports/eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
        incr markers
    }
}
close $drc
puts "routing markers after the ECO: $markers"
if {$markers != 0} {
    write_db [file rootname $::env(OUT_DB)]_failed.odb
    error "the ECO route left $markers markers"
}
write_db $::env(OUT_DB)

# After
extract_both $reports/eco_after.spef
set file [open $reports/eco_summary.txt w]
foreach scene {SS FF} {
    set corner [sta::find_scene $scene]
    puts $file [format "%s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
puts $file "ECO cells: [llength $changed]"
close $file
puts [exec cat $reports/eco_summary.txt]
