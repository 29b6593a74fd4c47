// Stand-in top with four partitions in a row

module cursa_eq (clk, ring_clk, sample0_data, phase0_data, ring_rx_data, symbol0_data, ring_tx_data);
  input clk;
  input ring_clk;
  input sample0_data;
  input phase0_data;
  input ring_rx_data;
  output symbol0_data;
  output ring_tx_data;
  wire sample;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire phase;

  DFFHQNx1_ASAP7_75t_L sample_reg (.CLK(clk), .D(sample0_data), .QN(sample));
  subcarrier_eq u_subcarrier0 (.clk(clk), .d(sample), .q(link0));
  subcarrier_eq u_subcarrier1 (.clk(clk), .d(link0), .q(link1));
  subcarrier_eq u_subcarrier2 (.clk(clk), .d(link1), .q(link2));
  subcarrier_eq u_subcarrier3 (.clk(clk), .d(link2), .q(link3));
  DFFHQNx1_ASAP7_75t_L symbol_reg (.CLK(clk), .D(link3), .QN(symbol0_data));
  DFFHQNx1_ASAP7_75t_L phase_reg (.CLK(clk), .D(phase0_data), .QN(phase));
  DFFHQNx1_ASAP7_75t_L ring_reg (.CLK(ring_clk), .D(ring_rx_data), .QN(ring_tx_data));
endmodule
