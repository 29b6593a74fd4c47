# Stand-in top, an exception between clocks that no path joins

create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay -clock clk 0 [get_ports {sample0_data phase0_data}]
set_output_delay -clock clk 0 [get_ports symbol0_data]
set_input_delay -clock ring_clk 0 [get_ports ring_rx_data]
set_output_delay -clock ring_clk 0 [get_ports ring_tx_data]

# Bound the sample input
set_max_delay 889 -from [get_ports sample0_data] -to [get_pins sample_reg/D]

# Cut the crossing from clk to ring_clk, which this netlist does not have
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
