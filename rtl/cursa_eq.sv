// CURSA-EQ top

module cursa_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  // West: sample streams
  input  logic [47:0] sample0_data,
  input  logic        sample0_valid,
  input  logic [47:0] sample1_data,
  input  logic        sample1_valid,
  input  logic [47:0] sample2_data,
  input  logic        sample2_valid,
  input  logic [47:0] sample3_data,
  input  logic        sample3_valid,

  // East: equalized symbols
  output logic [31:0] symbol0_data,
  output logic        symbol0_valid,
  output logic [31:0] symbol1_data,
  output logic        symbol1_valid,
  output logic [31:0] symbol2_data,
  output logic        symbol2_valid,
  output logic [31:0] symbol3_data,
  output logic        symbol3_valid,

  // East: phases from carrier recovery
  input  logic [9:0]  phase0_data,
  input  logic        phase0_valid,
  input  logic [9:0]  phase1_data,
  input  logic        phase1_valid,
  input  logic [9:0]  phase2_data,
  input  logic        phase2_valid,
  input  logic [9:0]  phase3_data,
  input  logic        phase3_valid,

  // South: register ring
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame
);

endmodule
