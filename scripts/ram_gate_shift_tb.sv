// RAM clock gate shift testbench

`timescale 1ns/1ps

module ram_gate_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int COUNT_CYCLES = 100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut #(.CHAINS(CHAINS)) dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "ram_pins.svh"

  // Clocks as in the scan shift testbench
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Count rising edges in the reset window (0) and the shift window (1)
  int window = -1;
  int clock_edges [2];
  int edges [2][PINS];
  int enabled [PINS];

  always @(posedge clk) begin
    if (window >= 0) clock_edges[window]++;
  end

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clock[pin]) begin
      if (window >= 0) edges[window][pin]++;
    end
  end

  // Record a finding
  int failures = 0;
  int silent = 0;

  function automatic void fail(string text);
    failures++;
    $display("ram_gate_shift: FAIL %s", text);
  endfunction

  initial begin
    $display("ram_gate_shift: %0d RAM clock pins, %0d reset and %0d shift cycles at %0.1f ns", PINS, RESET_CYCLES,
             COUNT_CYCLES, PERIOD_NS);

    // Keep every RAM idle from the start
    // The enables are decoded from scan flops, so shifting would toggle them.
    // Holding them low leaves the test enable as the only way through a gate.
    hold_rams_idle();

    // Apply reset in function mode, where a gate with its enable low is closed
    @(negedge clk);
    window = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    window = -1;
    rst_n = 1'b1;
    scan_en = 1'b1;
    $display("ram_gate_shift: reset released, scan_en and test_mode at 1");

    // Shift, sampling each enable in the low phase where the gate's latch takes it
    @(negedge clk);
    window = 1;
    for (int cycle = 0; cycle < COUNT_CYCLES; cycle++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (pin_enable[pin] !== 1'b0) enabled[pin]++;
      end
      @(negedge clk);
    end
    window = -1;
    $display("ram_gate_shift: clk rose %0d times in reset and %0d times in shift", clock_edges[0], clock_edges[1]);

    // Judge each pin
    if (clock_edges[0] != RESET_CYCLES || clock_edges[1] != COUNT_CYCLES) begin
      fail($sformatf("clk rose %0d and %0d times in windows of %0d and %0d cycles", clock_edges[0], clock_edges[1],
                     RESET_CYCLES, COUNT_CYCLES));
    end
    for (int pin = 0; pin < PINS; pin++) begin
      bit gated;
      gated = PIN_GATE[pin] != "";
      $display("ram_gate_shift: %s %0d edges in shift, %0d in reset, %s", PIN_NAME[pin], edges[1][pin], edges[0][pin],
               gated ? {"gate ", PIN_GATE[pin]} : "no gate");
      if (enabled[pin] != 0) begin
        fail($sformatf("%s is not idle, its enable was high or unknown in %0d cycles", PIN_NAME[pin], enabled[pin]));
      end
      if (edges[1][pin] == 0) begin
        silent++;
        fail($sformatf("%s saw no edges in %0d shift cycles", PIN_NAME[pin], COUNT_CYCLES));
      end else if (edges[1][pin] != clock_edges[1]) begin
        fail($sformatf("%s saw %0d edges in shift where clk had %0d", PIN_NAME[pin], edges[1][pin], clock_edges[1]));
      end
      if (gated && edges[0][pin] != 0) begin
        fail($sformatf("%s saw %0d edges in reset, where its gate must stay closed", PIN_NAME[pin], edges[0][pin]));
      end else if (!gated && edges[0][pin] != clock_edges[0]) begin
        fail($sformatf("%s saw %0d edges in reset where clk had %0d", PIN_NAME[pin], edges[0][pin], clock_edges[0]));
      end
    end

    if (failures) begin
      $error("ram_gate_shift: %0d findings", failures);
      $display("ram_gate_shift: FAIL (%0d findings, %0d of %0d RAM clock pins without an edge in shift)",
               failures, silent, PINS);
    end else begin
      $display("ram_gate_shift: PASS (%0d RAM clock pins, each %0d edges in %0d shift cycles with every RAM idle)",
               PINS, clock_edges[1], COUNT_CYCLES);
    end
    $finish;
  end

endmodule
