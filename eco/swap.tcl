# VT swap on the routed patch, with its extracted parasitics at SS and FF
# The repair sizes the patch on the extraction from before its own reroute; after the reroute a
# path through the patch can still miss (run 28: -10.6 ps at sign-off on the late select). Cells
# on paths under the margin, patch or start cells, take their SLVT twin, which has the same
# footprint and pins, so that no cell moves and no wire changes. A cell through which hold has
# less than 10 ps is left, since the swap makes it faster.
source flow/common.tcl

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

puts "before the swap"
report_worst_slack -max
report_worst_slack -min

set swapped {}
set margin 10
for {set round 0} {$round < 20} {incr round} {
    # The paths are read first: a hold query or a replacement invalidates them, and OpenSTA
    # asserts when a stale path is read.
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[dict exists $swapped $name] || [dict exists $candidates $name]} {
                continue
            }
            set master [get_property $inst ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
                continue
            }
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $master]} {
                continue
            }
            set twin [get_lib_cells -quiet */${base}SL]
            if {$twin eq ""} {
                continue
            }
            dict set candidates $name [list [get_full_name $pin] $master [get_name [lindex $twin 0]]]
        }
    }
    # A cell through which hold has under 10 ps is left, as the swap makes it faster.
    set chosen {}
    dict for {name entry} $candidates {
        lassign $entry pin_name master twin
        set slack [get_property [get_pins $pin_name] slack_min]
        if {$slack ne "" && $slack < 10} {
            continue
        }
        dict set chosen $name $entry
    }
    dict for {name entry} $chosen {
        lassign $entry pin_name master twin
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        dict set swapped $name $master
    }
    if {[dict size $chosen] == 0} {
        break
    }
}
puts "vt swaps: [dict size $swapped]"
dict for {name master} $swapped {
    puts "  $name $master"
}
puts "after the swap"
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUT_DB)
