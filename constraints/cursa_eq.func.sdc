# CURSA-EQ top, function mode

set clk_period [expr {[info exists grade_clk_period] ? $grade_clk_period : 889}]
set carrier_budget [expr {[info exists grade_carrier_budget] ? $grade_carrier_budget : 580}]
set ring_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Hold scan and test mode off, because function mode has no scan shift or reset bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and slew
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
# Limit every net to the RAM macros' 227 ps, the tightest transition that any Liberty view allows.
set_max_transition 227 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the RAMs by 10% because their Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# clk: west edge, sample streams
set main [at_mean_arrival clk]
set samples [get_ports {sample*_data* sample*_valid}]
set_input_delay {*}$main -max 400 $samples
set_input_delay {*}$main -min 0 $samples

# clk: east edge, carrier recovery
set phases [get_ports {phase*_data* phase*_valid}]
set_input_delay {*}$main -max $carrier_budget $phases
set_input_delay {*}$main -min 0 $phases
set symbols [get_ports {symbol*_data* symbol*_valid}]
set_output_delay {*}$main -max $carrier_budget $symbols
set_output_delay {*}$main -min 0 $symbols

# clk: scan chains 0 to 8
# The scan ports carry no data in function mode, so they get a short budget only to stay timed.
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$main -max 200 $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max 200 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out

# ring_clk: south edge, register ring and scan chain 9
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rx_data* ring_rx_frame scan_in[9]}]
set ring_outputs [get_ports {ring_tx_data* ring_tx_frame scan_out[9]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Asynchronous resets
# Give each reset pin a clock only so that no endpoint is left unclocked, because the bound below replaces its check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Bound each reset pin to one clk period and drop its hold check, because both are asynchronous and meet a two-flop synchronizer first.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset pin is no clocked input, so no hold is checked from it.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
source [file join [file dirname [info script]] synchronizers.tcl]
set first_stages [synchronizer_first_stages]
# Bound each synchronizer input to one clk period and ignore latency, because the clocks are asynchronous and only the skew between bits of a word matters.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $first_stages
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $first_stages
# Drop hold on the synchronizer inputs, because an asynchronous edge can meet any capture edge.
set_false_path -hold -from [get_clocks ring_clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages
# Bound the held control and status words to one clk period, because each is held stable from before its request until after the acknowledge, two synchronizer stages later.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold on the held words for the same reason, since they never change near the edge that takes them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
