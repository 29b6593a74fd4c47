// Butterfly FIR

module butterfly_fir #(
  parameter int NUM_TAPS = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic [47:0]      current,
  input  logic [47:0]      previous,
  input  logic [15:0][7:0] tap_real,
  input  logic [15:0][7:0] tap_imag,
  output logic [4:1]       stage_valid,
  output logic [31:0]      symbol
);

  localparam int PRODUCT_BITS = 15;
  localparam int PARTIAL_BITS = 17;
  localparam int SUM_BITS = 18;

  logic                           stage1_clk;
  logic                           stage2_clk;
  logic                           stage3_clk;
  logic                           stage4_clk;
  logic signed [PRODUCT_BITS-1:0] input_real [2][4];
  logic signed [PRODUCT_BITS-1:0] input_imag [2][4];
  logic signed [PRODUCT_BITS-1:0] product_real [4][NUM_TAPS];
  logic signed [PRODUCT_BITS-1:0] product_imag [4][NUM_TAPS];
  logic signed [PARTIAL_BITS-1:0] partial_real_next [4];
  logic signed [PARTIAL_BITS-1:0] partial_imag_next [4];
  logic signed [PARTIAL_BITS-1:0] partial_real [4];
  logic signed [PARTIAL_BITS-1:0] partial_imag [4];
  logic signed [SUM_BITS-1:0]     sum_real [2];
  logic signed [SUM_BITS-1:0]     sum_imag [2];

  // Saturate a rounded sum to 8 bits
  function automatic logic [7:0] round_saturate(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-6:0] rounded;
    rounded = (SUM_BITS-5)'((sum + SUM_BITS'(16)) >>> 5);
    if (rounded > (SUM_BITS-5)'(127)) begin
      return 8'h7f;
    end
    if (rounded < -(SUM_BITS-5)'(128)) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // Pick s1 and s0 of the current symbol, then of the previous one
  for (genvar q = 0; q < 2; q++) begin : g_input
    assign input_real[q][0] = PRODUCT_BITS'(signed'(current[24 + 12*q +: 6]));
    assign input_imag[q][0] = PRODUCT_BITS'(signed'(current[30 + 12*q +: 6]));
    assign input_real[q][1] = PRODUCT_BITS'(signed'(current[12*q +: 6]));
    assign input_imag[q][1] = PRODUCT_BITS'(signed'(current[6 + 12*q +: 6]));
    assign input_real[q][2] = PRODUCT_BITS'(signed'(previous[24 + 12*q +: 6]));
    assign input_imag[q][2] = PRODUCT_BITS'(signed'(previous[30 + 12*q +: 6]));
    assign input_real[q][3] = PRODUCT_BITS'(signed'(previous[12*q +: 6]));
    assign input_imag[q][3] = PRODUCT_BITS'(signed'(previous[6 + 12*q +: 6]));
  end

  // Stage 1: complex products
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  for (genvar f = 0; f < 4; f++) begin : g_filter
    for (genvar n = 0; n < NUM_TAPS; n++) begin : g_tap
      logic signed [PRODUCT_BITS-1:0] coefficient_real;
      logic signed [PRODUCT_BITS-1:0] coefficient_imag;

      assign coefficient_real = PRODUCT_BITS'(signed'(tap_real[4*f + n]));
      assign coefficient_imag = PRODUCT_BITS'(signed'(tap_imag[4*f + n]));

      always_ff @(posedge stage1_clk) begin
        product_real[f][n] <= coefficient_real * input_real[f%2][n] - coefficient_imag * input_imag[f%2][n];
        product_imag[f][n] <= coefficient_real * input_imag[f%2][n] + coefficient_imag * input_real[f%2][n];
      end
    end
  end

  // Leave out the taps beyond NUM_TAPS, which the bank holds at zero
  for (genvar j = 0; j < 16; j++) begin : g_spare
    if (j % 4 >= NUM_TAPS) begin : g_unused
      logic spare_unused;
      assign spare_unused = ^{tap_real[j], tap_imag[j]};
    end
  end

  // Stage 2: one partial sum per filter
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      partial_real_next[f] = '0;
      partial_imag_next[f] = '0;
      for (int n = 0; n < NUM_TAPS; n++) begin
        partial_real_next[f] = partial_real_next[f] + PARTIAL_BITS'(product_real[f][n]);
        partial_imag_next[f] = partial_imag_next[f] + PARTIAL_BITS'(product_imag[f][n]);
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    partial_real <= partial_real_next;
    partial_imag <= partial_imag_next;
  end

  // Stage 3: exact sums per output polarization
  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_sum
    always_ff @(posedge stage3_clk) begin
      sum_real[p] <= SUM_BITS'(partial_real[2*p]) + SUM_BITS'(partial_real[2*p + 1]);
      sum_imag[p] <= SUM_BITS'(partial_imag[2*p]) + SUM_BITS'(partial_imag[2*p + 1]);
    end
  end

  // Stage 4: rounded, saturated symbol
  // It drives the symbol port directly, so it is reset.
  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage_valid[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (reset) begin
      symbol <= '0;
    end else begin
      symbol <= {round_saturate(sum_imag[1]), round_saturate(sum_real[1]), round_saturate(sum_imag[0]), round_saturate(sum_real[0])};
    end
  end

  // Move the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], sample_valid};
    end
  end

endmodule
