// Two short chains, one with its middle flop held out of shift

module scan_case (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first0;
  wire second0;
  wire first1;
  wire second1;
  wire held;

  SDFHx1_ASAP7_75t_L first_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(first0));
  BUFx2_ASAP7_75t_L link_a (.A(first0), .Y(second0));
  SDFHx1_ASAP7_75t_L second_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(second0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L first_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(first1));
  SDFHx1_ASAP7_75t_L second_b (.CLK(clk), .D(rst_n), .SE(held), .SI(first1), .QN(second1));
  SDFHx1_ASAP7_75t_L third_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(second1), .QN(scan_out[1]));
  TIELOx1_ASAP7_75t_L tie (.L(held));
endmodule
