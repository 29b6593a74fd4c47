// Unknown-output testbench after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.889;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.1;
  localparam int MAIN_RESET_RING_CYCLES = 8;
  localparam int RING_RESET_RING_CYCLES = 4;
  localparam int RUN_CYCLES = 4000;
  localparam int SEED = 11;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = 'x;
  logic [9:0]  scan_out;

  logic [3:0][47:0] sample_data;
  logic [3:0]       sample_valid;
  logic [3:0][31:0] symbol_data;
  logic [3:0]       symbol_valid;
  logic [3:0][9:0]  phase_data;
  logic [3:0]       phase_valid;
  logic [7:0]       ring_rx_data;
  logic             ring_rx_frame;
  logic [7:0]       ring_tx_data;
  logic             ring_tx_frame;

  cursa_eq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sample0_data  (sample_data[0]),
    .sample0_valid (sample_valid[0]),
    .sample1_data  (sample_data[1]),
    .sample1_valid (sample_valid[1]),
    .sample2_data  (sample_data[2]),
    .sample2_valid (sample_valid[2]),
    .sample3_data  (sample_data[3]),
    .sample3_valid (sample_valid[3]),
    .symbol0_data  (symbol_data[0]),
    .symbol0_valid (symbol_valid[0]),
    .symbol1_data  (symbol_data[1]),
    .symbol1_valid (symbol_valid[1]),
    .symbol2_data  (symbol_data[2]),
    .symbol2_valid (symbol_valid[2]),
    .symbol3_data  (symbol_data[3]),
    .symbol3_valid (symbol_valid[3]),
    .phase0_data   (phase_data[0]),
    .phase0_valid  (phase_valid[0]),
    .phase1_data   (phase_data[1]),
    .phase1_valid  (phase_valid[1]),
    .phase2_data   (phase_data[2]),
    .phase2_valid  (phase_valid[2]),
    .phase3_data   (phase_data[3]),
    .phase3_valid  (phase_valid[3]),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame)
  );

  // Clocks, asynchronous to each other
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Drive data unknown and strobes at random
  // The data pins stay X throughout, so that only the strobes and the ring
  // bytes decide what the control outputs do. The ring forwards its bytes,
  // which must therefore be known.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($urandom(SEED));
    sample_data = 'x;
    phase_data = 'x;
  end

  always @(negedge clk) begin
    sample_valid <= 4'($urandom);
    phase_valid <= 4'($urandom);
  end

  always @(negedge ring_clk) begin
    ring_rx_data <= 8'($urandom);
    ring_rx_frame <= ($urandom_range(7) == 0);
  end

  // Watch the control outputs once the resets have acted
  bit watching = 1'b0;
  int main_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int symbols = 0;
  int frames = 0;

  always @(negedge clk) begin
    if (watching) begin
      main_checks++;
      if (!$isunknown(symbol_valid)) symbols += $countones(symbol_valid);
      if ($isunknown(symbol_valid)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("xcheck: symbol_valid is %b at %t", symbol_valid, $realtime);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      ring_checks++;
      frames += (ring_tx_frame === 1'b1);
      if ($isunknown({ring_tx_frame, ring_tx_data})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("xcheck: ring_tx_frame %b, ring_tx_data %b at %t", ring_tx_frame, ring_tx_data,
                   $realtime);
        end
      end
    end
  end

  // Run the resets
  // Both are asserted from power-up, then each alone in mid-traffic, always
  // for exactly its minimum length, and the outputs must stay known
  // throughout.
  localparam real MAIN_RESET_NS = MAIN_RESET_RING_CYCLES * RING_PERIOD_NS;
  localparam real RING_RESET_NS = RING_RESET_RING_CYCLES * RING_PERIOD_NS;

  task automatic main_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xcheck: both resets low, rst_n for %0.0f ns and ring_rst_n for %0.0f ns",
             MAIN_RESET_NS, RING_RESET_NS);
    #(RING_RESET_NS) ring_rst_n = 1'b1;
    #(MAIN_RESET_NS - RING_RESET_NS) rst_n = 1'b1;
    watching = 1'b1;
    $display("xcheck: resets released at %t, watching symbol_valid, ring_tx_frame and ring_tx_data",
             $realtime);

    main_cycles(RUN_CYCLES / 2);
    #0.3;
    $display("xcheck: rst_n alone at %t", $realtime);
    rst_n = 1'b0;
    #(MAIN_RESET_NS) rst_n = 1'b1;

    main_cycles(RUN_CYCLES / 4);
    #0.3;
    $display("xcheck: ring_rst_n alone at %t", $realtime);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS) ring_rst_n = 1'b1;

    main_cycles(RUN_CYCLES / 4);
    $display("xcheck: %0d valid symbols and %0d frame strobes seen", symbols, frames);
    if (unknowns) begin
      $error("xcheck: %0d unknown control outputs", unknowns);
      $display("xcheck: FAIL (%0d unknown in %0d clk and %0d ring_clk checks)", unknowns, main_checks, ring_checks);
    end else if (main_checks == 0 || ring_checks == 0 || symbols == 0 || frames == 0) begin
      $error("xcheck: the outputs never moved, so the run shows nothing");
      $display("xcheck: FAIL (%0d valid symbols, %0d frame strobes)", symbols, frames);
    end else begin
      $display("xcheck: PASS (no unknown in %0d clk and %0d ring_clk checks)", main_checks, ring_checks);
    end
    $finish;
  end

endmodule
