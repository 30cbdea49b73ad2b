# Flow constraints, functional clock with scan_en left free, in ps and fF

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit gives the entry banks and partial-sum register files only a typical view, so
# their own delays take 10% instead of 5%.
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West
set west_inputs [get_ports {west_valid west_type[*] west_data[*]}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 420 [get_ports west_ready]
set_output_delay {*}$outside -min 0 [get_ports west_ready]

# East
set east_outputs [get_ports {east_valid east_type east_data[*]}]
set_input_delay {*}$outside -max 380 [get_ports east_ready]
set_input_delay {*}$outside -min 0 [get_ports east_ready]
set_output_delay {*}$outside -max 420 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan
# scan_en has no case value here, so the flow also repairs hold on the shift paths. Its
# own setup is checked at the functional period, which is tighter than shift needs.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 380 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 420 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Reset
set_input_delay {*}$outside -max 380 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
