// Status crossing into the ring domain

module status_crossing #(
  parameter int WIDTH = 137
) (
  // Main side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] main_word,

  // Ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_word
);

  logic             request;
  logic             main_acknowledge;
  logic             start;
  logic             held_clk;
  logic [WIDTH-1:0] held_word;

  logic             acknowledge;
  logic             acknowledge_seen;
  logic             take;
  logic             ring_main_rst_n;
  logic             clear;

  // Main side: start a new transfer as soon as the last one is acknowledged
  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (main_acknowledge)
  );

  assign start = rst_n & ~request & ~main_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (main_acknowledge) begin
      request <= 1'b0;
    end
  end

  // Held word changes only when a request starts, so it has no reset
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= main_word;
  end

  // Ring side: the synchronized request is the acknowledge. The word is
  // taken one edge after it rises, to save a ring period on every transfer.
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (ring_clk),
    .async_in (request),
    .sync_out (acknowledge)
  );

  always_ff @(posedge ring_clk) begin
    acknowledge_seen <= acknowledge;
  end

  assign take = acknowledge & ~acknowledge_seen;

  // The main reset seen in the ring domain. The ring copy is cleared only
  // while both domains are in reset, so it is defined from power-up, and a
  // ring reset alone leaves it loading at every transfer.
  synchronizer #(.WIDTH(1)) u_main_reset_sync (
    .clk      (ring_clk),
    .async_in (rst_n),
    .sync_out (ring_main_rst_n)
  );

  assign clear = ~ring_rst_n & ~ring_main_rst_n;

  always_ff @(posedge ring_clk) begin
    if (clear) begin
      ring_word <= '0;
    end else if (take) begin
      ring_word <= held_word;
    end
  end

endmodule
