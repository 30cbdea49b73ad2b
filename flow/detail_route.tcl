# Detailed routing
source flow/common.tcl

set reports $::env(REPORTS_DIR)

# Routing
# The router takes its layers from set_routing_layers, so nothing is routed above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing today. It stays in
# so that a rule added to the LEF cannot pass unnoticed.
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
}

# Markers
# The router's last report lists what is left, and a missing report counts as a failure.
# On any failure the database is kept under another name for debugging.
set markers -1
if {[file exists $reports/route_drc.rpt]} {
    set markers 0
    set drc [open $reports/route_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[regexp {^\s*violation type} $line]} {
            incr markers
        }
    }
    close $drc
}
puts "routing markers: $markers, nets with antenna violations: $antenna_nets"
if {$markers != 0 || $antenna_nets > 0} {
    write_db [file rootname $::env(OUT_DB)]_failed.odb
    error "detailed routing left $markers markers (-1: no report) and $antenna_nets nets with antenna violations"
}

write_db $::env(OUT_DB)
