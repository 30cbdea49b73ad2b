# Timing of the synthesized netlist at SS, with ideal clocks and no wire load
source flow/common.tcl

read_verilog $::env(NETLIST)
link_design dabih_spe
read_sdc $::env(SDC_FILE)

set reports $::env(REPORTS_DIR)

# Constraint coverage
check_setup -verbose > $reports/synth_check_setup.txt

# Setup and hold
report_checks -path_delay max -format end -group_path_count 30 > $reports/synth_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/synth_timing.txt
report_checks -path_delay min -format end -group_path_count 10 >> $reports/synth_timing.txt
report_tns -digits 1 >> $reports/synth_timing.txt
report_wns -digits 1 >> $reports/synth_timing.txt
report_worst_slack -min -digits 1 >> $reports/synth_timing.txt

write_db [file rootname $::env(NETLIST)].odb
