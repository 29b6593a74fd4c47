// Joint 4D decision on set-partitioned 16QAM

module sp16qam_slicer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        derotated_valid,
  input  logic [31:0] derotated,
  input  logic [7:0]  derotated_cosine,
  input  logic [7:0]  derotated_sine,
  output logic [7:6]  stage_valid,
  output logic [7:0]  decision,
  output logic [31:0] decided_symbol,
  output logic [7:0]  decided_cosine,
  output logic [7:0]  decided_sine
);

  logic        stage6_clk;
  logic        stage7_clk;
  logic [7:0]  level_next;
  logic [3:0]  middle_next;
  logic [6:0]  reliability_next [4];
  logic [7:0]  level;
  logic [3:0]  middle;
  logic [6:0]  reliability [4];
  logic [31:0] sliced_symbol;
  logic [7:0]  sliced_cosine;
  logic [7:0]  sliced_sine;
  logic        parity;
  logic [3:0]  weakest;
  logic [7:0]  decision_next;

  // Stage 6: level index, threshold and reliability of each component
  for (genvar k = 0; k < 4; k++) begin : g_component
    logic signed [7:0] value;
    logic signed [8:0] distance;

    assign value = derotated[8*k +: 8];
    assign level_next[2*k +: 2] = (value < -8'sd32) ? 2'd0 : (value < 8'sd0) ? 2'd1 : (value < 8'sd32) ? 2'd2 : 2'd3;
    assign middle_next[k] = (value >= -8'sd16) && (value < 8'sd16);
    assign distance = (value >= 8'sd16) ? 9'(value) - 9'sd32 : (value >= -8'sd16) ? 9'(value) : 9'(value) + 9'sd32;
    assign reliability_next[k] = (distance < 9'sd0) ? 7'(-distance) : 7'(distance);
  end

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (derotated_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    level <= level_next;
    middle <= middle_next;
    reliability <= reliability_next;
    sliced_symbol <= derotated;
    sliced_cosine <= derotated_cosine;
    sliced_sine <= derotated_sine;
  end

  // Stage 7: on odd parity move the least reliable component across its threshold
  assign parity = level[0] ^ level[2] ^ level[4] ^ level[6];

  // Break ties towards the lower component
  assign weakest[0] = (reliability[0] <= reliability[1]) && (reliability[0] <= reliability[2]) && (reliability[0] <= reliability[3]);
  assign weakest[1] = (reliability[1] < reliability[0]) && (reliability[1] <= reliability[2]) && (reliability[1] <= reliability[3]);
  assign weakest[2] = (reliability[2] < reliability[0]) && (reliability[2] < reliability[1]) && (reliability[2] <= reliability[3]);
  assign weakest[3] = (reliability[3] < reliability[0]) && (reliability[3] < reliability[1]) && (reliability[3] < reliability[2]);

  // Flip 1 and 2 at the middle threshold, otherwise 0 and 1 or 2 and 3
  for (genvar k = 0; k < 4; k++) begin : g_decision
    assign decision_next[2*k +: 2] = (parity && weakest[k]) ? level[2*k +: 2] ^ {middle[k], 1'b1} : level[2*k +: 2];
  end

  clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    decision <= decision_next;
    decided_symbol <= sliced_symbol;
    decided_cosine <= sliced_cosine;
    decided_sine <= sliced_sine;
  end

  // Move the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6], derotated_valid};
    end
  end

endmodule
