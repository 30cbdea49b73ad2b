# Timing ECO on the routed database, with extracted parasitics at SS and FF
source flow/common.tcl

if {[lsort [sta::scenes]] ne {FF SS}} {
    error "this stage needs the scenes SS and FF, and has [sta::scenes]"
}
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Instances before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
global_connect

# Parasitics
# The kit has one extraction rule set, so both corners read the same SPEF. It comes from a
# session of its own (flow/extract.tcl), because extraction here would drop the router's
# patches, and the router then rerouted the whole die in run 17. They are read after the
# incremental global route starts, since the repair refuses parasitics read before it.
# The repair itself judges slew on the estimate, not on the SPEF, and on the placement
# estimate it missed all 19 slew pins of run 17, so it gets the global-route estimate with
# the correlated layer capacitance and a 10% margin.
estimate_parasitics -global_routing
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

# Timing before the repair
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# This extraction read the same worst slack and slew as sign-off's in runs 11 and 17, so
# the setup margin is small. Only new and resized cells may move, so every other cell is
# locked around legalization.
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5

# Hold on the extracted wires
# repair_timing re-estimates each net that it tries and then leaves, and reads that net's
# hold on the estimate from then on. In run 23 the partial-sum write data left the repair
# at +5.5 ps on the estimate and +0.9 ps extracted, with no cell changed. So we read the
# extraction again and put a delay cell in front of each endpoint still under the margin.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}
set hold_paths [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 \
    -endpoint_path_count 1]
set index 0
foreach path $hold_paths {
    set pin [get_property $path endpoint]
    puts "hold below 5 ps after the repair: [get_full_name $pin] [format %.1f [get_property $path slack]] ps"
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name hold_extracted_$index -net_name hold_extracted_net_$index
    incr index
}
puts "delay cells on extracted hold: $index"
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
# The database is written, so the patches no longer matter.
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $reports/eco_after.spef
foreach corner {SS FF} {
    read_spef -corner $corner $reports/eco_after.spef
}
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
