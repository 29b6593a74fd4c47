// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int SEED = 7;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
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

  // Clocks
  // ring_clk runs a quarter period behind clk, so that a chain that mixes the
  // two clocks takes a bit twice or not at all and fails.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Longest chain sets the run
  function automatic int longest();
    int result;
    result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = 3 * longest() + 4;

  logic stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Build each chain's pattern, then its complement, then random fill
  initial begin
    void'($urandom(SEED));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < LENGTH[chain]) begin
          stimulus[chain][cycle] = $urandom_range(1);
        end else if (cycle < 2 * LENGTH[chain]) begin
          stimulus[chain][cycle] = !stimulus[chain][cycle - LENGTH[chain]];
        end else begin
          stimulus[chain][cycle] = $urandom_range(1);
        end
      end
    end
  end

  // Count mismatches of one chain at a given delay
  // A bit that enters before edge t leaves after edge t + delay - 1.
  function automatic int mismatches(int chain, int delay, bit inverted, output int unknown);
    int count;
    count = 0;
    unknown = 0;
    for (int cycle = 0; cycle < 2 * LENGTH[chain]; cycle++) begin
      int at = cycle + delay - 1;
      if (at >= CYCLES) break;
      if ($isunknown(observed[chain][at])) begin
        unknown++;
        count++;
      end else if (observed[chain][at] !== (stimulus[chain][cycle] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shift
  int failures;
  int checked;

  initial begin
    failures = 0;
    checked = 0;
    $display("scan_shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "not inverting");
    end
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Judge each chain at its own length and parity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int errors;
      errors = mismatches(chain, LENGTH[chain], INVERTS[chain], unknown);
      checked += 2 * LENGTH[chain];
      if (errors == 0) begin
        $display("scan_shift: chain %0d passes, %0d bits out after exactly %0d cycles", chain,
                 2 * LENGTH[chain], LENGTH[chain]);
        continue;
      end
      failures++;
      $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong, %0d of them unknown", chain, errors,
               2 * LENGTH[chain], unknown);

      // Tell a wrong length or parity from lost bits
      for (int delay = 1; delay <= CYCLES - 2 * LENGTH[chain]; delay++) begin
        int unknown_here;
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (mismatches(chain, delay, inverted, unknown_here) == 0) begin
            $display("scan_shift: chain %0d shifts cleanly with %0d flops, %s", chain, delay,
                     inverted ? "inverting" : "not inverting");
          end
        end
      end
    end

    if (failures) begin
      $error("scan_shift: %0d chains lose or invert bits", failures);
      $display("scan_shift: FAIL (%0d of %0d chains lose or invert bits)", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS (%0d chains, %0d bits, none lost or inverted)", CHAINS, checked);
    end
    $finish;
  end

endmodule
