// Derotator

module derotator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [9:0]  phase_data,
  input  logic        phase_valid,
  input  logic        symbol_valid,
  input  logic [31:0] symbol,
  output logic        derotated_valid,
  output logic [31:0] derotated,
  output logic [7:0]  derotated_cosine,
  output logic [7:0]  derotated_sine
);

  logic              phase_clk;
  logic              stage5_clk;
  logic [9:0]        phase;
  logic [7:0]        table_cosine;
  logic [7:0]        table_sine;
  logic [7:0]        lookup_cosine;
  logic [7:0]        lookup_sine;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic [31:0]       rotated;

  // Round a product sum by 7 bits and saturate it to 8 bits
  function automatic logic [7:0] round_saturate(input logic signed [16:0] sum);
    logic signed [9:0] rounded;
    rounded = 10'((sum + 17'sd64) >>> 7);
    if (rounded > 10'sd127) begin
      return 8'h7f;
    end
    if (rounded < -10'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // Hold the latest phase word
  // The pin drives the load enable, so this is the phase pin register.
  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase_data;
    end
  end

  // Look up the cosine and sine of the held phase
  trig_table u_trig_table (
    .phase  (phase),
    .cosine (lookup_cosine),
    .sine   (lookup_sine)
  );

  always_ff @(posedge clk) begin
    table_cosine <= lookup_cosine;
    table_sine <= lookup_sine;
  end

  assign cosine = table_cosine;
  assign sine = table_sine;

  // Stage 5: turn both polarizations by minus the phase
  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic signed [16:0] in_phase;
    logic signed [16:0] quadrature;
    logic signed [16:0] sum_in_phase;
    logic signed [16:0] sum_quadrature;

    assign in_phase = 17'(signed'(symbol[16*p +: 8]));
    assign quadrature = 17'(signed'(symbol[16*p + 8 +: 8]));
    assign sum_in_phase = in_phase * 17'(cosine) + quadrature * 17'(sine);
    assign sum_quadrature = quadrature * 17'(cosine) - in_phase * 17'(sine);
    assign rotated[16*p +: 8] = round_saturate(sum_in_phase);
    assign rotated[16*p + 8 +: 8] = round_saturate(sum_quadrature);
  end

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (symbol_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    derotated <= rotated;
    derotated_cosine <= table_cosine;
    derotated_sine <= table_sine;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      derotated_valid <= 1'b0;
    end else begin
      derotated_valid <= symbol_valid;
    end
  end

endmodule
