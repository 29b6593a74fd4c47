# Stand-in top, a clock far too fast for its paths

create_clock -name clk -period 30 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk 0 [get_ports {sample0_data phase0_data}]
set_output_delay -clock clk 0 [get_ports symbol0_data]
set_input_delay -clock ring_clk 0 [get_ports ring_rx_data]
set_output_delay -clock ring_clk 0 [get_ports ring_tx_data]
