// Sign error

module error_sign (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        decided_valid,
  input  logic [7:0]  decision,
  input  logic [31:0] decided_symbol,
  input  logic [7:0]  decided_cosine,
  input  logic [7:0]  decided_sine,
  output logic        error_valid,
  output logic [3:0]  error_sign_bits
);

  logic              stage8_clk;
  logic signed [8:0] error [4];
  logic [3:0]        sign_next;

  // Take the decision level 32 i - 48 minus the derotated component
  for (genvar k = 0; k < 4; k++) begin : g_error
    logic signed [8:0] decided_level;

    assign decided_level = signed'(9'({decision[2*k +: 2], 5'b10000})) - 9'sd64;
    assign error[k] = decided_level - 9'(signed'(decided_symbol[8*k +: 8]));
  end

  // Turn the error back into the filter frame and keep its signs
  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic signed [17:0] error_in_phase;
    logic signed [17:0] error_quadrature;
    logic signed [17:0] cosine;
    logic signed [17:0] sine;

    assign error_in_phase = 18'(error[2*p]);
    assign error_quadrature = 18'(error[2*p + 1]);
    assign cosine = 18'(signed'(decided_cosine));
    assign sine = 18'(signed'(decided_sine));
    assign sign_next[2*p] = (error_in_phase * cosine - error_quadrature * sine) < 18'sd0;
    assign sign_next[2*p + 1] = (error_quadrature * cosine + error_in_phase * sine) < 18'sd0;
  end

  // Stage 8: error sign bits
  clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (decided_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    error_sign_bits <= sign_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= decided_valid;
    end
  end

endmodule
