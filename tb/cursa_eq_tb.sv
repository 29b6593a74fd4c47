// CURSA-EQ top-level testbench

`timescale 1ns/1ps

module cursa_eq_tb;

  localparam int MODELS = 3;
  localparam real RING_PERIOD_NS = 10.0;

  typedef enum int {VALID_OFF, VALID_FULL, VALID_ONE_IN_8, VALID_ONE_IN_3, VALID_STARVED, VALID_MANUAL} valid_mode_t;
  typedef enum int {DATA_QAM, DATA_CHANNEL, DATA_CONSTANT} data_mode_t;

  // ------------------------------------------------------------------
  // Run settings
  string test;
  int    seed;
  real   period_ns;
  bit    settings_ready = 1'b0;
  bit    model_only;
  bit    test_mode;
  int    main_reset_cycles;
  int    ring_reset_cycles;
  int    lag_max;
  int    lags [MODELS];

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic dut_rst_n;
  logic dut_ring_rst_n;

  // Stimulus
  logic [47:0] sample_data [4];
  logic        sample_valid [4];
  logic [9:0]  phase_data [4];
  logic        phase_valid [4];
  logic [7:0]  ring_rx_data;
  logic        ring_rx_frame;

  // Design outputs
  logic [31:0] dut_symbol_data [4];
  logic        dut_symbol_valid [4];
  logic [7:0]  dut_tx_data;
  logic        dut_tx_frame;
  logic [9:0]  scan_out;

  // Model outputs
  logic [31:0] model_symbol_data [MODELS][4];
  logic        model_symbol_valid [MODELS][4];
  logic [7:0]  model_tx_data [MODELS];
  logic        model_tx_frame [MODELS];
  logic        model_tx_status [MODELS];
  logic [7:0]  model_tx_status_address [MODELS];

  // What the bench measures: the design, or the first model when run alone
  logic [31:0] symbol_data [4];
  logic        symbol_valid [4];
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      symbol_data[k] = model_only ? model_symbol_data[0][k] : dut_symbol_data[k];
      symbol_valid[k] = model_only ? model_symbol_valid[0][k] : dut_symbol_valid[k];
    end
    ring_tx_data = model_only ? model_tx_data[0] : dut_tx_data;
    ring_tx_frame = model_only ? model_tx_frame[0] : dut_tx_frame;
  end

  // ------------------------------------------------------------------
  // Reset pins
  // Test mode bypasses the design's reset synchronizers. Two flops in front of each pin then take their place, so
  // that the design leaves reset in the same cycle as the model.
  logic [1:0] main_reset_flops = 2'b00;
  logic [1:0] ring_reset_flops = 2'b00;

  always @(posedge clk) begin
    main_reset_flops <= {main_reset_flops[0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_reset_flops <= {ring_reset_flops[0], ring_rst_n};
  end

  assign dut_rst_n = test_mode ? main_reset_flops[1] : rst_n;
  assign dut_ring_rst_n = test_mode ? ring_reset_flops[1] : ring_rst_n;

  // ------------------------------------------------------------------
  // Design
  cursa_eq dut (
    .clk           (clk),
    .rst_n         (dut_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (dut_ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (10'b0),
    .scan_out      (scan_out),
    .sample0_data  (sample_data[0]),
    .sample0_valid (sample_valid[0]),
    .sample1_data  (sample_data[1]),
    .sample1_valid (sample_valid[1]),
    .sample2_data  (sample_data[2]),
    .sample2_valid (sample_valid[2]),
    .sample3_data  (sample_data[3]),
    .sample3_valid (sample_valid[3]),
    .symbol0_data  (dut_symbol_data[0]),
    .symbol0_valid (dut_symbol_valid[0]),
    .symbol1_data  (dut_symbol_data[1]),
    .symbol1_valid (dut_symbol_valid[1]),
    .symbol2_data  (dut_symbol_data[2]),
    .symbol2_valid (dut_symbol_valid[2]),
    .symbol3_data  (dut_symbol_data[3]),
    .symbol3_valid (dut_symbol_valid[3]),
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
    .ring_tx_data  (dut_tx_data),
    .ring_tx_frame (dut_tx_frame)
  );

  // ------------------------------------------------------------------
  // Models, one for each control crossing lag
  for (genvar i = 0; i < MODELS; i++) begin : g_model
    cursa_eq_model u_model (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .ring_clk               (ring_clk),
      .ring_rst_n             (ring_rst_n),
      .control_lag            (lags[i]),
      .sample_data            (sample_data),
      .sample_valid           (sample_valid),
      .symbol_data            (model_symbol_data[i]),
      .symbol_valid           (model_symbol_valid[i]),
      .phase_data             (phase_data),
      .phase_valid            (phase_valid),
      .ring_rx_data           (ring_rx_data),
      .ring_rx_frame          (ring_rx_frame),
      .ring_tx_data           (model_tx_data[i]),
      .ring_tx_frame          (model_tx_frame[i]),
      .ring_tx_status         (model_tx_status[i]),
      .ring_tx_status_address (model_tx_status_address[i])
    );
  end

  function automatic bit model_status_ok(input int i, input logic [7:0] address, input logic [15:0] value);
    case (i)
      0: return g_model[0].u_model.status_ok(address, value, g_model[0].u_model.status_read_ns,
                                             g_model[0].u_model.status_read_time_ns);
      1: return g_model[1].u_model.status_ok(address, value, g_model[1].u_model.status_read_ns,
                                             g_model[1].u_model.status_read_time_ns);
      default: return g_model[2].u_model.status_ok(address, value, g_model[2].u_model.status_read_ns,
                                                   g_model[2].u_model.status_read_time_ns);
    endcase
  endfunction

  function automatic logic [15:0] model_status_now(input int i, input logic [7:0] address);
    case (i)
      0: return g_model[0].u_model.status_now(address);
      1: return g_model[1].u_model.status_now(address);
      default: return g_model[2].u_model.status_now(address);
    endcase
  endfunction

  // Status history of each model's main side, in real time
  localparam int STATUS_HISTORY = 64;
  localparam real STATUS_MIN_AGE_NS = 2.5 * RING_PERIOD_NS;

  logic [15:0] history_value [MODELS][9][STATUS_HISTORY];
  real         history_start [MODELS][9][STATUS_HISTORY];
  int          history_count [MODELS][9];

  always @(negedge clk) begin
    for (int i = 0; i < MODELS; i++) begin
      for (int r = 0; r < 9; r++) begin
        logic [15:0] value;
        int count;
        value = model_status_now(i, 8'(3 + r));
        count = history_count[i][r];
        if (count == 0 || history_value[i][r][(count - 1) % STATUS_HISTORY] !== value) begin
          history_value[i][r][count % STATUS_HISTORY] = value;
          history_start[i][r][count % STATUS_HISTORY] = $realtime;
          history_count[i][r] = count + 1;
        end
      end
    end
  end

  // A status word reaches byte 2 of a read at least 3 ring_clk periods after the main side loaded it, through two
  // synchronizer flops, the take and the ring node's register. The limit leaves half a period for the clock phases.
  function automatic bit status_old_enough(input int i, input logic [7:0] address, input logic [15:0] value,
                                           input real read_time_ns);
    int r;
    int first;
    r = int'(address) - 3;
    if (value == 16'h0000 && read_time_ns - g_model[0].u_model.ring_reset_end_ns < 8.0 * RING_PERIOD_NS) begin
      return 1;
    end
    first = (history_count[i][r] > STATUS_HISTORY) ? history_count[i][r] - STATUS_HISTORY : 0;
    for (int n = history_count[i][r] - 1; n >= first; n--) begin
      if (history_value[i][r][n % STATUS_HISTORY] == value &&
          history_start[i][r][n % STATUS_HISTORY] <= read_time_ns - STATUS_MIN_AGE_NS) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Time since the newest main-side change to the value, for messages
  function automatic real status_age(input logic [7:0] address, input logic [15:0] value, input real read_time_ns);
    int r;
    r = int'(address) - 3;
    for (int n = history_count[0][r] - 1; n >= 0 && n >= history_count[0][r] - STATUS_HISTORY; n--) begin
      if (history_value[0][r][n % STATUS_HISTORY] == value) begin
        return read_time_ns - history_start[0][r][n % STATUS_HISTORY];
      end
    end
    return -1.0;
  endfunction

  real watchdog_ns = 1.0e9;

  // ------------------------------------------------------------------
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

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  longint cycle;
  longint ring_cycle;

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

  initial begin
    int offset_ps;
    ring_clk = 1'b0;
    ring_cycle = 0;
    wait (settings_ready);
    offset_ps = 1000 + (seed * 7919) % 8000;
    #(offset_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      ring_cycle++;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  // ------------------------------------------------------------------
  // Comparison of every output in every cycle
  bit          compare_main;
  bit          compare_ring;
  bit [MODELS-1:0] match;
  bit          tx_have_high [MODELS];
  logic [7:0]  tx_high [MODELS];
  int          status_reads = 0;
  real         youngest_status_ns = 1.0e9;

  task automatic count_status_read();
    status_reads++;
  endtask

  task automatic realign();
    match = '1;
  endtask

  always @(negedge clk) begin
    if (compare_main && !model_only) begin
      bit [MODELS-1:0] previous_match;
      string detail;
      previous_match = match;
      detail = "";
      for (int i = 0; i < MODELS; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (match[i] && (model_symbol_valid[i][k] !== dut_symbol_valid[k] ||
                           (model_symbol_data[i][k] !== dut_symbol_data[k]))) begin
            match[i] = 1'b0;
            detail = $sformatf("cycle %0d: symbol%0d_valid %0b data %08h, model (lag %0d) expects valid %0b data %08h",
                               cycle, k, dut_symbol_valid[k], dut_symbol_data[k], lags[i],
                               model_symbol_valid[i][k], model_symbol_data[i][k]);
            if (dut_symbol_valid[k] === 1'b0 && model_symbol_valid[i][k] === 1'b0 && model_symbol_data[i][k] == 0) begin
              detail = {detail, " (symbol data not cleared by the main reset)"};
            end
          end
        end
      end
      if (match == '0 && previous_match != '0) begin
        fail($sformatf("design and model disagree at %s", detail));
        realign();
      end
    end
  end

  always @(negedge ring_clk) begin
    if (compare_ring && !model_only) begin
      if (model_tx_status[0]) begin
        if (!tx_have_high[0]) begin
          tx_high[0] = dut_tx_data;
          tx_have_high[0] = 1'b1;
        end else begin
          bit accepted;
          bit old_enough;
          logic [15:0] value;
          real read_time_ns;
          real age_ns;
          value = {tx_high[0], dut_tx_data};
          read_time_ns = g_model[0].u_model.status_read_time_ns;
          age_ns = status_age(model_tx_status_address[0], value, read_time_ns);
          accepted = 1'b0;
          old_enough = 1'b0;
          for (int i = 0; i < MODELS; i++) begin
            if (match[i] && model_status_ok(i, model_tx_status_address[0], value)) begin
              accepted = 1'b1;
            end
            if (match[i] && status_old_enough(i, model_tx_status_address[0], value, read_time_ns)) begin
              old_enough = 1'b1;
            end
          end
          count_status_read();
          check(accepted, $sformatf("ring cycle %0d: status register %02h read %04h, which the main side did not hold in the last 8 ring_clk periods (now %04h)",
                                    ring_cycle, model_tx_status_address[0], value,
                                    g_model[0].u_model.status_now(model_tx_status_address[0])));
          if (accepted && age_ns >= 0.0 && age_ns < youngest_status_ns) begin
            youngest_status_ns = age_ns;
          end
          check(!accepted || old_enough,
                $sformatf("ring cycle %0d: status register %02h read %04h, which the main side took up only %0.1f ns before byte 2, under the %0.1f ns that the crossing needs",
                          ring_cycle, model_tx_status_address[0], value, age_ns, STATUS_MIN_AGE_NS));
          tx_have_high[0] = 1'b0;
        end
        check(dut_tx_frame === model_tx_frame[0], $sformatf("ring cycle %0d: ring_tx_frame %0b, model expects %0b",
                                                         ring_cycle, dut_tx_frame, model_tx_frame[0]));
      end else begin
        tx_have_high[0] = 1'b0;
        check(dut_tx_frame === model_tx_frame[0] && dut_tx_data === model_tx_data[0],
              $sformatf("ring cycle %0d: ring_tx %0b/%02h, model expects %0b/%02h", ring_cycle,
                        dut_tx_frame, dut_tx_data, model_tx_frame[0], model_tx_data[0]));
      end
    end
  end

  // ------------------------------------------------------------------
  // Sample and phase stimulus
  valid_mode_t valid_mode [4];
  data_mode_t  data_mode [4];
  logic [47:0] constant_word [4];
  int          phase_percent [4];
  int          phase_spread [4];
  bit          phase_on_bubble [4];
  int          group_slot [4];
  int          group_bubble [4];
  int          point [4][4];
  int          next_point [4][4];
  int          previous_point [4][4];

  function automatic int clip6(input int value);
    return (value > 31) ? 31 : (value < -32) ? -32 : value;
  endfunction

  function automatic int round_real(input real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic int noise(input int size);
    return int'($urandom_range(2 * size, 0)) - size;
  endfunction

  // A random point of the 128-point set, levels -24, -8, 8, 24
  task automatic random_point(output int components [4]);
    int index [4];
    for (int i = 0; i < 3; i++) begin
      index[i] = int'($urandom_range(3, 0));
    end
    index[3] = 2 * int'($urandom_range(1, 0)) + ((index[0] ^ index[1] ^ index[2]) & 1);
    for (int i = 0; i < 4; i++) begin
      components[i] = 16 * index[i] - 24;
    end
  endtask

  function automatic logic [47:0] pack_word(input int components [8]);
    logic [47:0] word;
    for (int i = 0; i < 8; i++) begin
      word[6*i +: 6] = 6'(clip6(components[i]));
    end
    return word;
  endfunction

  // Two-tap T/2 channel with polarization crosstalk; s1 carries no intersymbol interference
  localparam real CHANNEL_GAIN = 0.75;
  localparam real CHANNEL_ECHO = 0.3;
  localparam real CROSS_RE = 0.15;
  localparam real CROSS_IM = 0.10;

  function automatic logic [47:0] channel_word(input int current [4], input int previous [4]);
    real r [4];
    real t [4];
    int  components [8];
    // s0: the symbol and its echo
    for (int i = 0; i < 4; i++) begin
      t[i] = current[i] + CHANNEL_ECHO * previous[i];
    end
    for (int p = 0; p < 2; p++) begin
      int o;
      o = 1 - p;
      r[2*p] = t[2*p] + CROSS_RE * t[2*o] - CROSS_IM * t[2*o+1];
      r[2*p+1] = t[2*p+1] + CROSS_RE * t[2*o+1] + CROSS_IM * t[2*o];
    end
    for (int i = 0; i < 4; i++) begin
      components[i] = round_real(CHANNEL_GAIN * r[i]) + noise(1);
    end
    // s1: the held symbol through both taps
    for (int i = 0; i < 4; i++) begin
      t[i] = (1.0 + CHANNEL_ECHO) * current[i];
    end
    for (int p = 0; p < 2; p++) begin
      int o;
      o = 1 - p;
      r[2*p] = t[2*p] + CROSS_RE * t[2*o] - CROSS_IM * t[2*o+1];
      r[2*p+1] = t[2*p+1] + CROSS_RE * t[2*o+1] + CROSS_IM * t[2*o];
    end
    for (int i = 0; i < 4; i++) begin
      components[4 + i] = round_real(CHANNEL_GAIN * r[i]) + noise(1);
    end
    return pack_word(components);
  endfunction

  function automatic logic [47:0] qam_word(input int current [4], input int following [4]);
    int components [8];
    for (int i = 0; i < 4; i++) begin
      components[i] = current[i] + noise(2);
      components[4 + i] = (current[i] + following[i]) / 2 + noise(2);
    end
    return pack_word(components);
  endfunction

  function automatic bit valid_now(input int k);
    case (valid_mode[k])
      VALID_FULL:     return 1'b1;
      VALID_ONE_IN_8: return group_slot[k] != group_bubble[k];
      VALID_ONE_IN_3: return group_slot[k] != group_bubble[k];
      VALID_STARVED:  return $urandom_range(3, 0) == 0;
      default:        return 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      int group;
      bit valid;
      int p [4];
      int q [4];
      group = (valid_mode[k] == VALID_ONE_IN_3) ? 3 : 8;
      if (group_slot[k] >= group - 1) begin
        group_slot[k] = 0;
        group_bubble[k] = int'($urandom_range(group - 1, 0));
      end else begin
        group_slot[k]++;
      end

      valid = valid_now(k);
      if (valid_mode[k] != VALID_MANUAL) begin
        sample_valid[k] <= valid;
        if (valid) begin
          // Advance the symbol sequence
          for (int i = 0; i < 4; i++) begin
            previous_point[k][i] = point[k][i];
            point[k][i] = next_point[k][i];
          end
          random_point(q);
          for (int i = 0; i < 4; i++) begin
            next_point[k][i] = q[i];
            p[i] = point[k][i];
          end
          case (data_mode[k])
            DATA_QAM:      sample_data[k] <= qam_word(p, q);
            DATA_CHANNEL:  sample_data[k] <= channel_word(p, previous_point[k]);
            DATA_CONSTANT: sample_data[k] <= constant_word[k];
            default:       sample_data[k] <= '0;
          endcase
        end else begin
          sample_data[k] <= {16'($urandom), 32'($urandom)};
        end
      end

      // Phase words, some in bubble cycles
      if (phase_percent[k] >= 0) begin
        bit send;
        send = (int'($urandom_range(99, 0)) < phase_percent[k]) ||
               (phase_on_bubble[k] && valid_mode[k] != VALID_MANUAL && !valid);
        phase_valid[k] <= send;
        phase_data[k] <= (phase_spread[k] >= 512) ? 10'($urandom) : 10'(noise(phase_spread[k]));
      end
    end
  end

  // ------------------------------------------------------------------
  // Output statistics
  longint valid_outputs [4];
  longint statistics_cycles;
  real    distance_sum [4];
  longint distance_count [4];

  function automatic int decision_distance(input logic [31:0] word);
    int total;
    int v;
    int best;
    int level;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      v = int'($signed(word[8*i +: 8]));
      best = 1000;
      for (int l = 0; l < 4; l++) begin
        level = 32 * l - 48;
        if ((v > level ? v - level : level - v) < best) begin
          best = (v > level) ? v - level : level - v;
        end
      end
      total += best;
    end
    return total;
  endfunction

  always @(negedge clk) begin
    statistics_cycles++;
    for (int k = 0; k < 4; k++) begin
      if (symbol_valid[k] === 1'b1) begin
        valid_outputs[k]++;
        distance_sum[k] += decision_distance(symbol_data[k]) / 4.0;
        distance_count[k]++;
      end
    end
  end

  task automatic clear_statistics();
    statistics_cycles = 0;
    for (int k = 0; k < 4; k++) begin
      valid_outputs[k] = 0;
      distance_sum[k] = 0.0;
      distance_count[k] = 0;
    end
  endtask

  function automatic real mean_distance(input int k);
    return (distance_count[k] == 0) ? 0.0 : distance_sum[k] / distance_count[k];
  endfunction

  // ------------------------------------------------------------------
  // Register ring access
  task automatic ring_byte(input logic [7:0] data, input logic frame);
    @(negedge ring_clk);
    ring_rx_data <= data;
    ring_rx_frame <= frame;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) begin
      ring_byte(8'($urandom), 1'b0);
    end
  endtask

  // Send a frame of up to four bytes; a shorter one is cut by whatever follows
  task automatic ring_frame(input bit write, input bit done, input int hop, input logic [7:0] address,
                            input logic [15:0] data, input int length = 4);
    ring_byte({write, done, 6'(hop)}, 1'b1);
    if (length > 1) ring_byte(address, 1'b0);
    if (length > 2) ring_byte(data[15:8], 1'b0);
    if (length > 3) ring_byte(data[7:0], 1'b0);
  endtask

  // Send one frame and return what comes back: returned[b] is the byte sent in slot b - 2
  event ring_last_byte_sent;

  task automatic ring_transfer(input bit write, input bit done, input int hop, input logic [7:0] address,
                               input logic [15:0] data, output logic [7:0] returned [6], output logic strobes [6]);
    for (int b = 0; b < 6; b++) begin
      @(negedge ring_clk);
      returned[b] = ring_tx_data;
      strobes[b] = ring_tx_frame;
      case (b)
        0: begin ring_rx_data <= {write, done, 6'(hop)}; ring_rx_frame <= 1'b1; end
        1: begin ring_rx_data <= address; ring_rx_frame <= 1'b0; end
        2: begin ring_rx_data <= data[15:8]; ring_rx_frame <= 1'b0; end
        3: begin ring_rx_data <= data[7:0]; ring_rx_frame <= 1'b0; -> ring_last_byte_sent; end
        default: begin ring_rx_data <= 8'($urandom); ring_rx_frame <= 1'b0; end
      endcase
    end
  endtask

  // Served access, with the returned header checked
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value);
    logic [7:0] returned [6];
    logic       strobes [6];
    ring_transfer(write, 1'b0, 0, address, data, returned, strobes);
    value = {returned[4], returned[5]};
    check(strobes[2] === 1'b1 && strobes[3] === 1'b0 && strobes[4] === 1'b0 && strobes[5] === 1'b0 &&
          returned[2] === {write, 1'b1, 6'd0} && returned[3] === address,
          $sformatf("served frame to %02h came back as %0b/%02h %0b/%02h", address, strobes[2], returned[2],
                    strobes[3], returned[3]));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    ring_access(1'b1, address, data, value);
    check(value == data, $sformatf("write of %04h to %02h came back with data %04h", data, address, value));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'($urandom), value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    check(value === expected, $sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // Main cycle n is bench cycle cycle0 + n
  longint cycle0;
  longint first_output [4];

  task automatic main_release();
    rst_n <= 1'b1;
    cycle0 = cycle + 3;
    for (int k = 0; k < 4; k++) begin
      first_output[k] = -1;
    end
  endtask

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && first_output[k] < 0 && symbol_valid[k] === 1'b1) begin
        first_output[k] = cycle - cycle0;
      end
    end
  end

  task automatic main_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    main_release();
  endtask

  // Cycles from a buffer read to the east register, one more for the west column's symbol station
  function automatic int read_latency(input int k);
    return (k < 2) ? 8 : 7;
  endfunction

  // Add the input register, the buffer write and the read decision
  function automatic int pin_latency(input int k);
    return 3 + read_latency(k);
  endfunction

  // At full rate from cycle 0, the word that reaches the threshold is at the pin in cycle threshold - 1
  function automatic longint first_symbol_cycle(input int k, input int threshold);
    return threshold - 1 + pin_latency(k);
  endfunction

  task automatic wait_main_cycle(input longint n);
    while (cycle < cycle0 + n) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // Program the control registers, let them settle, then restart the main domain
  task automatic program_quietly(input logic [15:0] control, input logic [15:0] threshold, input logic [15:0] step);
    ring_write(8'h00, control);
    ring_write(8'h01, threshold);
    ring_write(8'h02, step);
    expect_register(8'h00, control & 16'h003F);
    expect_register(8'h01, threshold & 16'h00FF);
    expect_register(8'h02, step);
    ring_idle(10);
    main_reset_pulse(main_reset_cycles);
    realign();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Both resets asserted from time zero, then released at the given lengths
  task automatic start_up(input int ring_cycles, input int main_cycles);
    fork
      begin
        repeat (6) @(negedge clk);
        compare_main = 1'b1;
      end
      begin
        repeat (3) @(negedge ring_clk);
        compare_ring = 1'b1;
        repeat (ring_cycles - 3) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      begin
        repeat (main_cycles) @(negedge clk);
        main_release();
      end
    join
  endtask

  task automatic set_traffic(input valid_mode_t valid, input data_mode_t data);
    for (int k = 0; k < 4; k++) begin
      valid_mode[k] = valid;
      data_mode[k] = data;
    end
  endtask

  task automatic set_phases(input int percent, input int spread);
    for (int k = 0; k < 4; k++) begin
      phase_percent[k] = percent;
      phase_spread[k] = spread;
    end
  endtask

  function automatic logic [15:0] status_value(input logic [7:0] address);
    return g_model[0].u_model.status_now(address);
  endfunction

  task automatic progress(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test, message);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // Read every status register once, through the window check
  task automatic read_status_registers(output logic [15:0] values [9]);
    for (int r = 0; r < 9; r++) begin
      ring_read(8'(3 + r), values[r]);
    end
  endtask

  // Sustained workload at full rate with adaptation running
  task automatic test_workload();
    logic [15:0] values [9];
    longint total;
    int refresh_max;
    int expected_max [4];
    expected_max = '{256, 295, 343, 391};
    watchdog_ns = 6000.0;
    set_traffic(VALID_FULL, DATA_QAM);
    set_phases(5, 2);
    start_up(5, main_reset_cycles + 20);
    progress("main domain out of reset, full input rate on all four subcarriers");

    wait_main_cycle(200);
    clear_statistics();
    fork
      wait_main_cycle(4200);
      begin
        wait_main_cycle(1200);
        progress("reading status and refresh registers");
        read_status_registers(values);
      end
    join

    total = 0;
    for (int k = 0; k < 4; k++) begin
      total += valid_outputs[k];
    end
    $display("FIGURE symbols_per_cycle %0.3f", real'(total) / real'(statistics_cycles));
    check(total == 4 * statistics_cycles, $sformatf("%0d valid symbols in %0d cycles", total, statistics_cycles));

    check(values[0] == 16'h0100, $sformatf("STATUS reads %04h, expected 0100", values[0]));
    refresh_max = 0;
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("subcarrier %0d: %0d commits, longest refresh interval %0d cycles", k, values[1 + k],
                         values[5 + k]));
      check(values[5 + k] == expected_max[k], $sformatf("REFRESH_MAX %0d reads %0d, expected %0d", k,
                                                        values[5 + k], expected_max[k]));
      check(values[1 + k] >= 4, $sformatf("REFRESH_COUNT %0d reads %0d", k, values[1 + k]));
      if (values[5 + k] > refresh_max) begin
        refresh_max = values[5 + k];
      end
    end
    $display("FIGURE tap_refresh_cycles %0d", refresh_max);
    check(refresh_max <= 512, "a subcarrier's taps went more than 512 cycles without a refresh");
    $display("FIGURE cycles %0d", cycle);
  endtask

  localparam int LEVEL_COMPONENTS [8] = '{8, 8, 8, -8, 8, 8, 8, -8};

  // Convergence on a known two-tap channel with crosstalk
  task automatic test_converge();
    real initial_distance [4];
    real final_distance [4];
    watchdog_ns = 12000.0;
    set_traffic(VALID_FULL, DATA_CHANNEL);
    set_phases(0, 0);
    start_up(5, main_reset_cycles + 20);
    progress("programming acquisition shift 12, tracking shift 9, 12 acquisition blocks");
    program_quietly(16'h0001, 16'h0008, 16'h0C9C);

    wait_main_cycle(20);
    clear_statistics();
    wait_main_cycle(260);
    for (int k = 0; k < 4; k++) begin
      initial_distance[k] = mean_distance(k);
    end
    progress($sformatf("before adaptation: mean distance from the nearest level %0.2f %0.2f %0.2f %0.2f",
                       initial_distance[0], initial_distance[1], initial_distance[2], initial_distance[3]));

    for (int step = 1; step <= 6; step++) begin
      clear_statistics();
      wait_main_cycle(260 + step * 1024);
      progress($sformatf("cycle %0d: mean distance %0.2f %0.2f %0.2f %0.2f", step * 1024 + 260,
                         mean_distance(0), mean_distance(1), mean_distance(2), mean_distance(3)));
      if ($test$plusargs("show_taps")) begin
        string line;
        line = "";
        for (int j = 0; j < 16; j++) begin
          line = {line, $sformatf(" %0d,%0d", $signed(g_model[0].u_model.store_real[j][27:20]),
                                  $signed(g_model[0].u_model.store_imag[j][27:20]))};
        end
        progress({"subcarrier 0 taps:", line});
      end
    end
    for (int k = 0; k < 4; k++) begin
      final_distance[k] = mean_distance(k);
      check(final_distance[k] < 0.5 * initial_distance[k] && final_distance[k] < 4.0,
            $sformatf("subcarrier %0d did not converge: mean distance %0.2f before, %0.2f after", k, initial_distance[k],
                      final_distance[k]));
    end

    // Every reliability is 16 on the levels, so odd parity moves XI, and XI at 16 goes to 48
    progress("symbol 16 16 16 -16 on the levels at the unity taps, odd parity, shift 15");
    for (int k = 0; k < 4; k++) begin
      constant_word[k] = pack_word(LEVEL_COMPONENTS);
    end
    set_traffic(VALID_FULL, DATA_CONSTANT);

    // Change STEP only once adaptation is off and the last window's taps are written, where the lag cannot show
    ring_write(8'h00, 16'h0000);
    ring_idle(40);
    ring_write(8'h02, 16'hFFFF);
    ring_idle(10);
    program_quietly(16'h0001, 16'h0008, 16'hFFFF);
    wait_main_cycle(800);
  endtask

  // Bursty input with one bubble in every group of the given size, from time zero or after a main reset
  task automatic bursty(input valid_mode_t mode, input int group, input bit from_start = 1'b1);
    logic [15:0] values [9];
    watchdog_ns = $realtime + 6000.0;
    set_traffic(mode, DATA_QAM);
    set_phases(10, 512);
    phase_on_bubble = '{1'b0, 1'b1, 1'b0, 1'b1};
    if (from_start) start_up(5, main_reset_cycles + 20);
    program_quietly(16'h0001, 16'h0004, 16'hFFCC);
    progress($sformatf("one bubble in %0d on all four subcarriers, phase words also in bubble cycles", group));
    wait_main_cycle(100);
    clear_statistics();
    wait_main_cycle(2600);
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("subcarrier %0d: %0.3f symbols per cycle", k, real'(valid_outputs[k]) / real'(statistics_cycles)));
      check(valid_outputs[k] * group >= statistics_cycles * (group - 1) - 2 * group &&
            valid_outputs[k] * group <= statistics_cycles * (group - 1) + 2 * group,
            $sformatf("subcarrier %0d: %0d symbols in %0d cycles with one bubble in %0d", k, valid_outputs[k],
                      statistics_cycles, group));
    end
    read_status_registers(values);
    check(values[0][3:0] == 4'h0, "overflow flag set");
    if (group == 8) begin
      check(values[0][7:4] == 4'h0, "a window with one bubble in 8 was short");
    end
  endtask

  // Phase words at random, in bubble cycles and next to them, with a large step
  task automatic test_phase();
    watchdog_ns = 6000.0;
    valid_mode = '{VALID_ONE_IN_3, VALID_ONE_IN_8, VALID_STARVED, VALID_ONE_IN_8};
    data_mode = '{DATA_QAM, DATA_QAM, DATA_QAM, DATA_QAM};
    set_phases(30, 512);
    phase_on_bubble = '{1'b1, 1'b1, 1'b0, 1'b1};
    start_up(5, main_reset_cycles + 20);
    program_quietly(16'h0001, 16'h0002, 16'hFFCC);
    progress("random phase words, many of them in bubble cycles");
    wait_main_cycle(2800);
  endtask

  // Starved input, short windows and the flag clear bit
  task automatic test_starved();
    logic [15:0] value;
    watchdog_ns = 8000.0;
    valid_mode = '{VALID_STARVED, VALID_OFF, VALID_FULL, VALID_ONE_IN_8};
    data_mode = '{DATA_QAM, DATA_QAM, DATA_QAM, DATA_QAM};
    set_phases(5, 2);
    start_up(5, main_reset_cycles + 20);
    program_quietly(16'h0001, 16'h0001, 16'h04CB);
    progress("subcarrier 0 starved, 1 without input, 2 at full rate, 3 with one bubble in 8");

    wait_main_cycle(800);
    ring_read(8'h03, value);
    progress($sformatf("STATUS %04h", value));
    check(value == 16'h0130, $sformatf("STATUS reads %04h, expected 0130 (short windows on 0 and 1)", value));

    progress("flag clear set");
    ring_write(8'h00, 16'h0003);
    ring_idle(25);
    ring_read(8'h03, value);
    check(value == 16'h0100, $sformatf("STATUS reads %04h with flag clear set, expected 0100", value));
    wait_cycles(600);
    ring_read(8'h03, value);
    check(value == 16'h0100, $sformatf("STATUS reads %04h with flag clear held, expected 0100", value));

    progress("subcarrier 1 gets input, then flag clear released");
    valid_mode[1] = VALID_FULL;
    wait_cycles(400);
    ring_write(8'h00, 16'h0001);
    wait_cycles(700);
    ring_read(8'h03, value);
    check(value == 16'h0110, $sformatf("STATUS reads %04h, expected 0110 (short window on 0 only)", value));
    ring_read(8'h05, value);
    check(value >= 5, $sformatf("REFRESH_COUNT 1 reads %0d", value));
    wait_cycles(600);
  endtask

  // First symbol of every subcarrier after a main reset
  task automatic expect_first_outputs(input int threshold, input string when);
    for (int k = 0; k < 4; k++) begin
      longint expected;
      expected = first_symbol_cycle(k, threshold);
      check(first_output[k] == expected, $sformatf("subcarrier %0d: first symbol in cycle %0d %s, expected %0d", k,
                                                   first_output[k], when, expected));
    end
  endtask

  // Every control register written, then each reset alone in mid-traffic
  task automatic test_control_resets();
    logic [15:0] value;
    logic [15:0] values [9];
    watchdog_ns = 16000.0;
    set_traffic(VALID_FULL, DATA_QAM);
    set_phases(5, 2);
    start_up(5, main_reset_cycles + 20);
    progress("writing CONTROL, THRESHOLD 148 and STEP, with unlisted bits set");
    program_quietly(16'hFFC1, 16'hFF94, 16'h0396);
    check(first_output[0] < 0, "output before the threshold was reached");

    // Take a threshold above 128 as 128: every buffer starts full and drops the sample of that cycle, and the
    // first window of subcarrier 0 closes before its buffer has started
    wait_main_cycle(140);
    expect_first_outputs(128, "with threshold 148");
    wait_main_cycle(1200);
    read_status_registers(values);
    check(values[0] == 16'h011F, $sformatf("STATUS reads %04h after starts at a full buffer, expected 011F",
                                           values[0]));

    progress("THRESHOLD 20 written after the first start");
    ring_write(8'h01, 16'hFF14);
    ring_idle(10);

    progress("rst_n alone in mid-traffic");
    main_reset_pulse(main_reset_cycles);
    expect_register(8'h00, 16'h0001);
    expect_register(8'h01, 16'h0014);
    expect_register(8'h02, 16'h0396);
    expect_first_outputs(20, "after rst_n with threshold 20");
    wait_main_cycle(1100);
    ring_read(8'h07, value);
    check(value == 4, $sformatf("REFRESH_COUNT 3 reads %0d after rst_n, expected 4", value));
    ring_read(8'h03, value);
    check(value == 16'h0100, $sformatf("STATUS reads %04h after rst_n, expected 0100", value));

    progress("adaptation disabled in mid-traffic");
    ring_write(8'h00, 16'h0000);
    wait_cycles(400);
    ring_read(8'h04, values[0]);
    wait_cycles(400);
    ring_read(8'h04, values[1]);
    check(values[0] == values[1], $sformatf("REFRESH_COUNT 0 went from %0d to %0d with adaptation off", values[0],
                                            values[1]));
    expect_register(8'h00, 16'h0000);

    // The write is served while rst_n is low and has crossed before the release
    progress("rst_n with adaptation off, THRESHOLD 200 written during it");
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h01, 16'h00C8);
    ring_idle(10);
    @(negedge clk);
    main_release();
    realign();
    wait_main_cycle(140);
    expect_first_outputs(128, "with threshold 200 written during rst_n");
    wait_main_cycle(700);
    ring_read(8'h04, value);
    check(value == 1, $sformatf("REFRESH_COUNT 0 reads %0d with adaptation off, expected 1", value));
    ring_read(8'h03, value);
    check(value == 16'h010F, $sformatf("STATUS reads %04h after starts at a full buffer, expected 010F", value));

    progress("ring_rst_n alone in mid-traffic, with a write during it");
    fork
      ring_reset_pulse(ring_reset_cycles);
      begin
        @(negedge ring_clk);
        ring_frame(1'b1, 1'b0, 0, 8'h01, 16'h0005);
      end
    join
    @(negedge ring_clk);
    expect_register(8'h00, 16'h0001);
    expect_register(8'h01, 16'h0008);
    expect_register(8'h02, 16'h10B7);
    wait_cycles(1400);
    ring_read(8'h07, value);
    check(value >= 3, $sformatf("REFRESH_COUNT 3 reads %0d after the ring reset, adaptation did not resume", value));

    // The first adaptation commit closes an interval that began at the initialization, over 900 cycles back
    read_status_registers(values);
    for (int k = 0; k < 4; k++) begin
      check(values[5 + k] > 900, $sformatf("REFRESH_MAX %0d reads %0d after adaptation resumed, expected over 900", k,
                                           values[5 + k]));
    end
    progress($sformatf("model lags still matching: %b", match));
  endtask

  // rst_n at its minimum length, started in each cycle of a control write's handshake
  task automatic test_reset_handshake();
    logic [15:0] value;
    int threshold;
    int offsets;
    watchdog_ns = 40000.0;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 96;
    set_traffic(VALID_FULL, DATA_QAM);
    set_phases(5, 2);
    start_up(5, main_reset_cycles + 20);
    program_quietly(16'h0001, 16'h0004, 16'h10B7);
    wait_main_cycle(100);
    for (int offset = 0; offset < offsets; offset++) begin
      threshold = 1 + (offset * 5) % 23;
      fork
        ring_write(8'h01, 16'(threshold));
        begin
          @(ring_last_byte_sent);
          @(posedge ring_clk);
          @(posedge ring_clk);
          repeat (offset) @(negedge clk);
          main_reset_pulse(main_reset_cycles);
        end
      join
      wait_main_cycle(threshold + 12);
      check(first_output[0] == first_symbol_cycle(0, threshold),
            $sformatf("offset %0d: first symbol in cycle %0d, expected %0d", offset, first_output[0],
                      first_symbol_cycle(0, threshold)));
      if (offset % 4 == 0) begin
        expect_register(8'h01, 16'(threshold));
        ring_read(8'h03 + 8'(offset % 12), value);
      end
      if (offset % 16 == 0) begin
        progress($sformatf("offset %0d of %0d", offset, offsets));
      end
    end
    wait_cycles(600);
    ring_read(8'h04, value);
    check(value >= 2, $sformatf("REFRESH_COUNT 0 reads %0d after the sweep", value));
  endtask

  // A constant-sign gradient drives taps to both accumulator limits
  task automatic test_tap_limits();
    int components [8];
    longint reached;
    int blocks;
    watchdog_ns = 13000.0;
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 36;
    components = '{-1, -1, 0, 0, 0, 0, 0, 0};
    for (int k = 0; k < 4; k++) begin
      constant_word[k] = pack_word(components);
    end
    set_traffic(VALID_FULL, DATA_CONSTANT);
    set_phases(0, 0);
    start_up(5, main_reset_cycles + 20);
    progress("shift 15 for every block, input -1-j on X s0 only");
    program_quietly(16'h0001, 16'h0008, 16'hFFFF);
    reached = -1;
    for (int block = 1; block <= blocks; block++) begin
      wait_main_cycle(256 + 256 * block + 210);
      if (block % 4 == 0) begin
        progress($sformatf("block %0d: h_xx[1] %07h, h_yx[1] %07h on subcarrier 3", block,
                           g_model[0].u_model.store_real[16 * 3 + 1], g_model[0].u_model.store_real[16 * 3 + 9]));
      end
      if (reached < 0 && g_model[0].u_model.store_real[16 * 3 + 9] == 28'h8000000) begin
        reached = block;
      end
    end
    check(reached > 0 && reached <= blocks - 3, $sformatf("the negative limit was reached in block %0d", reached));
    for (int k = 0; k < 4; k++) begin
      check(g_model[0].u_model.store_real[16 * k + 1] == 28'h7FFFFFF &&
            g_model[0].u_model.store_real[16 * k + 3] == 28'h7FFFFFF &&
            g_model[0].u_model.store_real[16 * k + 9] == 28'h8000000 &&
            g_model[0].u_model.store_real[16 * k + 11] == 28'h8000000,
            $sformatf("subcarrier %0d accumulators are not at their limits", k));
      check(symbol_data[k] == 32'h0808F8F8, $sformatf("subcarrier %0d: symbol %08h at the limits, expected 0808F8F8", k,
                                                      symbol_data[k]));
    end

    // Full-scale samples on the saturated taps drive the filter and the derotator into saturation
    progress("full-scale samples and random phases on the saturated taps");
    set_traffic(VALID_FULL, DATA_QAM);
    set_phases(20, 512);
    wait_cycles(700);

    test_counter_limits();
  endtask

  // Refresh intervals past 65535 cycles, and block counts past 255
  task automatic test_counter_limits();
    logic [15:0] values [9];
    longint enabled;
    progress("adaptation off and no input for 65600 cycles");
    watchdog_ns = $realtime + 125000.0;
    set_traffic(VALID_OFF, DATA_QAM);
    set_phases(0, 0);
    program_quietly(16'h0000, 16'h0008, 16'hFFD0);
    wait_main_cycle(65600);
    read_status_registers(values);
    for (int k = 0; k < 4; k++) begin
      check(values[1 + k] == 1 && values[5 + k] == 17 + 16 * k,
            $sformatf("subcarrier %0d: REFRESH_COUNT %0d and REFRESH_MAX %0d with adaptation off, expected 1 and %0d",
                      k, values[1 + k], values[5 + k], 17 + 16 * k));
    end

    // Acquisition shift 0 keeps the taps still for 255 blocks; a block count that wrapped would return to it
    progress("adaptation on: 255 blocks at acquisition shift 0, then tracking shift 13");
    set_traffic(VALID_FULL, DATA_QAM);
    ring_write(8'h00, 16'h0001);
    enabled = cycle - cycle0;
    wait_main_cycle(enabled + 1000);
    read_status_registers(values);
    for (int k = 0; k < 4; k++) begin
      check(values[5 + k] == 16'hFFFF, $sformatf("REFRESH_MAX %0d reads %0d after 65600 cycles without a commit", k,
                                                 values[5 + k]));
    end
    for (int block = 32; block <= 260; block += 32) begin
      wait_main_cycle(enabled + 256 * block);
      progress($sformatf("block %0d: block count %0d on subcarrier 0", block, g_model[0].u_model.block_count[0]));
    end
    wait_main_cycle(enabled + 256 * 262);
    read_status_registers(values);
    for (int k = 0; k < 4; k++) begin
      check(values[1 + k] >= 258, $sformatf("REFRESH_COUNT %0d reads %0d after 262 frames, expected at least 258", k,
                                            values[1 + k]));
    end
    check(g_model[0].u_model.block_count[0] == 255, $sformatf("model block count %0d, expected 255",
                                                              g_model[0].u_model.block_count[0]));
  endtask

  logic [15:0] ring_value;

  // Phase words in the cycle before and the first cycle after a main reset
  task automatic phase_around_release();
    repeat (2) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      phase_valid[k] <= 1'b1;
      phase_data[k] <= 10'd256;
    end
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      phase_valid[k] <= 1'b1;
      phase_data[k] <= 10'(k * 3);
    end
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      phase_valid[k] <= 1'b0;
      phase_data[k] <= 10'($urandom);
    end
  endtask

  // Access in the first ring cycle after the ring reset ends
  task automatic ring_reset_with_access(input logic [15:0] threshold);
    fork
      ring_reset_pulse(ring_reset_cycles);
      begin
        repeat (ring_reset_cycles - 4) @(negedge ring_clk);
        ring_frame(1'b1, 1'b0, 0, 8'h01, 16'h0055);
      end
    join
    @(negedge ring_clk);
    ring_write(8'h01, threshold);
    expect_register(8'h01, threshold);
    expect_register(8'h00, 16'h0001);
  endtask

  // Each reset alone and both together at their minimum lengths, from a random start
  task automatic test_resets();
    watchdog_ns = 16000.0;
    set_traffic(VALID_FULL, DATA_QAM);
    set_phases(-1, 0);
    progress("both resets at their minimum lengths from the start state");
    fork
      start_up(ring_reset_cycles, main_reset_cycles);
      begin
        repeat (main_reset_cycles - 1) @(negedge clk);
        phase_around_release();
      end
      begin
        @(negedge ring_clk);
        ring_frame(1'b1, 1'b0, 0, 8'h01, 16'h0055);
        @(negedge ring_clk);
        ring_read(8'h00, ring_value);
        check(ring_value == 16'h0001, $sformatf("CONTROL reads %04h in the first frame after reset", ring_value));
        expect_register(8'h01, 16'h0008);
      end
    join
    wait_main_cycle(500);

    for (int round = 0; round < 2; round++) begin
      progress("ring_rst_n alone in mid-traffic");
      ring_reset_with_access(16'h000C);
      ring_idle(4);

      progress("rst_n alone in mid-traffic");
      fork
        main_reset_pulse(main_reset_cycles);
        begin
          repeat (main_reset_cycles) @(negedge clk);
          phase_around_release();
        end
      join
      wait_main_cycle(24);
      check(first_output[1] == first_symbol_cycle(1, 12),
            $sformatf("first symbol in cycle %0d with threshold 12, expected %0d", first_output[1],
                      first_symbol_cycle(1, 12)));
      ring_write(8'h01, 16'h0008);
      ring_idle(8 + round * 3);
      wait_main_cycle(500);

      progress("both resets together at their minimum lengths");
      fork
        main_reset_pulse(main_reset_cycles);
        begin
          repeat (main_reset_cycles) @(negedge clk);
          phase_around_release();
        end
        begin
          ring_reset_pulse(ring_reset_cycles);
          @(negedge ring_clk);
          ring_read(8'h02, ring_value);
          check(ring_value == 16'h10B7, $sformatf("STEP reads %04h in the first frame after reset", ring_value));
        end
      join
      wait_main_cycle(500 + round * 37);
    end
  endtask

  // Sample buffer: threshold start, restart after running empty, starts at a full buffer and the overflow flag
  task automatic single_sample(input int k, output longint sent);
    @(negedge clk);
    sample_valid[k] <= 1'b1;
    sample_data[k] <= {16'($urandom), 32'($urandom)};
    sent = cycle - cycle0;
    @(negedge clk);
    sample_valid[k] <= 1'b0;
  endtask

  task automatic test_buffer();
    logic [15:0] value;
    longint sent;
    longint switched;
    watchdog_ns = 16000.0;
    valid_mode = '{VALID_FULL, VALID_ONE_IN_3, VALID_STARVED, VALID_OFF};
    data_mode = '{DATA_QAM, DATA_QAM, DATA_QAM, DATA_QAM};
    set_phases(5, 2);
    start_up(5, main_reset_cycles + 20);
    progress("start threshold 100");
    program_quietly(16'h0001, 16'd100, 16'h10B7);
    wait_main_cycle(115);
    check(first_output[0] == first_symbol_cycle(0, 100),
          $sformatf("first symbol in cycle %0d with threshold 100, expected %0d", first_output[0],
                    first_symbol_cycle(0, 100)));
    check(first_output[3] < 0, "output from a subcarrier without input");
    wait_main_cycle(700);
    check(first_output[2] > 300, $sformatf("starved subcarrier started in cycle %0d", first_output[2]));

    // Subcarriers 0 to 2 have started, so the new threshold reaches only subcarrier 3
    progress("THRESHOLD 128 written after the first starts, then full-rate input on subcarrier 3");
    ring_write(8'h01, 16'd128);
    ring_idle(10);
    valid_mode[3] = VALID_FULL;
    switched = cycle - cycle0;

    progress("input stopped until the buffer runs empty, then single samples");
    valid_mode[0] = VALID_MANUAL;
    sample_valid[0] <= 1'b0;
    wait_cycles(150);
    for (int i = 0; i < 3; i++) begin
      single_sample(0, sent);
      while (cycle - cycle0 < sent + pin_latency(0)) @(negedge clk);
      check(symbol_valid[0] === 1'b1, $sformatf("sample in cycle %0d gave no symbol %0d cycles later", sent,
                                                pin_latency(0)));
      wait_cycles(20 + i);
    end
    valid_mode[0] = VALID_FULL;
    check(first_output[3] >= switched + first_symbol_cycle(3, 128) &&
          first_output[3] <= switched + first_symbol_cycle(3, 128) + 1,
          $sformatf("subcarrier 3 started in cycle %0d with input from cycle %0d, expected %0d cycles later",
                    first_output[3], switched, first_symbol_cycle(3, 128)));
    wait_cycles(100);

    // Subcarrier 3 started full, and dropped the sample of that cycle
    ring_read(8'h03, value);
    check(value[3:0] == 4'h8, $sformatf("STATUS reads %04h, expected overflow on subcarrier 3 only", value));
    wait_cycles(300);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h8, $sformatf("STATUS reads %04h, the overflow flag of subcarrier 3 is not sticky", value));

    progress("flag clear set for 25 ring cycles, then released");
    ring_write(8'h00, 16'h0003);
    ring_idle(25);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS reads %04h with flag clear set, expected no overflow", value));
    ring_write(8'h00, 16'h0001);
    wait_cycles(400);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS reads %04h after flag clear, expected no overflow", value));

    progress("start threshold 127 at full rate");
    valid_mode = '{VALID_FULL, VALID_FULL, VALID_ONE_IN_8, VALID_FULL};
    program_quietly(16'h0001, 16'd127, 16'h10B7);
    wait_main_cycle(140);
    check(first_output[0] == first_symbol_cycle(0, 127),
          $sformatf("first symbol in cycle %0d with threshold 127, expected %0d", first_output[0],
                    first_symbol_cycle(0, 127)));
    wait_main_cycle(900);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS reads %04h, an overflow was flagged", value));

    // Flag clear held through the main reset and the full start, so the drops set no flag
    progress("start threshold 255 (acting as 128) at full rate with flag clear held");
    program_quietly(16'h0003, 16'd255, 16'h10B7);
    wait_main_cycle(140);
    check(first_output[0] == first_symbol_cycle(0, 128) && first_output[1] == first_symbol_cycle(1, 128) &&
          first_output[3] == first_symbol_cycle(3, 128),
          $sformatf("first symbols in cycles %0d %0d %0d with threshold 255, expected %0d %0d %0d", first_output[0],
                    first_output[1], first_output[3], first_symbol_cycle(0, 128), first_symbol_cycle(1, 128),
                    first_symbol_cycle(3, 128)));
    wait_main_cycle(300);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS reads %04h with flag clear held, expected no overflow", value));
    ring_write(8'h00, 16'h0001);
    wait_cycles(400);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS reads %04h after flag clear was released, expected no overflow",
                                        value));

    progress("start threshold 0, a single sample in cycle 0");
    valid_mode[0] = VALID_MANUAL;
    sample_valid[0] <= 1'b0;
    fork
      program_quietly(16'h0001, 16'd0, 16'h10B7);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        repeat (2) @(negedge clk);
        single_sample(0, sent);
      end
    join
    wait_main_cycle(14);
    check(sent == 0, $sformatf("sample sent in cycle %0d", sent));
    check(first_output[0] == first_symbol_cycle(0, 1),
          $sformatf("first symbol in cycle %0d with threshold 0, expected %0d", first_output[0],
                    first_symbol_cycle(0, 1)));
    valid_mode[0] = VALID_FULL;
    wait_main_cycle(500);
  endtask

  // Register ring: forwarding, hop counts, done and cut frames, unused and read-only addresses
  task automatic expect_forwarded(input bit write, input bit done, input int hop, input logic [7:0] address,
                                  input logic [15:0] data);
    logic [7:0] returned [6];
    logic       strobes [6];
    logic [7:0] header;
    ring_transfer(write, done, hop, address, data, returned, strobes);
    header = done ? {write, done, 6'(hop)} : {write, 1'b0, 6'(hop - 1)};
    check(strobes[2] === 1'b1 && returned[2] === header && returned[3] === address && returned[4] === data[15:8] &&
          returned[5] === data[7:0],
          $sformatf("frame %0b/%0b/%0d to %02h came back as %02h %02h %02h %02h", write, done, hop, address,
                    returned[2], returned[3], returned[4], returned[5]));
  endtask

  // Byte 2 of a read is taken 3.5 ring_clk periods after its header is driven
  localparam real BYTE2_AFTER_HEADER_NS = 3.5 * RING_PERIOD_NS;

  // Read each REFRESH_COUNT 16 to 30 ns after it changes, while the new count is still crossing
  task automatic reads_after_commits(input int reads);
    logic [15:0] previous_count;
    logic [15:0] value;
    real target_ns;
    int k;
    k = 0;
    for (int n = 0; n < reads; n++) begin
      previous_count = status_value(8'(4 + k));
      while (status_value(8'(4 + k)) == previous_count) @(negedge clk);

      // Aim at the next subcarrier's commit, 64 cycles later
      k = (k + 1) % 4;
      target_ns = $realtime + 64 * period_ns + 16.0 + 1.5 * (n % 4);
      @(negedge ring_clk);
      while ($realtime + RING_PERIOD_NS + BYTE2_AFTER_HEADER_NS < target_ns) @(negedge ring_clk);
      ring_read(8'(4 + k), value);
      k = (k + 1) % 4;
    end
  endtask

  task automatic test_ring();
    logic [15:0] value;
    watchdog_ns = 12000.0;
    set_traffic(VALID_FULL, DATA_QAM);
    valid_mode[2] = VALID_ONE_IN_3;
    set_phases(5, 512);
    phase_on_bubble[2] = 1'b1;
    start_up(5, main_reset_cycles + 20);
    program_quietly(16'h0001, 16'h0008, 16'h10B7);

    progress("frames for other nodes");
    for (int i = 0; i < 12; i++) begin
      expect_forwarded(i % 2 == 0, 1'b0, (i < 6) ? i + 1 : 63 - i, 8'(i % 3), 16'($urandom));
    end
    progress("done frames");
    for (int i = 0; i < 8; i++) begin
      expect_forwarded(i % 2 == 1, 1'b1, int'($urandom_range(63, 0)), 8'(i % 4), 16'($urandom));
    end
    expect_register(8'h00, 16'h0001);
    expect_register(8'h01, 16'h0008);
    expect_register(8'h02, 16'h10B7);

    progress("cut frames");
    for (int length = 1; length <= 3; length++) begin
      ring_frame(1'b1, 1'b0, 0, 8'h01, 16'h0033, length);
      ring_frame(1'b1, 1'b0, 0, 8'h02, 16'h1234, length);
      ring_frame(1'b0, 1'b0, 0, 8'h03, 16'h0000, (length < 3) ? length : 2);
    end
    expect_register(8'h01, 16'h0008);
    expect_register(8'h02, 16'h10B7);
    ring_frame(1'b0, 1'b0, 0, 8'h01, 16'h0000, 2);
    expect_register(8'h00, 16'h0001);

    progress("unused addresses");
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = (i < 4) ? 8'h0C + 8'(i * 21) : 8'hF0 + 8'(i * 7);
      ring_write(address, 16'($urandom));
      expect_register(address, 16'h0000);
    end

    progress("writes to read-only registers");
    for (int address = 3; address <= 11; address++) begin
      ring_write(8'(address), 16'hFFFF);
      ring_read(8'(address), value);
    end
    ring_read(8'h03, value);
    check((value & 16'h010F) == 16'h0100, $sformatf("STATUS reads %04h after writes to it", value));
    expect_register(8'h00, 16'h0001);

    progress("thresholds written in mid-traffic, back-to-back frames");
    for (int i = 0; i < 10; i++) begin
      value = 16'($urandom_range(255, 0));
      ring_write(8'h01, value);
      expect_register(8'h01, value);
      ring_frame(1'b0, 1'b0, int'($urandom_range(3, 1)), 8'h01, 16'($urandom));
      ring_frame(1'b1, 1'b1, 0, 8'h02, 16'($urandom));
      ring_idle(int'($urandom_range(2, 0)));
    end

    progress("status reads just after commits");
    reads_after_commits(24);
    wait_cycles(300);
  endtask

  // ------------------------------------------------------------------
  // Run control
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_rx_data = '0;
    ring_rx_frame = 1'b0;
    compare_main = 1'b0;
    compare_ring = 1'b0;
    match = '1;
    for (int i = 0; i < MODELS; i++) begin
      tx_have_high[i] = 1'b0;
      for (int r = 0; r < 9; r++) begin
        history_count[i][r] = 0;
      end
    end
    seed = -1;
    for (int k = 0; k < 4; k++) begin
      sample_data[k] = '0;
      sample_valid[k] = 1'b0;
      phase_data[k] = '0;
      phase_valid[k] = 1'b0;
      valid_mode[k] = VALID_OFF;
      data_mode[k] = DATA_QAM;
      constant_word[k] = '0;
      phase_percent[k] = 0;
      phase_spread[k] = 0;
      phase_on_bubble[k] = 1'b0;
      group_slot[k] = 0;
      group_bubble[k] = 0;
      for (int i = 0; i < 4; i++) begin
        point[k][i] = 8;
        next_point[k][i] = 8;
        previous_point[k][i] = 8;
      end
    end
    clear_statistics();
    for (int k = 0; k < 4; k++) begin
      first_output[k] = -1;
    end
    cycle0 = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    model_only = $test$plusargs("model_only");
    test_mode = $test$plusargs("test_mode");
    void'($urandom(seed));

    main_reset_cycles = int'($ceil(8.0 * RING_PERIOD_NS / period_ns));
    ring_reset_cycles = 4;
    lag_max = int'($floor(8.0 * RING_PERIOD_NS / period_ns)) - 1;
    lags[0] = 1;
    lags[1] = lag_max / 2;
    lags[2] = lag_max;
    settings_ready = 1'b1;
    $display("%s: seed %0d, clk period %0.3f ns, rst_n minimum %0d cycles, control lags %0d %0d %0d%s%s",
             test, seed, period_ns, main_reset_cycles, lags[0], lags[1], lags[2],
             model_only ? ", model alone" : "", test_mode ? ", test mode" : "");

    case (test)
      "workload":        test_workload();
      "converge":        test_converge();
      "bursty8":         bursty(VALID_ONE_IN_8, 8);
      "bursty3":         bursty(VALID_ONE_IN_3, 3);
      "bursty":          begin
                           bursty(VALID_ONE_IN_8, 8);
                           bursty(VALID_ONE_IN_3, 3, 1'b0);
                         end
      "starved":         test_starved();
      "control_resets":  test_control_resets();
      "reset_handshake": test_reset_handshake();
      "tap_limits":      test_tap_limits();
      "resets":          test_resets();
      "phase":           test_phase();
      "buffer":          test_buffer();
      "ring":            test_ring();
      default:           fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d checks, %0d status reads%s, %0d errors, models matching %b", test, checks, status_reads,
             (status_reads > 0) ? $sformatf(" (youngest value %0.1f ns)", youngest_status_ns) : "", errors, match);
    if (model_only) begin
      $display("MODEL ONLY");
    end else if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog, set by each test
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
