// Control crossing into the main domain

module control_crossing #(
  parameter int               WIDTH = 25,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  // Ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_load,
  input  logic [WIDTH-1:0] ring_word,

  // Main side
  input  logic             clk,
  input  logic             control_rst_n,
  input  logic             scan_en,
  output logic [WIDTH-1:0] main_word
);

  logic             pending;
  logic             request;
  logic             ring_acknowledge;
  logic             start;
  logic [WIDTH-1:0] held_word;

  logic             main_request;
  logic             acknowledge;
  logic             take;
  logic             main_clk;

  // Ring side: send again after every served write
  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (ring_acknowledge)
  );

  assign start = pending & ~request & ~ring_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= ring_load | (pending & ~start);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ring_acknowledge) begin
      request <= 1'b0;
    end
  end

  // Held word changes only when a request starts, so it has no reset
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_word <= ring_word;
    end
  end

  // Main side: take the word while raising the acknowledge
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (main_request)
  );

  always_ff @(posedge clk) begin
    acknowledge <= main_request;
  end

  assign take = main_request & ~acknowledge;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (take | ~control_rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!control_rst_n) begin
      main_word <= RESET_WORD;
    end else begin
      main_word <= held_word;
    end
  end

endmodule
