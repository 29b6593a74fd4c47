# Subcarrier equalizer partition, function mode

set clk_period [expr {[info exists grade_clk_period] ? $grade_clk_period : 889}]

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins
# Hold scan and test mode off, because function mode has no scan shift or reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Loads and slew
set_load 5 [all_outputs]
# Limit every net to the capture RAMs' 227 ps, the tightest transition that any Liberty view allows.
set_max_transition 227 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the capture RAMs by 10% because their Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

source /opt/signoff/sdc.tcl

# clk: every port
# The top keeps 60% of the period for its wires and stations, and the minimum of zero makes this block repair hold on the short paths from the top.
set outside [expr {0.6 * $clk_period}]
set main [at_mean_arrival clk]
set inputs [get_ports {rst_n scan_in* sample_* phase_* tap_* capture_start}]
set outputs [get_ports {scan_out* symbol_* capture_short gradient_*}]
set_input_delay {*}$main -max $outside $inputs
set_input_delay {*}$main -min 0 $inputs
set_output_delay {*}$main -max $outside $outputs
set_output_delay {*}$main -min 0 $outputs
