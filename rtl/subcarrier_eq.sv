// Subcarrier equalizer partition

// Taps per filter: 4, or 3 for the three-tap derivative, whose design
// descriptions define CURSA_NUM_TAPS for the design and its benches.
`ifndef CURSA_NUM_TAPS
`define CURSA_NUM_TAPS 4
`endif

module subcarrier_eq #(
  parameter int NUM_TAPS = `CURSA_NUM_TAPS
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

  localparam int DEPTH = 8;

  logic             rst_n_pin;
  logic             reset;
  logic [DEPTH:0]   stage_valid;
  logic [47:0]      current;
  logic [47:0]      previous;
  logic [47:0]      capture_samples;
  logic [47:0]      capture_history;
  logic [15:0][7:0] active_real;
  logic [15:0][7:0] active_imag;
  logic [31:0]      derotated;
  logic [7:0]       derotated_cosine;
  logic [7:0]       derotated_sine;
  logic [7:0]       decision;
  logic [31:0]      decided_symbol;
  logic [7:0]       decided_cosine;
  logic [7:0]       decided_sine;
  logic [3:0]       error_sign_bits;
  logic             window_start;
  logic             history_load;
  logic             ram_enable;
  logic             ram_write;
  logic [5:0]       ram_address;
  logic             read_valid;
  logic             busy;
  logic [7:0]       cycle;
  logic [55:0]      write_word;
  logic [55:0]      read_word;
  logic [3:0]       read_spare_unused;
  logic             scan_unused;

  // Register the reset pin
  // In test mode the pin drives the reset directly, so that scan controls it.
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = test_mode ? !rst_n : !rst_n_pin;

  // Chains are stitched in the layout
  assign scan_out = 2'b00;
  assign scan_unused = ^scan_in;

  // Stage 0 and the capture delay
  sample_delay #(
    .DEPTH (DEPTH)
  ) u_sample_delay (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .stage_valid     (stage_valid[DEPTH:1]),
    .current_valid   (stage_valid[0]),
    .current         (current),
    .previous        (previous),
    .capture_samples (capture_samples),
    .capture_history (capture_history)
  );

  // Taps in use
  tap_bank #(
    .NUM_TAPS (NUM_TAPS)
  ) u_tap_bank (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid),
    .tap_commit  (tap_commit),
    .tap_index   (tap_index),
    .tap_real    (tap_real),
    .tap_imag    (tap_imag),
    .active_real (active_real),
    .active_imag (active_imag)
  );

  // Stages 1 to 4
  butterfly_fir #(
    .NUM_TAPS (NUM_TAPS)
  ) u_butterfly_fir (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sample_valid (stage_valid[0]),
    .current      (current),
    .previous     (previous),
    .tap_real     (active_real),
    .tap_imag     (active_imag),
    .stage_valid  (stage_valid[4:1]),
    .symbol       (symbol_data)
  );

  assign symbol_valid = stage_valid[4];

  // Stage 5
  derotator u_derotator (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .phase_data       (phase_data),
    .phase_valid      (phase_valid),
    .symbol_valid     (stage_valid[4]),
    .symbol           (symbol_data),
    .derotated_valid  (stage_valid[5]),
    .derotated        (derotated),
    .derotated_cosine (derotated_cosine),
    .derotated_sine   (derotated_sine)
  );

  // Stages 6 and 7
  sp16qam_slicer u_slicer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .derotated_valid  (stage_valid[5]),
    .derotated        (derotated),
    .derotated_cosine (derotated_cosine),
    .derotated_sine   (derotated_sine),
    .stage_valid      (stage_valid[7:6]),
    .decision         (decision),
    .decided_symbol   (decided_symbol),
    .decided_cosine   (decided_cosine),
    .decided_sine     (decided_sine)
  );

  // Stage 8
  error_sign u_error_sign (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .decided_valid   (stage_valid[7]),
    .decision        (decision),
    .decided_symbol  (decided_symbol),
    .decided_cosine  (decided_cosine),
    .decided_sine    (decided_sine),
    .error_valid     (stage_valid[8]),
    .error_sign_bits (error_sign_bits)
  );

  // Capture window and readback
  capture_control u_capture_control (
    .clk           (clk),
    .reset         (reset),
    .capture_start (capture_start),
    .error_valid   (stage_valid[DEPTH]),
    .window_start  (window_start),
    .history_load  (history_load),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .read_valid    (read_valid),
    .busy          (busy),
    .cycle         (cycle),
    .capture_short (capture_short)
  );

  // Store each word as its error signs over its samples
  assign write_word = {4'b0000, error_sign_bits, capture_samples};
  assign read_spare_unused = read_word[55:52];

  capture_ram u_capture_ram_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_word[27:0]),
    .read_data  (read_word[27:0])
  );

  capture_ram u_capture_ram_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_word[55:28]),
    .read_data  (read_word[55:28])
  );

  // Block gradient
  gradient_accumulator #(
    .NUM_TAPS (NUM_TAPS)
  ) u_gradient_accumulator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .window_start   (window_start),
    .history_load   (history_load),
    .history        (capture_history),
    .read_valid     (read_valid),
    .read_word      (read_word[51:0]),
    .busy           (busy),
    .cycle          (cycle),
    .gradient_valid (gradient_valid),
    .gradient_index (gradient_index),
    .gradient_real  (gradient_real),
    .gradient_imag  (gradient_imag)
  );

endmodule
