// Two-register stand-in for the partition

module subcarrier_eq (clk, d, q);
  input clk;
  input d;
  output q;
  wire stage;
  wire stage_inverted;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(stage));
  INVx1_ASAP7_75t_L between (.A(stage), .Y(stage_inverted));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(stage_inverted), .QN(q));
  fakeram7_64x28 u_ram (.clk(clk), .ce_in(stage), .we_in(stage));
endmodule
