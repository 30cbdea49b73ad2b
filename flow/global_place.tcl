# Global placement
source flow/common.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# Routability-driven only. With -timing_driven as well, placement took 1,300 s instead of
# 74 s, and after repair the worst slack was -29 ps instead of -7 ps.
global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Constraint coverage
# check_setup returns 0 on an unconstrained endpoint, a missing clock, a loop or a
# multiply clocked register, and the flow stops there.
if {![check_setup -verbose]} {
    error "check_setup found endpoints or clocks that the flow constraints leave open"
}

# Timing before repair
# scan_en gets its buffer tree only in the repair stage, so its paths are left out here.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
