// Subcarrier equalizer partition

module subcarrier_eq #(
  parameter int NUM_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // West: samples
  input  logic [47:0] sample_data,
  input  logic        sample_valid,

  // East: symbols to and phases from carrier recovery
  output logic [31:0] symbol_data,
  output logic        symbol_valid,
  input  logic [9:0]  phase_data,
  input  logic        phase_valid,

  // South: tap broadcast
  input  logic        tap_valid,
  input  logic        tap_commit,
  input  logic [3:0]  tap_index,
  input  logic [7:0]  tap_real,
  input  logic [7:0]  tap_imag,

  // South: capture and gradient return
  input  logic        capture_start,
  output logic        capture_short,
  output logic        gradient_valid,
  output logic [3:0]  gradient_index,
  output logic [13:0] gradient_real,
  output logic [13:0] gradient_imag
);

endmodule
