// Status crossing against a changed copy

module status_take_proof (
  input logic       clk,
  input logic       ring_clk,
  input logic       rst_n,
  input logic       ring_rst_n,
  input logic [1:0] main_word
);

  logic [1:0] ring_word;
  logic [1:0] changed_word;

  status_crossing #(.WIDTH(2)) u_status_crossing (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .main_word  (main_word),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_word  (ring_word)
  );

  status_crossing_changed #(.WIDTH(2)) u_changed (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .main_word  (main_word),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_word  (changed_word)
  );

  // Inputs at the last step of the global clock
  logic       clk_before = 1'b0;
  logic       ring_clk_before = 1'b0;
  logic       rst_n_before = 1'b0;
  logic       ring_rst_n_before = 1'b0;
  logic [1:0] main_word_before = 2'b0;

  always @($global_clock) begin
    clk_before <= clk;
    ring_clk_before <= ring_clk;
    rst_n_before <= rst_n;
    ring_rst_n_before <= ring_rst_n;
    main_word_before <= main_word;
  end

  wire clk_rise = clk && !clk_before;
  wire ring_rise = ring_clk && !ring_clk_before;

  // Count clk edges in each ring_clk period, ring_clk edges from power-up and in each reset
  logic [2:0] clk_edges = 3'd0;
  logic [3:0] ring_edges = 4'd0;
  logic [3:0] main_reset_edges = 4'd0;
  logic [3:0] ring_reset_edges = 4'd0;
  logic       crossed = 1'b0;

  always @($global_clock) begin
    if (ring_rise) begin
      clk_edges <= clk_rise ? 3'd1 : 3'd0;
    end else if (clk_rise && clk_edges != 3'd7) begin
      clk_edges <= clk_edges + 3'd1;
    end
    if (ring_rise && ring_edges != 4'd15) ring_edges <= ring_edges + 4'd1;
    if (rst_n) begin
      main_reset_edges <= 4'd0;
    end else if (ring_rise && main_reset_edges != 4'd15) begin
      main_reset_edges <= main_reset_edges + 4'd1;
    end
    if (ring_rst_n) begin
      ring_reset_edges <= 4'd0;
    end else if (ring_rise && ring_reset_edges != 4'd15) begin
      ring_reset_edges <= ring_reset_edges + 4'd1;
    end
    if (ring_edges >= 4'd4 && ring_word != 2'b0) crossed <= 1'b1;
  end

  always @* begin
    // Keep clk the faster clock, with two rising edges or more in each ring_clk period
    if (ring_rise && ring_edges != 4'd0) assume (clk_edges >= 3'd2);

    // Change each reset with its own clock, as the reset tree does, and the main word with clk
    if (!clk_rise) assume (rst_n == rst_n_before && main_word == main_word_before);
    if (!ring_rise) assume (ring_rst_n == ring_rst_n_before);

    // Hold both resets for four ring_clk edges from power-up
    if (ring_edges < 4'd4) assume (!rst_n && !ring_rst_n);

    // Keep each later reset to its minimum length, rst_n 8 and ring_rst_n 4 ring_clk periods
    if (!rst_n_before && rst_n && ring_edges >= 4'd4) assume (main_reset_edges >= 4'd8);
    if (!ring_rst_n_before && ring_rst_n && ring_edges >= 4'd4) assume (ring_reset_edges >= 4'd4);

    // Compare the ring copies after power-up
    if (ring_edges >= 4'd4) assert (ring_word == changed_word);

    // Reach a word that crossed and a ring copy cleared after one
    cover (ring_edges >= 4'd4 && ring_word != 2'b0);
    cover (crossed && ring_word == 2'b0);
  end

endmodule
