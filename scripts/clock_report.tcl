# Clock insertion delay and skew at the register clock pins, one corner a session
# Environment: IN_DB, SDC_FILE, THREADS, CORNERS, CLOCK_REPORT, and SPEF_FILE or PARASITICS
# (auto, placement or global_routing). scripts/check_layout.py runs it for each corner.
source flow/common.tcl

# A second corner in the same session would mix the corners' clock arrivals.
if {[llength $corners] != 1} {
    error "clock_report needs exactly one corner, and CORNERS is '$corners'"
}
set corner [lindex $corners 0]
if {[llength [get_libs -quiet *_${corner}_*]] == 0} {
    error "no standard cell library was read for corner '$corner'"
}

# Parasitics
# The placement estimate covers clock wires only on a propagated clock, so the clock is
# propagated first. Without a SPEF, the routing guides are used when the database holds them.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "auto"}]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file readable $::env(SPEF_FILE)]} {
        error "SPEF file '$::env(SPEF_FILE)' cannot be read"
    }
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF $::env(SPEF_FILE)"
} else {
    if {$parasitics eq "auto"} {
        set parasitics placement
        foreach net [$block getNets] {
            if {[llength [$net getGuides]] > 0} {
                set parasitics global_routing
                break
            }
        }
    }
    if {$parasitics ni {placement global_routing}} {
        error "PARASITICS must be auto, placement or global_routing, and is '$parasitics'"
    }
    estimate_parasitics -$parasitics
    set parasitics "estimated from $parasitics"
}

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Late rising arrivals
# Every register in the design samples on the rising edge. The arrivals carry the late
# derate of the SDC, so insertion and skew are those that setup analysis sees.
proc arrival_range {pins} {
    set earliest {}
    set latest {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    return [list $earliest $latest]
}

set flop_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
if {[llength $flop_pins] == 0} {
    error "no register clock pins found"
}
lassign [arrival_range $flop_pins] earliest latest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Report
set summary [format "clock_report: corner %s registers %d insertion_min %.1f insertion_max %.1f skew %.1f ps, %s" \
    $corner [llength $flop_pins] [lindex $earliest 0] [lindex $latest 0] $skew $parasitics]
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner, parasitics $parasitics"
puts $report [format "earliest register clock pin %.1f ps %s" {*}$earliest]
puts $report [format "latest register clock pin   %.1f ps %s" {*}$latest]
puts $report [format "skew %.1f ps over %d register clock pins" $skew [llength $flop_pins]]
if {[llength $macro_pins] > 0} {
    lassign [arrival_range $macro_pins] macro_earliest macro_latest
    puts $report [format "macro clock pins: %d, %.1f to %.1f ps" [llength $macro_pins] \
        [lindex $macro_earliest 0] [lindex $macro_latest 0]]
}
close $report
report_clock_latency >> $::env(CLOCK_REPORT)
puts $summary
