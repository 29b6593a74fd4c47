// Sample input and delay line

module sample_delay #(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [47:0]       sample_data,
  input  logic              sample_valid,
  input  logic [DEPTH:1]    stage_valid,
  output logic              current_valid,
  output logic [47:0]       current,
  output logic [47:0]       previous,
  output logic [47:0]       capture_samples,
  output logic [47:0]       capture_history
);

  logic              current_clk;
  logic              previous_clk;
  logic              history_clk;

  // Register the pins
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= sample_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= sample_valid;
    end
  end

  // Keep the previous valid symbol for the filters
  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (current_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (reset) begin
      previous <= '0;
    end else begin
      previous <= current;
    end
  end

  // Delay the samples alongside the pipeline
  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_delay
    logic        incoming_valid;
    logic [47:0] incoming;
    logic        delay_clk;
    logic [47:0] samples;

    if (stage == 1) begin : g_first
      assign incoming_valid = current_valid;
      assign incoming = current;
    end else begin : g_next
      assign incoming_valid = stage_valid[stage-1];
      assign incoming = g_delay[stage-1].samples;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming_valid),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      samples <= incoming;
    end
  end

  assign capture_samples = g_delay[DEPTH].samples;

  // Keep the last valid symbol that left the delay line
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (stage_valid[DEPTH] | reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      capture_history <= '0;
    end else begin
      capture_history <= g_delay[DEPTH].samples;
    end
  end

endmodule
