// CURSA-EQ partition testbench

`timescale 1ns/1ps

// Taps per filter: 4, or 3 for the three-tap derivative
`ifndef CURSA_NUM_TAPS
`define CURSA_NUM_TAPS 4
`endif

module subcarrier_eq_tb;

  localparam int NUM_TAPS = `CURSA_NUM_TAPS;

  string test;
  int    seed;
  real   period_ns;
  int    cycles;
  bit    test_mode;
  bit    settings_ready = 1'b0;
  real   watchdog_ns = 1.0e9;

  logic clk;
  logic rst_n;
  logic dut_rst_n;
  longint cycle;

  // Stimulus
  logic [47:0] sample_data;
  logic        sample_valid;
  logic [9:0]  phase_data;
  logic        phase_valid;
  logic        tap_valid;
  logic        tap_commit;
  logic [3:0]  tap_index;
  logic [7:0]  tap_real;
  logic [7:0]  tap_imag;
  logic        capture_start;

  // Design outputs
  logic [1:0]  scan_out;
  logic [31:0] dut_symbol_data;
  logic        dut_symbol_valid;
  logic        dut_capture_short;
  logic        dut_gradient_valid;
  logic [3:0]  dut_gradient_index;
  logic [13:0] dut_gradient_real;
  logic [13:0] dut_gradient_imag;

  // Model outputs
  logic [31:0] model_symbol_data;
  logic        model_symbol_valid;
  logic        model_capture_short;
  logic        model_gradient_valid;
  logic [3:0]  model_gradient_index;
  logic [13:0] model_gradient_real;
  logic [13:0] model_gradient_imag;

  // Reset pin
  // Test mode bypasses the partition's reset pin register, so a flop here takes its place and keeps the design in
  // step with the model.
  logic reset_flop = 1'b0;

  always @(posedge clk) begin
    reset_flop <= rst_n;
  end

  assign dut_rst_n = test_mode ? reset_flop : rst_n;

  subcarrier_eq dut (
    .clk            (clk),
    .rst_n          (dut_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .symbol_data    (dut_symbol_data),
    .symbol_valid   (dut_symbol_valid),
    .phase_data     (phase_data),
    .phase_valid    (phase_valid),
    .tap_valid      (tap_valid),
    .tap_commit     (tap_commit),
    .tap_index      (tap_index),
    .tap_real       (tap_real),
    .tap_imag       (tap_imag),
    .capture_start  (capture_start),
    .capture_short  (dut_capture_short),
    .gradient_valid (dut_gradient_valid),
    .gradient_index (dut_gradient_index),
    .gradient_real  (dut_gradient_real),
    .gradient_imag  (dut_gradient_imag)
  );

  subcarrier_eq_model u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .symbol_data    (model_symbol_data),
    .symbol_valid   (model_symbol_valid),
    .phase_data     (phase_data),
    .phase_valid    (phase_valid),
    .tap_valid      (tap_valid),
    .tap_commit     (tap_commit),
    .tap_index      (tap_index),
    .tap_real       (tap_real),
    .tap_imag       (tap_imag),
    .capture_start  (capture_start),
    .capture_short  (model_capture_short),
    .gradient_valid (model_gradient_valid),
    .gradient_index (model_gradient_index),
    .gradient_real  (model_gradient_real),
    .gradient_imag  (model_gradient_imag)
  );

  // Errors and verdict
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic progress(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test, message);
  endtask

  // Clock
  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    cycle = 0;
    wait (settings_ready);
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      cycle++;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Compare every output in every cycle once the reset has reached the outputs
  bit compare = 1'b0;
  int windows = 0;
  int short_windows = 0;
  int valid_symbols = 0;

  // Nonzero writes of each tap index that a commit then took into use
  // They are counted here because a process of their own would move the random streams of the stimulus.
  int tap_writes [16] = '{default: 0};
  bit tap_pending [16] = '{default: 1'b0};

  always @(negedge clk) begin
    if (compare) begin
      for (int j = 0; j < 16; j++) begin
        if (tap_valid && tap_index == 4'(j)) begin
          tap_pending[j] = ({tap_real, tap_imag} != '0);
        end
        if (tap_commit && tap_pending[j]) begin
          tap_writes[j]++;
          tap_pending[j] = 1'b0;
        end
      end
      checks++;
      if (dut_symbol_valid !== model_symbol_valid || dut_symbol_data !== model_symbol_data) begin
        fail($sformatf("cycle %0d: symbol valid %0b data %08h, model expects %0b %08h", cycle, dut_symbol_valid,
                       dut_symbol_data, model_symbol_valid, model_symbol_data));
      end
      if (dut_capture_short !== model_capture_short) begin
        fail($sformatf("cycle %0d: capture_short %0b, model expects %0b", cycle, dut_capture_short,
                       model_capture_short));
      end
      if (dut_gradient_valid !== model_gradient_valid || dut_gradient_index !== model_gradient_index ||
          dut_gradient_real !== model_gradient_real || dut_gradient_imag !== model_gradient_imag) begin
        fail($sformatf("cycle %0d: gradient %0b %0d %04h %04h, model expects %0b %0d %04h %04h", cycle,
                       dut_gradient_valid, dut_gradient_index, dut_gradient_real, dut_gradient_imag,
                       model_gradient_valid, model_gradient_index, model_gradient_real, model_gradient_imag));
      end
      if (model_gradient_valid === 1'b1 && model_gradient_index == 4'd15) begin
        windows++;
      end
      if (model_capture_short === 1'b1) begin
        short_windows++;
      end
      if (model_symbol_valid === 1'b1) begin
        valid_symbols++;
      end
    end
  end

  // Stimulus settings, changed by phase
  int valid_percent;
  int phase_percent;
  int tap_percent;
  int commit_percent;
  int start_percent;
  int sample_range;
  int tap_range;
  bit on_levels;

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // s0 on the 16QAM input levels with random parity, so that at the unity taps every component lies on a level
  function automatic logic [47:0] level_word();
    logic [47:0] word;
    word = random_word(24);
    for (int i = 0; i < 4; i++) begin
      word[6*i +: 6] = 6'(16 * random_between(0, 3) - 24);
    end
    return word;
  endfunction

  function automatic logic [47:0] random_word(input int range);
    logic [47:0] word;
    for (int i = 0; i < 8; i++) begin
      word[6*i +: 6] = 6'(random_between(-range, (range > 31) ? 31 : range));
    end
    return word;
  endfunction

  always @(negedge clk) begin
    if (settings_ready) begin
      sample_valid <= ($urandom_range(99, 0) < valid_percent);
      sample_data <= on_levels ? level_word() : random_word(sample_range);
      phase_valid <= ($urandom_range(99, 0) < phase_percent);
      phase_data <= 10'($urandom);
      tap_valid <= ($urandom_range(99, 0) < tap_percent);
      tap_index <= 4'($urandom);
      tap_real <= 8'(random_between(-tap_range, (tap_range > 127) ? 127 : tap_range));
      tap_imag <= 8'(random_between(-tap_range, (tap_range > 127) ? 127 : tap_range));
      tap_commit <= ($urandom_range(99, 0) < commit_percent);
      capture_start <= ($urandom_range(99, 0) < start_percent);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Outputs are compared through the reset too, since it must reach them in the same cycle as in the model
  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  // Random traffic with starts that often arrive while a window is busy
  task automatic test_random();
    int part;
    part = cycles / 4;

    progress("full rate, unity taps, starts at random");
    valid_percent = 100;
    phase_percent = 5;
    tap_percent = 0;
    commit_percent = 0;
    start_percent = 2;
    sample_range = 24;
    tap_range = 24;

    // Compare from the fourth cycle of the first reset, once it has reached every output
    wait_cycles(4);
    compare = 1'b1;
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(part);

    progress("bubbles, random tap writes and commits, phase words");
    valid_percent = 80;
    phase_percent = 20;
    tap_percent = 30;
    commit_percent = 5;
    start_percent = 1;
    wait_cycles(part);

    progress("main reset in mid-traffic, then sparse input and full-scale samples");
    reset_pulse(3);
    valid_percent = 40;
    sample_range = 32;
    start_percent = 3;
    wait_cycles(part);

    progress("full-range taps that saturate the filter, starts every cycle for a while");
    tap_range = 128;
    tap_percent = 60;
    commit_percent = 20;
    valid_percent = 95;
    for (int i = 0; i < 4; i++) begin
      start_percent = 100;
      wait_cycles(random_between(150, 260));
      start_percent = 0;
      wait_cycles(random_between(150, 260));
    end
    start_percent = 1;
    wait_cycles(part / 2);

    // Every reliability is then 16, so half of the symbols move XI across the threshold that its level selects
    progress("main reset, then symbols on the levels at the unity taps and phase 0");
    tap_percent = 0;
    commit_percent = 0;
    phase_percent = 0;
    valid_percent = 100;
    start_percent = 2;
    on_levels = 1'b1;
    reset_pulse(3);
    wait_cycles(part / 4);
  endtask

  initial begin
    rst_n = 1'b0;
    sample_data = '0;
    sample_valid = 1'b0;
    phase_data = '0;
    phase_valid = 1'b0;
    tap_valid = 1'b0;
    tap_commit = 1'b0;
    tap_index = '0;
    tap_real = '0;
    tap_imag = '0;
    capture_start = 1'b0;
    on_levels = 1'b0;

    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 24000;
    test_mode = $test$plusargs("test_mode");
    void'($urandom(seed));
    watchdog_ns = 2.0 * cycles * period_ns + 2000.0;
    settings_ready = 1'b1;
    $display("%s: seed %0d, clk period %0.3f ns, %0d cycles%s", test, seed, period_ns, cycles,
             test_mode ? ", test mode" : "");
    if (NUM_TAPS != 4) begin
      $display("FIGURE taps_per_filter %0d", NUM_TAPS);
    end

    case (test)
      "random": test_random();
      default:  fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d cycles compared, %0d valid symbols, %0d windows returned, %0d short, %0d errors", test, checks,
             valid_symbols, windows, short_windows, errors);
    if (windows == 0 || short_windows == 0) begin
      fail("the run returned no window, or no short one");
    end

    // Every index, the taps that the partition leaves out included, must have had a nonzero value committed
    for (int j = 0; j < 16; j++) begin
      if (tap_writes[j] == 0) begin
        fail($sformatf("no nonzero write of tap index %0d was committed", j));
      end
    end
    if (NUM_TAPS != 4) begin
      $display("%s: committed nonzero writes of tap 3 of each filter: %0d %0d %0d %0d", test,
               tap_writes[3], tap_writes[7], tap_writes[11], tap_writes[15]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    forever begin
      #1us;
      if ($realtime > watchdog_ns) begin
        $display("ERROR watchdog: %s still running after %0.0f ns", test, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
