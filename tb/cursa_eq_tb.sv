// CURSA-EQ top-level testbench

`timescale 1ns/1ps

module cursa_eq_tb;

  import cursa_eq_model_pkg::*;

  localparam int POOL = 40;
  localparam int DIAGNOSTICS = 2;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CROSSING_NS = 8.0 * RING_PERIOD_NS;
  localparam logic [30:0] CONTROL_DEFAULT = {1'b0, 4'h0, 16'h107B, 8'd8, 2'b01};

  typedef enum int {VALID_OFF, VALID_FULL, VALID_ONE_IN_8, VALID_ONE_IN_3, VALID_STARVED, VALID_MANUAL} valid_mode_t;
  typedef enum int {DATA_QAM, DATA_CHANNEL, DATA_CONSTANT} data_mode_t;

  // ------------------------------------------------------------------
  // Run settings
  string test;
  string part;
  int    seed;
  real   period_ns;
  bit    settings_ready = 1'b0;
  bit    model_only;
  bit    test_mode;
  int    main_reset_cycles;
  int    ring_reset_cycles;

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
  logic [31:0] model_symbol_data [POOL][4];
  logic        model_symbol_valid [POOL][4];
  logic [7:0]  model_tx_data [POOL];
  logic        model_tx_frame [POOL];
  logic        model_tx_status [POOL];
  logic [7:0]  model_tx_status_address [POOL];
  logic [30:0] model_ring_word [POOL];
  int          model_cycle [POOL];
  int          model_blocks [POOL][4];
  logic        model_starts [POOL][4];
  logic        model_tap_valid [POOL][4];
  logic        model_tap_commit [POOL][4];
  logic        model_running [POOL];
  logic [15:0] model_status [POOL][STATUS_ROWS];

  // Hypotheses on the main-domain control word, one for each live model instance. Loops over the instances run to
  // pool_size, a variable, because a constant bound lets the build unroll them with every call inside.
  int          pool_size = POOL;
  bit          live [POOL];
  bit          diagnostic [POOL];
  int          taken [POOL];
  logic [30:0] main_word [POOL];
  logic        first_flag_clear;
  logic        model_clk [POOL];
  int          lead;

  // What the bench measures: the design, or the leading model when run alone
  logic [31:0] symbol_data [4];
  logic        symbol_valid [4];
  logic [7:0]  ring_tx_data;
  logic        ring_tx_frame;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      symbol_data[k] = model_only ? model_symbol_data[lead][k] : dut_symbol_data[k];
      symbol_valid[k] = model_only ? model_symbol_valid[lead][k] : dut_symbol_valid[k];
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
  // Control words as the ring copy held them, in the order they were served
  localparam int WORDS = 64;

  logic [30:0] word_value [WORDS] = '{default: CONTROL_DEFAULT};
  real         word_served [WORDS] = '{default: -1000.0};
  int          words = 1;

  always @(model_ring_word[0]) begin
    if (!$isunknown(model_ring_word[0]) && model_ring_word[0] != word_value[(words - 1) % WORDS]) begin
      word_value[words % WORDS] = model_ring_word[0];
      word_served[words % WORDS] = $realtime;
      words++;
    end
  end

  function automatic logic [30:0] word(input int n);
    return word_value[n % WORDS];
  endfunction

  function automatic real served(input int n);
    return word_served[n % WORDS];
  endfunction

  real edge_ns = 0.0;

  always @(posedge clk) begin
    edge_ns = $realtime;
  end

  // ------------------------------------------------------------------
  // Control handshake as the specification states it
  // The design's request is not visible, so the bench runs the four-phase handshake with two-flop synchronizers
  // on the loads of the model's ring node, and counts the control writes served while the request is up.
  logic       handshake_pending = 1'b0;
  logic       handshake_request = 1'b0;
  logic [1:0] handshake_request_sync = 2'b00;
  logic       handshake_acknowledge = 1'b0;
  logic [1:0] handshake_acknowledge_sync = 2'b00;
  int         request_age = 0;
  int         control_loads = 0;
  int         loads_with_request [3] = '{0, 0, 0};
  int         loads_with_acknowledge = 0;
  bit         last_load_with_request = 1'b0;

  always @(posedge clk) begin
    handshake_request_sync <= {handshake_request_sync[0], handshake_request};
    handshake_acknowledge <= handshake_request_sync[1];
  end

  always @(posedge ring_clk) begin
    bit load;
    bit start;
    load = g_model[0].u_model.ring_sync_second && !g_model[0].u_model.rx_frame_q &&
           g_model[0].u_model.position == 3 && g_model[0].u_model.served && g_model[0].u_model.serve_write &&
           g_model[0].u_model.frame_address <= 8'h02;
    start = handshake_pending && !handshake_request && !handshake_acknowledge_sync[1];

    // Count the load by the state of the handshake before this edge
    if (load) begin
      control_loads++;
      last_load_with_request = handshake_request;
      if (handshake_request) begin
        loads_with_request[request_age]++;
      end else if (handshake_acknowledge_sync[1]) begin
        loads_with_acknowledge++;
      end
    end

    handshake_acknowledge_sync <= {handshake_acknowledge_sync[0], handshake_acknowledge};
    if (!g_model[0].u_model.ring_sync_second) begin
      handshake_pending <= 1'b0;
      handshake_request <= 1'b0;
    end else begin
      handshake_pending <= load || (handshake_pending && !start);
      if (start) begin
        handshake_request <= 1'b1;
        request_age = 0;
      end else if (handshake_acknowledge_sync[1]) begin
        handshake_request <= 1'b0;
      end else if (handshake_request) begin
        request_age = (request_age < 2) ? request_age + 1 : 2;
      end
    end
  end

  // ------------------------------------------------------------------
  // Requests to the model instances
  // Every access to an instance's insides sits in that instance's own processes below, so that the bench holds
  // one copy of each access for each instance. The judge posts a request, triggers its event and waits until
  // the last instance to answer triggers answered. Each kind of request keeps an event and a process of its own,
  // because one process for all of them makes Verilator's runs several times slower.
  typedef enum {SAMPLE, PULL, PUSH, KEYS, STATUS} request_t;
  event         sample_request;
  event         pull_request;
  event         push_request;
  event         status_request;
  event         key_request;
  int           pending = 0;
  event         answered;
  int           source = 0;
  int           target = 0;
  model_state_t stage;
  logic [20:0]  decisions [POOL][WORDS];
  logic [63:0]  state_key [POOL];
  logic [7:0]   asked_address = '0;
  logic [15:0]  asked_value = '0;
  bit           status_accepted [POOL];
  real          status_read_time_ns = 0.0;
  bit           judge_busy = 1'b0;

  function automatic void answer();
    pending--;
    if (pending == 0) -> answered;
  endfunction

  // ------------------------------------------------------------------
  // Models, one for each hypothesis. An instance without one has its clk stopped.
  for (genvar i = 0; i < POOL; i++) begin : g_model
    assign model_clk[i] = clk & live[i];

    cursa_eq_model u_model (
      .clk                    (model_clk[i]),
      .rst_n                  (rst_n),
      .ring_clk               (ring_clk),
      .ring_rst_n             (ring_rst_n),
      .main_control           (main_word[i]),
      .first_flag_clear       (first_flag_clear),
      .ring_word              (model_ring_word[i]),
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
      .ring_tx_status_address (model_tx_status_address[i]),
      .main_cycle             (model_cycle[i]),
      .main_blocks            (model_blocks[i]),
      .main_starts            (model_starts[i]),
      .main_tap_valid         (model_tap_valid[i]),
      .main_tap_commit        (model_tap_commit[i]),
      .main_running           (model_running[i]),
      .status_rows            (model_status[i])
    );

    // Log the status of this edge, then give the decisions of the held word and of every newer eligible one
    always @(sample_request) begin
      if (live[i]) begin
        u_model.log_status();
        for (int n = taken[i]; n < words && (n == taken[i] || served(n) < edge_ns); n++) begin
          decisions[i][n % WORDS] = u_model.control_decisions(word(n));
        end
      end
      answer();
    end

    always @(pull_request) begin
      if (source == i) begin
        stage = u_model.get_state();
        answer();
      end
    end

    always @(push_request) begin
      if (target == i) begin
        u_model.set_state(stage);
        answer();
      end
    end

    always @(key_request) begin
      if (live[i]) state_key[i] = u_model.state_key();
      answer();
    end

    // The ring side is the same in every instance, so instance 0 gives the times of the read
    always @(status_request) begin
      status_accepted[i] = live[i] && u_model.status_read_ok(asked_address, asked_value);
      if (i == 0) begin
        status_read_time_ns = u_model.status_read_time_ns;
      end
      answer();
    end
  end

  // Let one judge at a time use the requests: the clk side, the ring side or a test
  task automatic claim_judge();
    while (judge_busy) @(judge_busy);
    judge_busy = 1'b1;
  endtask

  task automatic release_judge();
    judge_busy = 1'b0;
  endtask

  // Post a request and wait for the instances' answers
  task automatic ask(input request_t kind, input int answers);
    pending = answers;
    case (kind)
      SAMPLE: -> sample_request;
      PULL: -> pull_request;
      PUSH: -> push_request;
      KEYS: -> key_request;
      STATUS: -> status_request;
    endcase
    @(answered);
  endtask

  task automatic pull_instance(input int i);
    source = i;
    ask(PULL, 1);
  endtask

  task automatic push_instance(input int i);
    target = i;
    ask(PUSH, 1);
  endtask

  task automatic ask_status(input logic [7:0] address, input logic [15:0] value);
    asked_address = address;
    asked_value = value;
    ask(STATUS, POOL);
  endtask

  // Copy of the lead instance's state, for a test
  task automatic lead_state(output model_state_t state);
    claim_judge();
    pull_instance(lead);
    state = stage;
    release_judge();
  endtask


  // Status history of each model's main side, in real time. Row 9 is STATUS with the earliest flag clear.
  localparam int STATUS_HISTORY = 64;
  localparam real STATUS_MIN_AGE_NS = 2.5 * RING_PERIOD_NS;

  logic [15:0] history_value [POOL][STATUS_ROWS][STATUS_HISTORY];
  real         history_start [POOL][STATUS_ROWS][STATUS_HISTORY];
  int          history_count [POOL][STATUS_ROWS];
  logic [63:0] history_hash [POOL];

  function automatic void record_status(input int i);
    for (int r = 0; r < STATUS_ROWS; r++) begin
      logic [15:0] value;
      int count;
      value = model_status[i][r];
      count = history_count[i][r];
      if (count == 0 || history_value[i][r][(count - 1) % STATUS_HISTORY] !== value) begin
        history_value[i][r][count % STATUS_HISTORY] = value;
        history_start[i][r][count % STATUS_HISTORY] = $realtime;
        history_count[i][r] = count + 1;
        history_hash[i] = (history_hash[i] ^ {32'(r), 16'h0, $isunknown(value) ? 16'hFFFF : value}) * 64'h100000001B3;
        history_hash[i] = (history_hash[i] ^ $realtobits($realtime)) * 64'h100000001B3;
      end
    end
  endfunction

  // A status word reaches byte 2 of a read at least 3 ring_clk periods after the main side loaded it, through two
  // synchronizer flops, the take and the ring node's register. The limit leaves half a period for the clock phases.
  function automatic bit held_long_enough(input int i, input int r, input logic [15:0] value, input real read_time_ns);
    int first;
    first = (history_count[i][r] > STATUS_HISTORY) ? history_count[i][r] - STATUS_HISTORY : 0;
    for (int n = history_count[i][r] - 1; n >= first; n--) begin
      if (history_value[i][r][n % STATUS_HISTORY] == value &&
          history_start[i][r][n % STATUS_HISTORY] <= read_time_ns - STATUS_MIN_AGE_NS) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit status_old_enough(input int i, input logic [7:0] address, input logic [15:0] value,
                                           input real read_time_ns);
    int r;
    r = int'(address) - 3;
    return held_long_enough(i, r, value, read_time_ns) || (r == 0 && held_long_enough(i, 9, value, read_time_ns));
  endfunction

  // Time since the newest main-side change to the value, for messages
  function automatic real status_age(input logic [7:0] address, input logic [15:0] value, input real read_time_ns);
    int r;
    r = int'(address) - 3;
    for (int n = history_count[lead][r] - 1; n >= 0 && n >= history_count[lead][r] - STATUS_HISTORY; n--) begin
      if (history_value[lead][r][n % STATUS_HISTORY] == value) begin
        return read_time_ns - history_start[lead][r][n % STATUS_HISTORY];
      end
    end
    return -1.0;
  endfunction

  // Values that the model log and the bench history of instance i hold over the last status window, for merging
  function automatic string recent_status(input int i, input model_state_t state);
    string text;
    text = "";
    for (int r = 0; r < STATUS_ROWS; r++) begin
      for (int n = state.log_count[r] - 1; n >= 0 && n >= state.log_count[r] - LOG_DEPTH; n--) begin
        text = {text, $sformatf(" %04h", state.log_value[r][n % LOG_DEPTH])};
        if (state.log_start[r][n % LOG_DEPTH] < state.active_ns - 2.0 * CROSSING_NS) break;
      end
      for (int n = history_count[i][r] - 1; n >= 0 && n >= history_count[i][r] - STATUS_HISTORY; n--) begin
        text = {text, $sformatf(" %04h", history_value[i][r][n % STATUS_HISTORY])};
        if (history_start[i][r][n % STATUS_HISTORY] < $realtime - 2.0 * CROSSING_NS) break;
      end
      text = {text, ";"};
    end
    return text;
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
  // Hypotheses on the main-domain control word
  // Each live instance holds one allowed take history. A word is eligible from the second rising clk edge after its
  // serve, and the newest word must be in use by the first edge at least 80 ns after its serve. An instance keeps
  // its word until a newer eligible one changes a decision of the coming edge (a buffer start, a slot, the shift of
  // a read-modify-write), and then a copy takes the oldest word of each other outcome. Diagnostic instances keep a
  // word past its deadline, so that a failure can name how the crossing went wrong.
  localparam int DIAGNOSIS_CYCLES = 2000;

  bit     fresh [POOL];
  int     overdue [POOL];
  real    spawned_ns [POOL];
  real    kept_ns [POOL];
  real    late_ns [POOL];
  int     forks = 0;
  int     slot_forks = 0;
  int     most_live = 1;
  int     reset_cycles = 0;
  bit     pool_full_reported = 1'b0;
  bit     diagnosing = 1'b0;
  longint diagnosis_cycle;
  string  diagnosis_detail;

  function automatic int live_count(input bit diagnostics);
    int count;
    count = 0;
    for (int i = 0; i < pool_size; i++) begin
      if (live[i] && diagnostic[i] == diagnostics) count++;
    end
    return count;
  endfunction

  // The lead is the first allowed hypothesis, else the first diagnostic one
  function automatic void choose_lead();
    bit any_allowed;
    any_allowed = live_count(1'b0) > 0;
    for (int i = pool_size - 1; i >= 0; i--) begin
      if (live[i] && (!diagnostic[i] || !any_allowed)) lead = i;
    end
  endfunction

  function automatic int free_instance();
    for (int i = 0; i < pool_size; i++) begin
      if (!live[i]) return i;
    end
    return -1;
  endfunction

  function automatic int oldest_diagnostic();
    int oldest;
    oldest = -1;
    for (int i = 0; i < pool_size; i++) begin
      if (live[i] && diagnostic[i] && (oldest < 0 || spawned_ns[i] < spawned_ns[oldest])) oldest = i;
    end
    return oldest;
  endfunction

  // Copy a whole hypothesis between falling edges, model, histories and checker state alike
  task automatic copy_instance(input int from, input int to);
    pull_instance(from);
    push_instance(to);
    history_value[to] = history_value[from];
    history_start[to] = history_start[from];
    history_count[to] = history_count[from];
    history_hash[to] = history_hash[from];
    copy_hold_state(from, to);
    phase_expected[to] = phase_expected[from];
    expected_flags[to] = expected_flags[from];
    expected_first_flags[to] = expected_first_flags[from];
    expected_starts[to] = expected_starts[from];
    live[to] = 1'b1;
    fresh[to] = 1'b1;
    diagnostic[to] = diagnostic[from];
    taken[to] = taken[from];
    overdue[to] = overdue[from];
    spawned_ns[to] = spawned_ns[from];
    kept_ns[to] = kept_ns[from];
    late_ns[to] = late_ns[from];
  endtask

  // Place an allowed hypothesis, in place of a diagnostic one if no instance is free
  function automatic int allowed_instance();
    int i;
    i = free_instance();
    if (i < 0) i = oldest_diagnostic();
    return i;
  endfunction

  function automatic int diagnostic_instance(input bit twin);
    if (!diagnosing && live_count(1'b1) >= DIAGNOSTICS) begin
      return twin ? oldest_diagnostic() : -1;
    end
    return free_instance();
  endfunction

  task automatic fork_hypothesis(input int parent, input int n);
    int child;
    child = diagnostic[parent] ? diagnostic_instance(1'b0) : allowed_instance();
    if (child < 0) begin
      if (!diagnostic[parent] && !pool_full_reported) begin
        pool_full_reported = 1'b1;
        fail($sformatf("control word %08h served at %0.1f ns needs a new hypothesis, but all %0d model instances are taken: the bench cannot follow more than %0d",
                       word(n), served(n), POOL, POOL));
      end
      return;
    end
    copy_instance(parent, child);
    taken[child] = n;
    if (!diagnostic[child]) forks++;
    if ($test$plusargs("show_forks")) begin
      progress($sformatf("instance %0d forks into %0d, which takes %08h in place of %08h", parent, child, word(n),
                         word(taken[parent])));
    end
    if (diagnostic[child]) begin
      if (n >= overdue[child] && late_ns[child] < 0.0) late_ns[child] = edge_ns;
      if (n < overdue[child]) kept_ns[child] = edge_ns;
    end
  endtask

  // Keep the old word past the deadline in a diagnostic twin
  task automatic spawn_diagnostic(input int i, input int newest);
    int twin;
    twin = diagnostic_instance(1'b1);
    if (twin < 0) return;
    copy_instance(i, twin);
    diagnostic[twin] = 1'b1;
    overdue[twin] = newest;
    spawned_ns[twin] = $realtime;
    kept_ns[twin] = -1.0;
    late_ns[twin] = -1.0;
  endtask

  task automatic follow_crossing(input int i);
    int newest;
    int outcomes;
    logic [20:0] seen [WORDS];
    newest = words - 1;
    if (taken[i] >= newest) return;

    // Take the newest word at its deadline
    if (!diagnostic[i] && served(newest) + CROSSING_NS <= edge_ns) begin
      if (!model_only) spawn_diagnostic(i, newest);
      taken[i] = newest;
      return;
    end
    if (model_only) return;

    // Fork on every other outcome of the eligible words
    outcomes = 1;
    seen[0] = decisions[i][taken[i] % WORDS];
    for (int n = taken[i] + 1; n <= newest && served(n) < edge_ns; n++) begin
      logic [20:0] outcome;
      bit known;
      outcome = decisions[i][n % WORDS];
      known = 1'b0;
      for (int m = 0; m < outcomes; m++) begin
        if (seen[m] == outcome) known = 1'b1;
      end
      if (!known) begin
        seen[outcomes] = outcome;
        outcomes++;
        // A late take of a diagnostic one adds nothing while an allowed one lives
        if (!(diagnostic[i] && n >= overdue[i] && live_count(1'b0) > 0)) begin
          if (!diagnostic[i] && outcome[4] != seen[0][4]) slot_forks++;
          fork_hypothesis(i, n);
        end
      end
    end
    if (outcomes > 1 && diagnostic[i] && taken[i] < overdue[i]) kept_ns[i] = edge_ns;
  endtask

  // Merge hypotheses that a main reset has made equal; a diagnostic one gives way to an allowed one
  task automatic merge_hypotheses();
    string recent [POOL];
    for (int i = 0; i < pool_size; i++) begin
      recent[i] = "";
      if (live[i]) begin
        pull_instance(i);
        recent[i] = recent_status(i, stage);
      end
    end
    for (int a = 0; a < pool_size; a++) begin
      for (int b = 0; b < pool_size; b++) begin
        if (a != b && live[a] && live[b] && taken[a] == taken[b] && (diagnostic[b] || !diagnostic[a]) &&
            (a < b || diagnostic[b] != diagnostic[a]) && recent[a] == recent[b]) begin
          live[b] = 1'b0;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Merging of equal hypotheses
  // Two allowed hypotheses whose model states and bench records are the same will behave alike from now on, so
  // one of them is dropped. The records and a hash of the tap accumulators pick the pairs, and a comparison of
  // every field of the two states decides.
  localparam int MERGE_CYCLES = 8;

  typedef logic [127:0] flat_state_t [$];

  flat_state_t flat_state [POOL];
  int          merges = 0;

  // List every field of a model state, reals as their bits
  function automatic flat_state_t flatten(input model_state_t state);
    flat_state_t words;
    words = {};
    words.push_back(128'(state.sync_first));
    words.push_back(128'(state.sync_second));
    words.push_back(128'(state.root));
    words.push_back(128'(state.top_cycle));
    words.push_back(128'(state.initialized));
    words.push_back(128'($realtobits(state.active_ns)));
    words.push_back(128'($realtobits(state.last_negedge_ns)));
    words.push_back(128'($realtobits(state.status_read_ns)));
    for (int k = 0; k < 4; k++) begin
      words.push_back(128'(state.partition_reset[k]));
      words.push_back(128'(state.input_valid[k]));
      words.push_back(128'(state.input_data[k]));
      words.push_back(128'(state.fill[k]));
      words.push_back(128'(state.write_pointer[k]));
      words.push_back(128'(state.read_pointer[k]));
      words.push_back(128'(state.started[k]));
      words.push_back(128'(state.ram_valid[k]));
      words.push_back(128'(state.ram_data[k]));
      words.push_back(128'(state.read_valid[k]));
      words.push_back(128'(state.read_data[k]));
      words.push_back(128'(state.symbol_station_valid[k]));
      words.push_back(128'(state.symbol_station_data[k]));
      words.push_back(128'(state.east_valid[k]));
      words.push_back(128'(state.east_data[k]));
      words.push_back(128'(state.phase_east_valid[k]));
      words.push_back(128'(state.phase_east_data[k]));
      words.push_back(128'(state.phase_station_valid[k]));
      words.push_back(128'(state.phase_station_data[k]));
      words.push_back(128'(state.phase_seen[k]));
      words.push_back(128'(state.phase_flag[k]));
      words.push_back(128'(state.first_phase_flag[k]));
      words.push_back(128'(state.block_active[k]));
      words.push_back(128'(state.block_time[k]));
      words.push_back(128'(state.block_count[k]));
      words.push_back(128'(state.gather_valid[k]));
      words.push_back(128'(state.gather_index[k]));
      words.push_back(128'(state.gather_real[k]));
      words.push_back(128'(state.gather_imag[k]));
      words.push_back(128'(state.sum_valid[k]));
      words.push_back(128'(state.sum_index[k]));
      words.push_back(128'(state.sum_real[k]));
      words.push_back(128'(state.sum_imag[k]));
      words.push_back(128'(state.short_input[k]));
      words.push_back(128'(state.overflow_flag[k]));
      words.push_back(128'(state.short_flag[k]));
      words.push_back(128'(state.first_overflow_flag[k]));
      words.push_back(128'(state.first_short_flag[k]));
      words.push_back(128'(state.commit_count[k]));
      words.push_back(128'(state.interval[k]));
      words.push_back(128'(state.interval_max[k]));
      words.push_back(128'(state.tap_valid_out[k]));
      words.push_back(128'(state.tap_commit_out[k]));
      words.push_back(128'(state.tap_index_out[k]));
      words.push_back(128'(state.tap_real_out[k]));
      words.push_back(128'(state.tap_imag_out[k]));
      words.push_back(128'(state.capture_start_out[k]));
      for (int n = 0; n < 128; n++) words.push_back(128'(state.buffer[k][n]));
    end
    for (int n = 0; n < 64; n++) begin
      words.push_back(128'(state.store_real[n]));
      words.push_back(128'(state.store_imag[n]));
    end
    for (int r = 0; r < STATUS_ROWS; r++) begin
      words.push_back(128'(state.log_count[r]));
      for (int n = 0; n < LOG_DEPTH; n++) begin
        words.push_back(128'(state.log_value[r][n]));
        words.push_back(128'($realtobits(state.log_start[r][n])));
      end
    end
    for (int k = 0; k < 4; k++) begin
      words.push_back(128'(state.partition[k].run));
      words.push_back(128'(state.partition[k].stage0_valid));
      words.push_back(128'(state.partition[k].stage0_data));
      words.push_back(128'(state.partition[k].stage0_previous));
      words.push_back(128'(state.partition[k].held_phase));
      words.push_back(128'(state.partition[k].table_cos));
      words.push_back(128'(state.partition[k].table_sin));
      words.push_back(128'(state.partition[k].tap_valid_q));
      words.push_back(128'(state.partition[k].tap_commit_q));
      words.push_back(128'(state.partition[k].tap_index_q));
      words.push_back(128'(state.partition[k].tap_real_q));
      words.push_back(128'(state.partition[k].tap_imag_q));
      words.push_back(128'(state.partition[k].capture_start_q));
      words.push_back(128'(state.partition[k].shadow_re));
      words.push_back(128'(state.partition[k].shadow_im));
      words.push_back(128'(state.partition[k].use_re));
      words.push_back(128'(state.partition[k].use_im));
      words.push_back(128'(state.partition[k].stage8_signs));
      words.push_back(128'(state.partition[k].busy));
      words.push_back(128'(state.partition[k].cycle_c));
      words.push_back(128'(state.partition[k].written));
      words.push_back(128'(state.partition[k].capture_history));
      words.push_back(128'(state.partition[k].last_error_stage));
      words.push_back(128'(state.partition[k].capture_short));
      words.push_back(128'(state.partition[k].gradient_valid));
      words.push_back(128'(state.partition[k].gradient_index));
      words.push_back(128'(state.partition[k].gradient_real));
      words.push_back(128'(state.partition[k].gradient_imag));
      for (int n = 1; n <= 8; n++) begin
        words.push_back(128'(state.partition[k].stage_valid[n]));
        words.push_back(128'(state.partition[k].stage_samples[n]));
      end
      for (int n = 1; n <= 4; n++) words.push_back(128'(state.partition[k].stage_symbol[n]));
      for (int n = 5; n <= 7; n++) begin
        words.push_back(128'(state.partition[k].stage_derotated[n]));
        words.push_back(128'(state.partition[k].stage_cos[n]));
        words.push_back(128'(state.partition[k].stage_sin[n]));
      end
      for (int n = 0; n < 4; n++) begin
        words.push_back(128'(state.partition[k].stage6_index[n]));
        words.push_back(128'(state.partition[k].stage6_reliability[n]));
        words.push_back(128'(state.partition[k].stage7_index[n]));
      end
      for (int n = 0; n < 64; n++) words.push_back(128'(state.partition[k].capture_word[n]));
      for (int n = 0; n < 16; n++) begin
        words.push_back(128'(state.partition[k].gradient_re[n]));
        words.push_back(128'(state.partition[k].gradient_im[n]));
      end
    end
    return words;
  endfunction

  function automatic bit same_words(input int a, input int b);
    if (flat_state[a].size() != flat_state[b].size()) return 1'b0;
    foreach (flat_state[a][n]) begin
      if (flat_state[a][n] !== flat_state[b][n]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Take, status history and hold checker state, first through the history hash and then in full
  function automatic bit similar_records(input int a, input int b);
    if (taken[a] != taken[b] || diagnostic[a] || diagnostic[b] || history_hash[a] !== history_hash[b]) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (started_slots[a][k] != started_slots[b][k] || skipped_slots[a][k] != skipped_slots[b][k] ||
          saved_valid[a][k] != saved_valid[b][k] || last_skipped[a][k] != last_skipped[b][k] ||
          window_age[a][k] != window_age[b][k] || window_writes[a][k] != window_writes[b][k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit same_records(input int a, input int b);
    if (!similar_records(a, b)) return 1'b0;
    for (int r = 0; r < STATUS_ROWS; r++) begin
      if (history_count[a][r] != history_count[b][r]) return 1'b0;
      for (int n = history_count[a][r] - 1; n >= 0 && n >= history_count[a][r] - STATUS_HISTORY; n--) begin
        if (history_value[a][r][n % STATUS_HISTORY] !== history_value[b][r][n % STATUS_HISTORY] ||
            history_start[a][r][n % STATUS_HISTORY] != history_start[b][r][n % STATUS_HISTORY]) begin
          return 1'b0;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (saved_valid[a][k]) begin
        if (saved_taps[a][k] !== saved_taps[b][k]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic merge_equal_hypotheses();
    bit candidate [POOL];
    bit flattened [POOL];
    bit any;
    if (live_count(1'b0) < 2) return;

    // Hash the instances that share their records with another
    any = 1'b0;
    for (int a = 0; a < pool_size; a++) begin
      candidate[a] = 1'b0;
      flattened[a] = 1'b0;
    end
    for (int a = 0; a < pool_size; a++) begin
      for (int b = a + 1; b < pool_size; b++) begin
        if (live[a] && live[b] && similar_records(a, b)) begin
          candidate[a] = 1'b1;
          candidate[b] = 1'b1;
          any = 1'b1;
        end
      end
    end
    if (!any) return;
    ask(KEYS, POOL);

    // Keep the lower instance of each equal pair
    for (int a = 0; a < pool_size; a++) begin
      for (int b = a + 1; b < pool_size; b++) begin
        if (candidate[a] && candidate[b] && live[a] && live[b] && state_key[a] === state_key[b] &&
            similar_records(a, b) && same_records(a, b)) begin
          for (int m = 0; m < 2; m++) begin
            int i;
            i = (m == 0) ? a : b;
            if (!flattened[i]) begin
              pull_instance(i);
              flat_state[i] = flatten(stage);
              flattened[i] = 1'b1;
            end
          end
          if (same_words(a, b)) begin
            live[b] = 1'b0;
            merges++;
            if ($test$plusargs("show_forks")) begin
              progress($sformatf("instance %0d has the same state as %0d and is merged into it", b, a));
            end
          end
        end
      end
    end
    for (int i = 0; i < pool_size; i++) begin
      if (flattened[i]) flat_state[i] = {};
    end
  endtask

  // ------------------------------------------------------------------
  // Verdict on the control crossing, when no allowed hypothesis explains the design
  // A survivor that still holds a word from before the one whose deadline it ignored shows that word kept, and
  // only when every survivor holds that word or a newer one was it taken late
  function automatic string crossing_fault();
    int late;
    int kept;
    late = -1;
    kept = -1;
    for (int i = 0; i < pool_size; i++) begin
      if (live[i] && diagnostic[i] && taken[i] >= overdue[i] && late < 0) late = i;
      if (live[i] && diagnostic[i] && taken[i] < overdue[i] && kept < 0) kept = i;
    end
    if (kept < 0 && late < 0) begin
      return never_held(diagnosis_detail);
    end
    if (kept < 0) begin
      return $sformatf("control word %08h, served at %0.1f ns, reached the main domain between %0.1f and %0.1f ns after its serve, later than the 8 ring_clk periods of the crossing (first disagreement %s)",
                       word(overdue[late]), served(overdue[late]),
                       ((kept_ns[late] >= 0.0) ? kept_ns[late] : served(overdue[late]) + CROSSING_NS) - served(overdue[late]),
                       late_ns[late] - served(overdue[late]), diagnosis_detail);
    end
    return $sformatf("the main domain kept control word %08h after the later word %08h was served at %0.1f ns, and still used it %0.1f ns after that serve, past the 8 ring_clk periods of the crossing (first disagreement %s)",
                     word(taken[kept]), word(overdue[kept]), served(overdue[kept]),
                     ((kept_ns[kept] >= 0.0) ? kept_ns[kept] : $realtime) - served(overdue[kept]), diagnosis_detail);
  endfunction

  function automatic string never_held(input string detail);
    return $sformatf("design and model disagree at %s, and no control word that the ring copy held explains it: the main domain used a word that the ring copy never held, or the datapath differs",
                     detail);
  endfunction

  task automatic conclude_diagnosis();
    fail(crossing_fault());
    diagnosing = 1'b0;
    for (int i = 0; i < pool_size; i++) begin
      diagnostic[i] = 1'b0;
    end
    choose_lead();
  endtask

  // ------------------------------------------------------------------
  // Comparison of every output in every cycle
  bit          compare_main;
  bit          compare_ring;
  bit          tx_have_high;
  logic [7:0]  tx_high;
  int          status_reads = 0;
  real         youngest_status_ns = 1.0e9;

  task automatic count_status_read();
    status_reads++;
  endtask

  task automatic compare_symbols();
    bit    died [POOL];
    int    allowed;
    string detail;
    allowed = live_count(1'b0);
    detail = "";
    for (int i = 0; i < pool_size; i++) begin
      died[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (live[i] && !died[i] && (model_symbol_valid[i][k] !== dut_symbol_valid[k] ||
                                    model_symbol_data[i][k] !== dut_symbol_data[k])) begin
          died[i] = 1'b1;
          if (detail == "" || !diagnostic[i]) begin
            detail = $sformatf("cycle %0d: symbol%0d_valid %0b data %08h, model expects valid %0b data %08h", cycle, k,
                               dut_symbol_valid[k], dut_symbol_data[k], model_symbol_valid[i][k],
                               model_symbol_data[i][k]);
            if (dut_symbol_valid[k] === 1'b0 && model_symbol_valid[i][k] === 1'b0 && model_symbol_data[i][k] == 0) begin
              detail = {detail, " (symbol data not cleared by the main reset)"};
            end
          end
        end
      end
    end
    for (int i = 0; i < pool_size; i++) begin
      if (died[i]) live[i] = 1'b0;
    end

    // Go on from the instances that died last, as if they had matched
    if (allowed > 0 && live_count(1'b0) == 0) begin
      if (live_count(1'b1) > 0) begin
        diagnosing = 1'b1;
        diagnosis_cycle = cycle;
        diagnosis_detail = detail;
      end else begin
        fail(never_held(detail));
        for (int i = 0; i < pool_size; i++) begin
          if (died[i]) live[i] = 1'b1;
        end
      end
    end else if (diagnosing && live_count(1'b1) == 0) begin
      fail(never_held(diagnosis_detail));
      diagnosing = 1'b0;
      for (int i = 0; i < pool_size; i++) begin
        if (died[i]) begin
          live[i] = 1'b1;
          diagnostic[i] = 1'b0;
        end
      end
    end
    choose_lead();
  endtask

  always @(negedge clk) begin
    int members [POOL];
    int count;

    claim_judge();
    ask(SAMPLE, POOL);
    for (int i = 0; i < pool_size; i++) begin
      if (live[i]) record_status(i);
    end
    if (compare_main && !model_only) compare_symbols();
    if (diagnosing && cycle - diagnosis_cycle >= DIAGNOSIS_CYCLES) conclude_diagnosis();
    if (hold_checking) begin
      for (int i = 0; i < pool_size; i++) begin
        if (live[i] && !diagnostic[i]) check_holds(i);
      end
    end

    // Follow the control crossing, for the instances that were live before this edge
    count = 0;
    for (int i = 0; i < pool_size; i++) begin
      fresh[i] = 1'b0;
      if (live[i]) members[count++] = i;
    end
    for (int m = 0; m < count; m++) begin
      if (live[members[m]] && !fresh[members[m]]) follow_crossing(members[m]);
    end

    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 8) merge_hypotheses();
    if (cycle % MERGE_CYCLES == 0) merge_equal_hypotheses();
    choose_lead();

    for (int i = 0; i < pool_size; i++) begin
      if (live[i]) main_word[i] = word(taken[i]);
    end
    count = live_count(1'b0) + live_count(1'b1);
    if (count > most_live) most_live = count;
    for (int n = words - 1; n >= 0; n--) begin
      if (served(n) < edge_ns) begin
        first_flag_clear = word(n)[1];
        break;
      end
    end
    release_judge();
  end

  // Every live allowed hypothesis judges a status read, and one that cannot explain it is dropped
  always @(negedge ring_clk) begin
    if (compare_ring && !model_only) begin
      if (model_tx_status[0]) begin
        if (!tx_have_high) begin
          tx_high = dut_tx_data;
          tx_have_high = 1'b1;
        end else begin
          bit accepted;
          bit old_enough;
          bit explains [POOL];
          logic [15:0] value;
          logic [7:0] address;
          real read_time_ns;
          real age_ns;
          value = {tx_high, dut_tx_data};
          address = model_tx_status_address[0];
          claim_judge();
          ask_status(address, value);
          read_time_ns = status_read_time_ns;
          age_ns = status_age(address, value, read_time_ns);
          accepted = 1'b0;
          old_enough = 1'b0;
          for (int i = 0; i < pool_size; i++) begin
            explains[i] = 1'b0;
            if (live[i] && (!diagnostic[i] || diagnosing) && status_accepted[i]) begin
              accepted = 1'b1;
              if (status_old_enough(i, address, value, read_time_ns)) begin
                old_enough = 1'b1;
                explains[i] = 1'b1;
              end
            end
          end
          count_status_read();
          check(accepted, $sformatf("ring cycle %0d: status register %02h read %04h, which the main side did not hold in the last 8 ring_clk periods (now %04h)",
                                    ring_cycle, address, value, model_status[lead][int'(address) - 3]));
          if (accepted && age_ns >= 0.0 && age_ns < youngest_status_ns) begin
            youngest_status_ns = age_ns;
          end
          check(!accepted || old_enough,
                $sformatf("ring cycle %0d: status register %02h read %04h, which the main side took up only %0.1f ns before byte 2, under the %0.1f ns that the crossing needs",
                          ring_cycle, address, value, age_ns, STATUS_MIN_AGE_NS));
          if (accepted && old_enough) begin
            for (int i = 0; i < pool_size; i++) begin
              if (live[i] && (!diagnostic[i] || diagnosing) && !explains[i]) live[i] = 1'b0;
            end
            choose_lead();
          end
          release_judge();
          tx_have_high = 1'b0;
        end
        check(dut_tx_frame === model_tx_frame[0], $sformatf("ring cycle %0d: ring_tx_frame %0b, model expects %0b",
                                                         ring_cycle, dut_tx_frame, model_tx_frame[0]));
      end else begin
        tx_have_high = 1'b0;
        check(dut_tx_frame === model_tx_frame[0] && dut_tx_data === model_tx_data[0],
              $sformatf("ring cycle %0d: ring_tx %0b/%02h, model expects %0b/%02h", ring_cycle,
                        dut_tx_frame, dut_tx_data, model_tx_frame[0], model_tx_data[0]));
      end
    end
  end

  // ------------------------------------------------------------------
  // Adaptation hold checker
  // Every hypothesis's slot decisions are held against the holds that the test wrote, and over a skipped slot the
  // subcarrier's accumulators, its taps in use and its block count must stay exactly as they were.
  bit            hold_checking = 1'b0;
  bit [3:0]      expect_hold = 4'b0000;
  bit            expect_phase_hold = 1'b0;
  int            hold_slot_forks;
  int            started_slots [POOL][4];
  int            skipped_slots [POOL][4];
  logic [1159:0] saved_taps [POOL][4];
  bit            saved_valid [POOL][4];
  bit            last_skipped [POOL][4];
  int            window_age [POOL][4];
  int            window_writes [POOL][4];

  task automatic clear_slot_counts();
    for (int i = 0; i < pool_size; i++) begin
      for (int k = 0; k < 4; k++) begin
        started_slots[i][k] = 0;
        skipped_slots[i][k] = 0;
        saved_valid[i][k] = 1'b0;
        last_skipped[i][k] = 1'b0;
        window_age[i][k] = -1;
        window_writes[i][k] = 0;
      end
    end
  endtask

  function automatic void copy_hold_state(input int from, input int to);
    started_slots[to] = started_slots[from];
    skipped_slots[to] = skipped_slots[from];
    saved_taps[to] = saved_taps[from];
    saved_valid[to] = saved_valid[from];
    last_skipped[to] = last_skipped[from];
    window_age[to] = window_age[from];
    window_writes[to] = window_writes[from];
  endfunction

  // The accumulators, the taps in use and the block count of subcarrier k
  function automatic logic [1159:0] held_taps(input model_state_t model, input int k);
    logic [1159:0] taps;
    for (int j = 0; j < 16; j++) begin
      taps[56 * j +: 28] = model.store_real[16 * k + j];
      taps[56 * j + 28 +: 28] = model.store_imag[16 * k + j];
    end
    taps[896 +: 128] = model.partition[k].use_re;
    taps[1024 +: 128] = model.partition[k].use_im;
    taps[1152 +: 8] = 8'(model.block_count[k]);
    return taps;
  endfunction

  // Only the cycle after a slot needs the instance's whole state, so it is pulled only then
  task automatic check_holds(input int i);
    bit pulled;
    pulled = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1159:0] taps;
      int  t;
      bit  started;
      t = model_cycle[i];
      started = model_starts[i][k];

      if (!model_running[i]) begin
        saved_valid[i][k] = 1'b0;
        window_age[i][k] = -1;
      end else begin
        // Tie every tap write and commit after the initialization to a window that a start opened
        if (window_age[i][k] >= 0) window_age[i][k]++;
        if (started) begin
          window_age[i][k] = 0;
          window_writes[i][k] = 0;
        end
        if (model_tap_valid[i][k] && t > 64) begin
          check(window_age[i][k] > 0, $sformatf("model instance %0d: tap write to subcarrier %0d in cycle %0d, outside a window",
                                                i, k, t));
          window_writes[i][k]++;
        end
        if (model_tap_commit[i][k] && t != 16 * k + 17) begin
          check(window_age[i][k] == 199 && window_writes[i][k] == 16,
                $sformatf("model instance %0d: commit of subcarrier %0d in cycle %0d, %0d cycles after its start, %0d writes",
                          i, k, t, window_age[i][k], window_writes[i][k]));
        end
        if (window_age[i][k] >= 199) window_age[i][k] = -1;

        // Compare with the previous slot in the cycle after f = 64k, where the decision shows
        if (t >= 65 && (t - 65) % 256 == 64 * k && main_word[i][0]) begin
          if (!pulled) begin
            pull_instance(i);
            pulled = 1'b1;
          end
          taps = held_taps(stage, k);
          check(started === !(expect_hold[k] || (expect_phase_hold && slot_missing[k])),
                $sformatf("model instance %0d: subcarrier %0d %s its slot in cycle %0d with hold %0b, phase hold %0b and phase missing %0b",
                          i, k, started ? "started" : "skipped", t - 1, expect_hold[k], expect_phase_hold,
                          slot_missing[k]));
          if (saved_valid[i][k] && last_skipped[i][k]) begin
            check(taps === saved_taps[i][k],
                  $sformatf("model instance %0d: taps or block count of subcarrier %0d moved over a skipped slot", i, k));
          end else if (saved_valid[i][k]) begin
            check(taps[1152 +: 8] == ((saved_taps[i][k][1152 +: 8] == 8'd255) ? 8'd255 : saved_taps[i][k][1152 +: 8] + 8'd1),
                  $sformatf("model instance %0d: block count of subcarrier %0d went from %0d to %0d over a slot", i,
                            k, saved_taps[i][k][1152 +: 8], taps[1152 +: 8]));
          end
          last_skipped[i][k] = !started;
          if (started) started_slots[i][k]++;
          else skipped_slots[i][k]++;
          saved_taps[i][k] = taps;
          saved_valid[i][k] = 1'b1;
        end
      end
    end
  endtask


  // ------------------------------------------------------------------
  // Phase record checker
  // The bench keeps the phase valid that the top took at the pins in each main cycle. A word at the pins in cycle
  // p reaches the phase station in cycle p + 2, and the slot in cycle s sees the station's cycles s - 64 to s - 1,
  // so its phase is missing when no word came in pin cycles s - 66 to s - 3. From that alone, and from each
  // instance's own control word and flag clear, every live instance's capture starts and phase missing flags are
  // predicted at each rising clk edge for the next one.
  // This runs in a process of its own at the rising edge, where every model still holds the cycle before the
  // edge, because the sign-off build compiles the long judge process without optimization.
  logic [69:0] pin_history [4];
  bit          slot_now = 1'b0;
  int          slot_owner = 0;
  bit          missing_now = 1'b0;
  bit          slot_missing [4] = '{default: 1'b0};
  int          missing_slots [4] = '{default: 0};
  bit          phase_expected [POOL];
  logic [3:0]  expected_flags [POOL];
  logic [3:0]  expected_first_flags [POOL];
  logic [3:0]  expected_starts [POOL];

  always @(posedge clk) begin
    track_phase_pins();
    check_phase_record();
    expect_phase_record();
  end

  // Take the pins of this cycle into the history, and find the slot of this cycle. The model's cycle count is
  // 0 both in cycle 0 and in reset, so only the word of the last such cycle is kept.
  function automatic void track_phase_pins();
    int t;
    t = model_cycle[lead];
    for (int k = 0; k < 4; k++) begin
      pin_history[k] = {(t >= 1) ? pin_history[k][68:0] : 69'b0, phase_valid[k] === 1'b1};
    end
    slot_now = t >= 64 && (t - 64) % 64 == 0;
    slot_owner = slot_now ? ((t - 64) % 256) / 64 : 0;
    missing_now = slot_now && pin_history[slot_owner][66:3] == '0;
    if (slot_now) begin
      slot_missing[slot_owner] = missing_now;
      if (missing_now) missing_slots[slot_owner]++;
    end
  endfunction

  // Format a message only on a failure, because this runs in every cycle
  task automatic check_phase_record();
    for (int i = 0; i < pool_size; i++) begin
      logic [3:0] flags;
      logic [3:0] first_flags;
      logic [3:0] starts;
      if (!live[i] || !phase_expected[i] || !compare_main) continue;
      for (int k = 0; k < 4; k++) begin
        flags[k] = model_status[i][0][9 + k];
        first_flags[k] = model_status[i][9][9 + k];
        starts[k] = model_starts[i][k];
      end
      if (model_cycle[i] == 0) begin
        expected_flags[i] = '0;
        expected_first_flags[i] = '0;
        expected_starts[i] = '0;
      end
      checks += 2;
      if (flags !== expected_flags[i] || first_flags !== expected_first_flags[i]) begin
        fail($sformatf("model instance %0d: phase missing flags %04b (earliest flag clear %04b) in cycle %0d, the phase record gives %04b (%04b)",
                       i, flags, first_flags, model_cycle[i], expected_flags[i], expected_first_flags[i]));
      end
      if (starts !== expected_starts[i]) begin
        fail($sformatf("model instance %0d: capture starts %04b in cycle %0d, the slot, its control word and the phase record give %04b",
                       i, starts, model_cycle[i], expected_starts[i]));
      end
    end
  endtask

  // Predict the cycle after this edge from each instance's word for the edge
  function automatic void expect_phase_record();
    for (int i = 0; i < pool_size; i++) begin
      phase_expected[i] = live[i];
      if (!live[i]) continue;
      for (int k = 0; k < 4; k++) begin
        bit missing;
        missing = slot_now && slot_owner == k && missing_now;
        expected_flags[i][k] = !main_word[i][1] && (model_status[i][0][9 + k] || missing);
        expected_first_flags[i][k] = !first_flag_clear && (model_status[i][9][9 + k] || missing);
        expected_starts[i][k] = slot_now && slot_owner == k && main_word[i][0] && !main_word[i][26 + k] &&
                                !(main_word[i][30] && missing);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Planned phase words
  // A run of words at the pins every `every` cycles from main cycle `first` to `last`, counted from cycle 0 of the
  // last main reset. The plan drives every subcarrier whose phase_percent is negative.
  localparam int PLAN_OPEN = 32'h7FFFFFFF;
  localparam int STEADY_CYCLES = 16;

  typedef struct {
    int first;
    int last;
    int every;
  } phase_run_t;

  bit         phase_planned = 1'b0;
  phase_run_t phase_plan [4][$];

  function automatic bit planned_word(input int k, input int n);
    foreach (phase_plan[k][m]) begin
      if (n >= phase_plan[k][m].first && n <= phase_plan[k][m].last &&
          (n - phase_plan[k][m].first) % phase_plan[k][m].every == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void plan_clear(input int k);
    phase_plan[k].delete();
  endfunction

  function automatic void plan_every(input int k, input int first, input int last, input int every);
    phase_run_t run;
    run.first = first;
    run.last = last;
    run.every = every;
    phase_plan[k].push_back(run);
  endfunction

  function automatic void plan_steady(input int k, input int first);
    plan_every(k, first, PLAN_OPEN, STEADY_CYCLES);
  endfunction

  function automatic void plan_word(input int k, input int n);
    plan_every(k, n, n, 1);
  endfunction

  // Send nothing after cycle n, and a word in n itself
  function automatic void plan_stop(input int k, input int n);
    foreach (phase_plan[k][m]) begin
      if (phase_plan[k][m].last > n) phase_plan[k][m].last = n;
    end
    plan_word(k, n);
  endfunction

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
      end else if (phase_planned) begin
        phase_valid[k] <= planned_word(k, int'(cycle - cycle0));
        phase_data[k] <= 10'(noise(phase_spread[k]));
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
    expect_register(8'h00, control & 16'h007F);
    expect_register(8'h01, threshold & 16'h00FF);
    expect_register(8'h02, step);
    ring_idle(10);
    main_reset_pulse(main_reset_cycles);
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
    return model_status[lead][int'(address) - 3];
  endfunction

  task automatic progress(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, part, message);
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

    check(values[0][8:0] == 9'h100, $sformatf("STATUS reads %04h, expected 100 in bits 8:0", values[0]));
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
        model_state_t model;
        string line;
        lead_state(model);
        line = "";
        for (int j = 0; j < 16; j++) begin
          line = {line, $sformatf(" %0d,%0d", $signed(model.store_real[j][27:20]),
                                  $signed(model.store_imag[j][27:20]))};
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
    check(value[8:0] == 9'h130, $sformatf("STATUS reads %04h, expected 130 in bits 8:0 (short windows on 0 and 1)", value));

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
    check(value[8:0] == 9'h110, $sformatf("STATUS reads %04h, expected 110 in bits 8:0 (short window on 0 only)", value));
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
    program_quietly(16'hFF81, 16'hFF94, 16'h0396);
    check(first_output[0] < 0, "output before the threshold was reached");

    // Take a threshold above 128 as 128: every buffer starts full and drops the sample of that cycle, and the
    // first window of subcarrier 0 closes before its buffer has started
    wait_main_cycle(140);
    expect_first_outputs(128, "with threshold 148");
    wait_main_cycle(1200);
    read_status_registers(values);
    check(values[0][8:0] == 9'h11F, $sformatf("STATUS reads %04h after starts at a full buffer, expected 11F in bits 8:0",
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
    check(value[8:0] == 9'h100, $sformatf("STATUS reads %04h after rst_n, expected 100 in bits 8:0", value));

    progress("adaptation disabled in mid-traffic");
    ring_write(8'h00, 16'h0000);
    wait_cycles(400);
    ring_read(8'h04, values[0]);
    wait_cycles(400);
    ring_read(8'h04, values[1]);
    check(values[0] == values[1], $sformatf("REFRESH_COUNT 0 went from %0d to %0d with adaptation off", values[0],
                                            values[1]));
    expect_register(8'h00, 16'h0000);

    // Phase hold decides no slot while adaptation is off
    progress("phase hold written and read back with adaptation off");
    ring_write(8'h00, 16'h0040);
    expect_register(8'h00, 16'h0040);
    ring_write(8'h00, 16'h0000);
    expect_register(8'h00, 16'h0000);

    // The write is served while rst_n is low and has crossed before the release
    progress("rst_n with adaptation off, THRESHOLD 200 written during it");
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h01, 16'h00C8);
    ring_idle(10);
    @(negedge clk);
    main_release();
    wait_main_cycle(140);
    expect_first_outputs(128, "with threshold 200 written during rst_n");
    wait_main_cycle(700);
    ring_read(8'h04, value);
    check(value == 1, $sformatf("REFRESH_COUNT 0 reads %0d with adaptation off, expected 1", value));
    ring_read(8'h03, value);
    check(value[8:0] == 9'h10F, $sformatf("STATUS reads %04h after starts at a full buffer, expected 10F in bits 8:0",
                                          value));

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
    expect_register(8'h02, 16'h107B);
    wait_cycles(1400);
    ring_read(8'h07, value);
    check(value >= 3, $sformatf("REFRESH_COUNT 3 reads %0d after the ring reset, adaptation did not resume", value));

    // The first adaptation commit closes an interval that began at the initialization, over 900 cycles back
    read_status_registers(values);
    for (int k = 0; k < 4; k++) begin
      check(values[5 + k] > 900, $sformatf("REFRESH_MAX %0d reads %0d after adaptation resumed, expected over 900", k,
                                           values[5 + k]));
    end
    progress($sformatf("%0d hypotheses live after %0d forks", live_count(1'b0), forks));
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
    program_quietly(16'h0001, 16'h0004, 16'h107B);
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
  // Without tap 3 the symbol at the limits has half the sum, -127 on X and 128 on Y.
  localparam logic [31:0] LIMIT_SYMBOL = (NUM_TAPS > 3) ? 32'h0808F8F8 : 32'h0404FCFC;

  // Accumulators of taps that the partitions leave out never move from 0
  function automatic logic [27:0] limit_or_zero(input int n, input logic [27:0] limit);
    return (n < NUM_TAPS) ? limit : 28'd0;
  endfunction

  task automatic test_tap_limits();
    int components [8];
    longint reached;
    int blocks;
    model_state_t model;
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
      lead_state(model);
      if (block % 4 == 0) begin
        progress($sformatf("block %0d: h_xx[1] %07h, h_yx[1] %07h on subcarrier 3", block,
                           model.store_real[16 * 3 + 1], model.store_real[16 * 3 + 9]));
      end
      if (reached < 0 && model.store_real[16 * 3 + 9] == 28'h8000000) begin
        reached = block;
      end
    end
    check(reached > 0 && reached <= blocks - 3, $sformatf("the negative limit was reached in block %0d", reached));
    for (int k = 0; k < 4; k++) begin
      check(model.store_real[16 * k + 1] == 28'h7FFFFFF &&
            model.store_real[16 * k + 3] == limit_or_zero(3, 28'h7FFFFFF) &&
            model.store_real[16 * k + 9] == 28'h8000000 &&
            model.store_real[16 * k + 11] == limit_or_zero(3, 28'h8000000),
            $sformatf("subcarrier %0d accumulators are not at their limits", k));
      check(symbol_data[k] == LIMIT_SYMBOL, $sformatf("subcarrier %0d: symbol %08h at the limits, expected %08h", k,
                                                      symbol_data[k], LIMIT_SYMBOL));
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
      progress($sformatf("block %0d: block count %0d on subcarrier 0", block, lead_block_count(0)));
    end
    wait_main_cycle(enabled + 256 * 262);
    read_status_registers(values);
    for (int k = 0; k < 4; k++) begin
      check(values[1 + k] >= 258, $sformatf("REFRESH_COUNT %0d reads %0d after 262 frames, expected at least 258", k,
                                            values[1 + k]));
    end
    check(lead_block_count(0) == 255, $sformatf("model block count %0d, expected 255", lead_block_count(0)));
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

  // rst_n in the first block of subcarrier k, timed so that the top's registers are cleared between the writes
  // of taps j and j + 1. The broadcast then holds index j and its new value, with no valid, through the reset
  // and until the initialization writes subcarrier k again.
  task automatic reset_between_tap_writes(input int k, input int j);
    int           written;
    logic [15:0]  value;
    model_state_t model;
    written = -1;
    value = 16'h0000;
    wait_main_cycle(64 + 64 * k + 165 + 2 * j);
    fork
      main_reset_pulse(main_reset_cycles);
      begin
        lead_state(model);
        while (model.root) begin
          @(negedge clk);
          lead_state(model);
          if (model.tap_valid_out[k]) begin
            written = int'(model.tap_index_out[k]);
            value = {model.tap_real_out[k], model.tap_imag_out[k]};
          end
        end
      end
    join
    check(written == j && value != 16'h0000,
          $sformatf("last tap write to subcarrier %0d before rst_n was tap %0d with value %04h, expected tap %0d %s",
                    k, written, value, j, "with a nonzero value"));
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
          check(ring_value == 16'h107B, $sformatf("STEP reads %04h in the first frame after reset", ring_value));
        end
      join
      wait_main_cycle(500 + round * 37);
    end

    // Read status in the first frame after each ring reset, at every phase of the status handshake
    progress("ring_rst_n alone, each followed by a status read in the first frame");
    for (int pulse = 0; pulse < 24; pulse++) begin
      ring_reset_pulse(ring_reset_cycles + pulse % 4);
      @(negedge ring_clk);
      ring_read(8'h03 + 8'(pulse % 9), ring_value);
      ring_idle(1 + (pulse * 7) % 5);
    end

    // Shift 15 gives tap 12 a nonzero value in the first block. STEP is written while rst_n is low, so that no
    // block runs while it crosses.
    progress("rst_n between the writes of taps 12 and 13 of subcarrier 2, STEP written during the rst_n before");
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h02, 16'h10FF);
    ring_idle(10);
    @(negedge clk);
    main_release();
    reset_between_tap_writes(2, 12);

    // Run past the first commit of subcarrier 2 after the cut
    wait_main_cycle(420);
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
    program_quietly(16'h0001, 16'd100, 16'h107B);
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
    program_quietly(16'h0001, 16'd127, 16'h107B);
    wait_main_cycle(140);
    check(first_output[0] == first_symbol_cycle(0, 127),
          $sformatf("first symbol in cycle %0d with threshold 127, expected %0d", first_output[0],
                    first_symbol_cycle(0, 127)));
    wait_main_cycle(900);
    ring_read(8'h03, value);
    check(value[3:0] == 4'h0, $sformatf("STATUS reads %04h, an overflow was flagged", value));

    // Flag clear held through the main reset and the full start, so the drops set no flag
    progress("start threshold 255 (acting as 128) at full rate with flag clear held");
    program_quietly(16'h0003, 16'd255, 16'h107B);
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
      program_quietly(16'h0001, 16'd0, 16'h107B);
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

  task automatic test_ring(input bit from_start = 1'b1);
    logic [15:0] value;
    watchdog_ns = $realtime + 12000.0;
    set_traffic(VALID_FULL, DATA_QAM);
    valid_mode[2] = VALID_ONE_IN_3;
    set_phases(5, 512);
    phase_on_bubble[2] = 1'b1;
    if (from_start) start_up(5, main_reset_cycles + 20);
    program_quietly(16'h0001, 16'h0008, 16'h107B);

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
    expect_register(8'h02, 16'h107B);

    progress("cut frames");
    for (int length = 1; length <= 3; length++) begin
      ring_frame(1'b1, 1'b0, 0, 8'h01, 16'h0033, length);
      ring_frame(1'b1, 1'b0, 0, 8'h02, 16'h1234, length);
      ring_frame(1'b0, 1'b0, 0, 8'h03, 16'h0000, (length < 3) ? length : 2);
    end
    expect_register(8'h01, 16'h0008);
    expect_register(8'h02, 16'h107B);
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

  // Back-to-back control writes
  // Each burst ends with a CONTROL write that toggles the hold of the subcarrier whose slot has just passed, so
  // only that write decides anything, and only at the next slot of that subcarrier, after its deadline. The
  // writes before it change THRESHOLD and the acquisition shift, which decide nothing while every buffer runs and
  // the acquisition blocks are 0. A write that never crosses is named as kept only if no later write carries the
  // ring copy before the diagnosis ends, so each burst is followed by 2600 quiet cycles.
  localparam int BURSTS = 7;
  localparam int QUIET_CYCLES = 2600;

  task automatic write_bursts(input bit from_start = 1'b1);
    int          gaps [BURSTS][4];
    int          frames [BURSTS];
    logic [15:0] control;
    logic [15:0] threshold;
    logic [15:0] step;
    int          loads;
    int          with_request [3];
    int          with_acknowledge;
    int          queued_ends;

    // Idle bytes between the frames of each burst
    gaps = '{'{0, 0, 0, 0}, '{1, 0, 0, 0}, '{1, 1, 0, 0}, '{2, 0, 0, 0}, '{0, 1, 0, 0}, '{0, 0, 0, 0},
             '{0, 0, 0, 0}};
    frames = '{2, 3, 3, 3, 4, 4, 6};

    watchdog_ns = $realtime + 30000.0;
    set_traffic(VALID_FULL, DATA_CHANNEL);
    set_phases(0, 0);
    if (from_start) start_up(5, main_reset_cycles + 20);
    control = 16'h0001;
    threshold = 16'h0008;
    step = 16'h00AC;
    program_quietly(control, threshold, step);
    wait_main_cycle(400);
    progress($sformatf("%0d bursts of back-to-back control writes, the last of each toggling a hold", BURSTS));
    loads = control_loads;
    with_request = loads_with_request;
    with_acknowledge = loads_with_acknowledge;
    queued_ends = 0;

    for (int b = 0; b < BURSTS; b++) begin
      int span;
      int k;
      int frame_cycle;
      span = 0;
      for (int n = 0; n < frames[b] - 1; n++) span += 4 + gaps[b][n];

      // Start so that the last write is served 8 to 40 cycles after a slot; its header goes out at the next
      // falling edge plus the span, and byte 3 is registered 4.5 periods after that
      forever begin
        @(negedge ring_clk);
        frame_cycle = model_cycle[lead] - 64 + int'((span + 5.5) * RING_PERIOD_NS / period_ns);
        if (frame_cycle % 64 >= 8 && frame_cycle % 64 <= 40) break;
      end
      k = (frame_cycle % 256) / 64;

      for (int n = 0; n < frames[b] - 1; n++) begin
        case (int'($urandom_range(2, 0)))
          0: ring_frame(1'b1, 1'b0, 0, 8'h00, control);
          1: begin
            threshold = 16'($urandom_range(255, 1));
            ring_frame(1'b1, 1'b0, 0, 8'h01, threshold);
          end
          default: begin
            step = {12'h00A, 4'($urandom)};
            ring_frame(1'b1, 1'b0, 0, 8'h02, step);
          end
        endcase
        ring_idle(gaps[b][n]);
      end
      control[2 + k] = !control[2 + k];
      ring_frame(1'b1, 1'b0, 0, 8'h00, control);
      repeat (2) @(posedge ring_clk);
      #1ps;
      if (last_load_with_request) queued_ends++;
      expect_register(8'h00, control);
      wait_cycles(QUIET_CYCLES);
    end
    expect_register(8'h01, threshold);
    expect_register(8'h02, step);

    // Show that the bursts reached every edge of a request
    for (int n = 0; n < 3; n++) with_request[n] = loads_with_request[n] - with_request[n];
    progress($sformatf("%0d control writes, %0d served at the first, %0d at the second and %0d at the third edge of a request, %0d with the acknowledge up, %0d bursts ending with the request up",
                       control_loads - loads, with_request[0], with_request[1], with_request[2],
                       loads_with_acknowledge - with_acknowledge, queued_ends));
    check(with_request[0] > 0 && with_request[1] > 0 && with_request[2] > 0 && queued_ends >= 4,
          "the bursts served no write at some edge of a request, or fewer than 4 ended with the request up");

    // Write the reset settings back during a main reset, where they decide nothing, for the part that follows
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h00, 16'h0001);
    ring_write(8'h01, 16'h0008);
    ring_write(8'h02, 16'h107B);
    ring_idle(10);
    @(negedge clk);
    main_release();
  endtask

  // Wait for frame cycle f of round r, counted from the model's cycle 64; f may run past 255
  task automatic wait_frame(input int round, input int f);
    int target;
    target = 64 + 256 * round + f;
    check(model_cycle[lead] <= target,
          $sformatf("bench late: cycle %0d is past round %0d frame %0d", model_cycle[lead], round, f));
    while (model_cycle[lead] < target) @(negedge clk);
  endtask

  // A CONTROL write is served up to 62 cycles after it starts and crosses within 90 more. Each write below starts
  // after the slot of the subcarrier whose hold it changes, and at least 152 cycles before the next one, so that
  // the crossing lag never decides and no hypothesis forks.
  task automatic write_control_at(input int round, input int f, input logic [15:0] control);
    wait_frame(round, f);
    ring_write(8'h00, control);
    expect_hold = control[5:2];
    expect_phase_hold = control[6];
    expect_register(8'h00, control & 16'h007F);
  endtask

  task automatic expect_status(input logic [7:0] address, input int expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    check(value == expected, (address == 8'h03) ?
          $sformatf("STATUS reads %04h %s, expected %04h", value, what, expected) :
          $sformatf("register %02h reads %0d %s, expected %0d", address, value, what, expected));
  endtask

  // Read a status register from frame cycle f of round r on
  task automatic expect_status_at(input int round, input int f, input logic [7:0] address, input int expected,
                                  input string what);
    wait_frame(round, f);
    expect_status(address, expected, what);
  endtask

  // Subcarrier k commits in frame cycle 200 + 64k of each round it adapts in, so its REFRESH_COUNT is read 110
  // cycles after that, where the crossed value has settled and the next commit is far
  task automatic expect_commits(input int round, input int k, input int expected, input string what);
    expect_status_at(round, 64 * k + 54, 8'h04 + 8'(k), expected, what);
  endtask

  // Interval closed by the first adaptation commit of subcarrier k, in round r, since its initialization
  function automatic int first_interval(input int k, input int round);
    return 247 + 48 * k + 256 * round;
  endfunction

  task automatic expect_lag_undecided(input string when);
    check(slot_forks == hold_slot_forks && live_count(1'b0) == 1,
          $sformatf("%0d hypotheses forked on a slot and %0d are live %s, where the crossing lag should never decide a slot",
                    slot_forks - hold_slot_forks, live_count(1'b0), when));
  endtask

  function automatic int lead_block_count(input int k);
    return model_blocks[lead][k];
  endfunction

  task automatic test_adapt_hold();
    watchdog_ns = 14000.0;
    set_traffic(VALID_FULL, DATA_CHANNEL);
    set_phases(0, 0);
    start_up(5, main_reset_cycles + 20);

    // Four acquisition blocks at shift 12, so that a held block count that moved would change the shift
    progress("acquisition shift 12 for 4 blocks, tracking shift 10");
    program_quietly(16'h0001, 16'h0008, 16'h04AC);
    clear_slot_counts();
    expect_hold = 4'b0000;
    hold_slot_forks = slot_forks;
    hold_checking = 1'b1;

    // Hold set during a window: that window still commits, and the hold acts from the next slot
    progress("round 1: hold of subcarrier 1 set during its window, with unlisted bits set");
    write_control_at(1, 72, 16'hFF89);
    wait_frame(2, 100);
    check(lead_block_count(1) == 2,
          $sformatf("block count of subcarrier 1 is %0d after the window that ran when its hold was set, expected 2",
                    lead_block_count(1)));
    expect_status_at(2, 100, 8'h05, 3, "after the window that ran when the hold was set");

    progress("round 2: hold of subcarrier 3 added during its window");
    write_control_at(2, 200, 16'h0029);
    expect_commits(3, 1, 3, "with subcarrier 1 held");
    expect_commits(4, 3, 4, "with subcarriers 1 and 3 held");

    progress("round 5: hold of subcarrier 1 cleared, round 6: hold of subcarrier 3 cleared");
    write_control_at(5, 100, 16'h0021);
    write_control_at(6, 200, 16'h0001);
    expect_commits(8, 1, 5, "two rounds after its hold was cleared");
    expect_commits(8, 3, 5, "one round after its hold was cleared");

    // Four skipped slots make an interval of five refresh periods
    wait_frame(9, 100);
    expect_status(8'h08, 256, "with subcarrier 0 never held");
    expect_status(8'h09, 1280, "after four skipped slots");
    expect_status(8'h0A, first_interval(2, 0), "with subcarrier 2 never held");
    expect_status(8'h0B, 1280, "after four skipped slots");
    expect_lag_undecided("after the first holds");

    // The default STEP goes in before the main reset, so that the ring reset below changes only the hold
    progress("round 11: hold of subcarrier 2, then rst_n");
    write_control_at(11, 136, 16'h0011);
    ring_write(8'h02, 16'h107B);
    ring_idle(10);
    main_reset_pulse(main_reset_cycles);
    expect_register(8'h00, 16'h0011);
    expect_commits(2, 2, 1, "with its hold kept through rst_n");
    expect_status(8'h0A, 49, "with its hold kept through rst_n");
    check(lead_block_count(2) == 0,
          $sformatf("block count of subcarrier 2 is %0d while held since rst_n", lead_block_count(2)));

    // No CONTROL write may follow until subcarrier 2 has committed, so that only the reset value of the main
    // copy can release its hold
    progress("round 4: ring_rst_n with subcarrier 2 held");
    wait_frame(4, 10);
    ring_reset_pulse(ring_reset_cycles);
    expect_hold = 4'b0000;
    @(negedge ring_clk);
    expect_register(8'h00, 16'h0001);
    expect_register(8'h02, 16'h107B);
    expect_commits(5, 2, 2, "one round after ring_rst_n released its hold");
    expect_status(8'h0A, first_interval(2, 4), "after ring_rst_n released its hold");
    expect_lag_undecided("after rst_n and ring_rst_n with a hold");

    // Subcarrier 3 gets starved input, so that only a window it should not take could set its short flag
    progress("all four held, written during rst_n after a readback of phase hold, subcarrier 3 starved");
    valid_mode[3] = VALID_STARVED;
    wait_frame(6, 100);
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h00, 16'h007D);
    expect_register(8'h00, 16'h007D);
    ring_write(8'h00, 16'h003D);
    ring_idle(10);
    @(negedge clk);
    main_release();
    expect_hold = 4'b1111;
    expect_register(8'h00, 16'h003D);
    wait_frame(1, 0);
    for (int k = 0; k < 4; k++) begin
      expect_status(8'h04 + 8'(k), 1, "with all four held since rst_n");
    end
    expect_status(8'h03, 16'h1F00, "with all four held and no phase words");

    progress("holds cleared one at a time in rounds 3 to 6");
    write_control_at(3, 8, 16'h0039);
    write_control_at(4, 72, 16'h0031);
    write_control_at(5, 136, 16'h0021);
    write_control_at(6, 200, 16'h0001);
    expect_status_at(8, 250, 8'h03, 16'h1F80, "after subcarrier 3 resumed with starved input");
    for (int k = 0; k < 4; k++) begin
      expect_status(8'h08 + 8'(k), first_interval(k, k + 4), "at its first commit since rst_n");
    end
    expect_lag_undecided("after all four holds");

    hold_checking = 1'b0;
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("subcarrier %0d: %0d slots started, %0d skipped", k, started_slots[lead][k],
                         skipped_slots[lead][k]));
      for (int i = 0; i < pool_size; i++) begin
        check(!live[i] || (started_slots[i][k] == started_slots[lead][k] && skipped_slots[i][k] == skipped_slots[lead][k]),
              $sformatf("model instances %0d and %0d disagree on the slots of subcarrier %0d", lead, i, k));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Phase hold
  function automatic int slot_of(input int round, input int k);
    return 64 + 256 * round + 64 * k;
  endfunction

  task automatic restart_phase_checks(input logic [15:0] control);
    clear_slot_counts();
    for (int k = 0; k < 4; k++) begin
      missing_slots[k] = 0;
    end
    expect_hold = control[5:2];
    expect_phase_hold = control[6];
    hold_slot_forks = slot_forks;
    hold_checking = 1'b1;
  endtask

  // Channel input and the planned phase words, CONTROL, THRESHOLD 8 and STEP, then the hold checker from cycle 0
  // The registers are written during rst_n, where no decision depends on them, so that no hypothesis forks
  task automatic phase_start(input bit first, input logic [15:0] control, input logic [15:0] step);
    set_traffic(VALID_FULL, DATA_CHANNEL);
    set_phases(-1, 2);
    phase_planned = 1'b1;
    hold_checking = 1'b0;
    if (first) start_up(5, main_reset_cycles + 20);
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h00, control);
    ring_write(8'h01, 16'h0008);
    ring_write(8'h02, step);
    expect_register(8'h00, control & 16'h007F);
    expect_register(8'h02, step);
    ring_idle(10);
    @(negedge clk);
    main_release();
    restart_phase_checks(control);
  endtask

  task automatic expect_phase_flags(input logic [3:0] flags, input string what);
    logic [15:0] value;
    logic [15:0] expected;
    expected = {3'b000, flags, 9'h100};
    ring_read(8'h03, value);
    check(value === expected, $sformatf("STATUS reads %04h %s, expected %04h", value, what, expected));
  endtask

  // Flag clear held for 20 ring_clk periods, long enough for the cleared flags to cross back
  task automatic clear_flags(input logic [15:0] control);
    ring_write(8'h00, control | 16'h0002);
    ring_idle(20);
    expect_phase_flags(4'b0000, "with flag clear held");
    ring_write(8'h00, control);
  endtask

  // A read takes more than 64 cycles, so each starts up to 100 cycles after the frame cycle that expect_commits
  // aims at, still before the next commit of its subcarrier
  task automatic expect_commit_counts(input int round, input int counts [4], input string what);
    for (int k = 0; k < 4; k++) begin
      int target;
      target = 64 + 256 * round + 64 * k + 54;
      check(model_cycle[lead] <= target + 100,
            $sformatf("bench late: cycle %0d is past the read of REFRESH_COUNT %0d in round %0d", model_cycle[lead], k,
                      round));
      while (model_cycle[lead] < target) @(negedge clk);
      expect_status(8'h04 + 8'(k), counts[k], what);
    end
  endtask

  // REFRESH_COUNT in round r: the initialization's commit and one for each slot before r that was not skipped
  task automatic expect_refresh_counts(input int round, input int skipped [4], input string what);
    int counts [4];
    for (int k = 0; k < 4; k++) begin
      counts[k] = 1 + round - skipped[k];
    end
    expect_commit_counts(round, counts, what);
  endtask

  // The bench's own count of slots without a phase word, against what the stimulus was planned to give
  task automatic expect_missing(input int counts [4], input string what);
    for (int k = 0; k < 4; k++) begin
      check(missing_slots[k] == counts[k],
            $sformatf("subcarrier %0d: %0d slots without a phase word %s, the stimulus was planned for %0d", k,
                      missing_slots[k], what, counts[k]));
    end
  endtask

  // Silence of N cycles at the station before the slot of each subcarrier in round r: the last word at the pins
  // in cycle s - N - 3, the next one in s - 2, which reaches the station in the slot's own cycle and must count
  // only for the next slot
  task automatic silence_round(input int round, input int silence [4], input logic [15:0] control, input string what);
    logic [3:0] missing;
    int earliest;
    earliest = PLAN_OPEN;
    for (int k = 0; k < 4; k++) begin
      int s;
      s = slot_of(round, k);
      plan_stop(k, s - silence[k] - 3);
      plan_word(k, s - 2);
      plan_steady(k, s + 14);
      missing[k] = silence[k] >= 64;
      if (s - silence[k] - 3 < earliest) earliest = s - silence[k] - 3;
    end
    check(model_cycle[lead] < earliest, $sformatf("bench late: silences of round %0d planned in cycle %0d, the first from cycle %0d",
                                                round, model_cycle[lead], earliest));
    progress($sformatf("round %0d: %0d, %0d, %0d and %0d cycles without phase words before the slots, %s", round,
                       silence[0], silence[1], silence[2], silence[3], what));
    for (int k = 0; k < 4; k++) begin
      wait_frame(round, 64 * k + 2);
      check(slot_missing[k] == missing[k],
            $sformatf("subcarrier %0d: the slot of round %0d found phase missing %0b after %0d silent cycles", k, round,
                      slot_missing[k], silence[k]));
    end
    wait_frame(round + 1, 60);
    expect_phase_flags(missing, $sformatf("after the silences of round %0d", round));
    clear_flags(control);
  endtask

  // Minimum phase rate at both edges of the slots' windows, then silences on both sides of 64 cycles
  task automatic test_phase_bounds(input bit first);
    watchdog_ns = $realtime + 14000.0;

    // Pin cycle 0, then 62 mod 64 up to the slot of round 3, the first pin cycle that each slot sees, then 61 mod
    // 64, the last one
    for (int k = 0; k < 4; k++) begin
      plan_clear(k);
      plan_word(k, 0);
      plan_every(k, 62, slot_of(3, 0) - 66, 64);
      plan_every(k, slot_of(3, 0) - 3, PLAN_OPEN, 64);
    end
    phase_start(first, 16'h0041, 16'h04AC);
    progress("phase hold set, one phase word in 64 cycles at the first and, from round 3, the last pin cycle that a slot sees");
    wait_frame(5, 60);
    expect_phase_flags(4'b0000, "at the minimum phase rate");
    expect_refresh_counts(6, '{0, 0, 0, 0}, "at the minimum phase rate");
    expect_missing('{0, 0, 0, 0}, "at the minimum phase rate");
    expect_lag_undecided("at the minimum phase rate");

    // Silences with phase hold 0: the flags follow the bound, and every slot starts
    for (int k = 0; k < 4; k++) begin
      plan_steady(k, slot_of(7, 0));
    end
    write_control_at(7, 100, 16'h0001);
    silence_round(9, '{62, 63, 64, 65}, 16'h0001, "phase hold 0");
    silence_round(14, '{64, 254, 63, 62}, 16'h0001, "phase hold 0");

    // The same with phase hold 1: slots after 64 silent cycles or more are skipped
    write_control_at(17, 120, 16'h0041);
    silence_round(19, '{62, 63, 64, 65}, 16'h0041, "phase hold 1");
    silence_round(24, '{64, 254, 63, 62}, 16'h0041, "phase hold 1");

    // One skipped slot each, so every refresh interval that contains one is 512 cycles
    expect_refresh_counts(28, '{1, 1, 1, 1}, "after one skipped slot each");
    for (int k = 0; k < 4; k++) begin
      expect_status(8'h08 + 8'(k), 512, "after one skipped slot");
    end
    expect_missing('{2, 2, 2, 2}, "after the silences");
    expect_lag_undecided("after the silences");
  endtask

  // Phase hold through the ring, with hold bits, resumed and stopped phase words, and flag clear
  task automatic test_phase_control(input bit first);
    watchdog_ns = $realtime + 14000.0;
    for (int k = 0; k < 4; k++) begin
      plan_clear(k);
      plan_steady(k, 0);
    end
    phase_start(first, 16'h0001, 16'h04AC);

    // Subcarrier 2 misses its phase from round 2 and adapts on until phase hold reaches it
    progress("subcarrier 2 without phase words from round 2, phase hold set in round 2");
    plan_stop(2, slot_of(1, 2) - 1);
    write_control_at(2, 136, 16'h0041);

    progress("hold 1 with phase hold in round 4, subcarrier 3 without phase words from round 5");
    plan_stop(3, slot_of(4, 3) - 1);
    write_control_at(4, 72, 16'h0049);

    progress("hold 3 added in round 5, where the phase of subcarrier 3 is missing");
    write_control_at(5, 200, 16'h0069);

    progress("phase hold cleared in round 6 with holds 1 and 3 kept");
    write_control_at(6, 136, 16'h0029);

    progress("holds cleared and phase hold set again in round 7");
    write_control_at(7, 136, 16'h0041);

    // Resume at the first pin cycle that the slot of round 9 sees on subcarrier 2, at the last on subcarrier 3
    progress("phase words of subcarriers 2 and 3 resumed for round 9");
    plan_steady(2, slot_of(9, 2) - 66);
    plan_steady(3, slot_of(9, 3) - 3);
    wait_frame(9, 100);
    expect_phase_flags(4'b1100, "after subcarriers 2 and 3 missed their phase");
    expect_refresh_counts(10, '{0, 3, 5, 4}, "after the holds");
    expect_missing('{0, 0, 7, 4}, "after the holds");

    // The last word of all four counts for the slot of subcarrier 3 in round 11
    progress("all four without phase words in rounds 12 and 13");
    for (int k = 0; k < 4; k++) begin
      plan_stop(k, slot_of(11, 3) - 3);
      plan_steady(k, slot_of(14, 0) - 66);
    end
    wait_frame(13, 100);
    expect_phase_flags(4'b1111, "with all four phases missing");

    // Flag clear held over a slot of subcarrier 1 that misses its phase, and released a round before the next
    // such slot
    progress("subcarrier 1 without phase words in rounds 16 and 18, flag clear held over the first");
    plan_stop(1, slot_of(15, 1) - 1);
    plan_word(1, slot_of(17, 1) - 30);
    plan_steady(1, slot_of(19, 1) - 40);
    expect_refresh_counts(14, '{2, 5, 7, 6}, "after all four phases were missing for two rounds");
    wait_frame(15, 120);
    ring_write(8'h00, 16'h0043);
    wait_frame(16, 100);
    expect_phase_flags(4'b0000, "with flag clear held over a slot that missed its phase");
    ring_write(8'h00, 16'h0041);
    wait_frame(18, 160);
    expect_phase_flags(4'b0010, "after flag clear was released");
    expect_refresh_counts(20, '{2, 7, 7, 6}, "after subcarrier 1 missed its phase for two more rounds");
    expect_missing('{2, 4, 9, 6}, "at the end");
    expect_lag_undecided("at the end");
  endtask

  // Phase hold with adaptation off, through main resets and cleared by a ring reset
  task automatic test_phase_resets(input bit first);
    watchdog_ns = $realtime + 10000.0;

    // Flags are set with adaptation off, and no window starts
    for (int k = 0; k < 4; k++) begin
      plan_clear(k);
      plan_steady(k, 0);
    end
    plan_stop(1, 100);
    phase_start(first, 16'h0040, 16'h107B);
    progress("phase hold with adaptation off, subcarrier 1 without phase words from round 1");
    wait_frame(1, 200);
    expect_phase_flags(4'b0010, "with adaptation off");
    expect_commit_counts(2, '{1, 1, 1, 1}, "with adaptation off");

    // The pins take no word in the last cycle before cycle 0
    progress("adaptation on, written during rst_n, with a phase word of subcarrier 0 only in the last cycle of the reset");
    for (int k = 0; k < 4; k++) begin
      plan_clear(k);
      plan_steady(k, (k == 0) ? 62 : 0);
    end
    plan_word(0, -1);
    @(negedge clk);
    rst_n <= 1'b0;
    ring_write(8'h00, 16'h0041);
    ring_idle(10);
    @(negedge clk);
    main_release();
    restart_phase_checks(16'h0041);
    expect_register(8'h00, 16'h0041);
    wait_frame(1, 60);
    expect_phase_flags(4'b0001, "after rst_n with no phase word of subcarrier 0 from cycle 0");
    expect_refresh_counts(2, '{1, 0, 0, 0}, "after rst_n");
    expect_missing('{1, 0, 0, 0}, "after rst_n");

    // Lone words at both edges of the first slots' windows; the one of subcarrier 3 reaches its station in the
    // slot's own cycle
    progress("rst_n with phase hold, lone phase words in pin cycles 0, 62, 189 and 254");
    for (int k = 0; k < 4; k++) begin
      plan_clear(k);
    end
    plan_word(0, 0);
    plan_steady(0, 126);
    plan_word(1, 62);
    plan_steady(1, 190);
    plan_word(2, 189);
    plan_steady(2, 254);
    plan_word(3, 254);
    plan_steady(3, 270);
    main_reset_pulse(main_reset_cycles);
    restart_phase_checks(16'h0041);
    wait_frame(1, 60);
    expect_phase_flags(4'b1000, "after rst_n with lone phase words");
    expect_missing('{0, 0, 0, 1}, "after rst_n with lone phase words");

    // A ring reset returns CONTROL to 0x0001, so subcarrier 2 adapts again without phase words
    progress("subcarrier 2 without phase words from round 3, ring_rst_n in round 3");
    plan_stop(2, slot_of(2, 2) - 1);
    wait_frame(3, 136);
    ring_reset_pulse(ring_reset_cycles);
    expect_hold = 4'b0000;
    expect_phase_hold = 1'b0;
    @(negedge ring_clk);
    expect_register(8'h00, 16'h0001);
    wait_frame(5, 60);
    expect_phase_flags(4'b1100, "after ring_rst_n released the phase hold");
    expect_refresh_counts(6, '{0, 0, 1, 1}, "after ring_rst_n released the phase hold");
    expect_missing('{0, 0, 4, 1}, "after ring_rst_n");
    expect_lag_undecided("after ring_rst_n");
    hold_checking = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Run control
  task automatic run_test(input string name, input bit first);
    part = name;
    if (!first && name.substr(0, 5) != "phase_") begin
      fail($sformatf("test %s starts from time zero and must come first", name));
      return;
    end
    case (name)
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
      "write_bursts":    write_bursts();
      "ring_bursts":     begin
                           write_bursts();
                           test_ring(1'b0);
                         end
      "adapt_hold":      test_adapt_hold();
      "phase_bounds":    test_phase_bounds(first);
      "phase_control":   test_phase_control(first);
      "phase_resets":    test_phase_resets(first);
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_rx_data = '0;
    ring_rx_frame = 1'b0;
    compare_main = 1'b0;
    compare_ring = 1'b0;
    tx_have_high = 1'b0;
    pool_size = POOL;
    for (int i = 0; i < pool_size; i++) begin
      live[i] = (i == 0);
      diagnostic[i] = 1'b0;
      fresh[i] = 1'b0;
      taken[i] = 0;
      main_word[i] = CONTROL_DEFAULT;
      overdue[i] = 0;
      spawned_ns[i] = 0.0;
      kept_ns[i] = -1.0;
      late_ns[i] = -1.0;
      status_accepted[i] = 1'b0;
      phase_expected[i] = 1'b0;
      state_key[i] = '0;
      history_hash[i] = '0;
      for (int n = 0; n < WORDS; n++) begin
        decisions[i][n] = '0;
      end
      for (int r = 0; r < STATUS_ROWS; r++) begin
        history_count[i][r] = 0;
        for (int n = 0; n < STATUS_HISTORY; n++) begin
          history_value[i][r][n] = '0;
          history_start[i][r][n] = 0.0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        saved_taps[i][k] = '0;
      end
    end
    clear_slot_counts();
    diagnosis_cycle = 0;
    diagnosis_detail = "";
    hold_slot_forks = 0;
    lead = 0;
    first_flag_clear = 1'b0;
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
      pin_history[k] = '0;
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
    part = test;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    model_only = $test$plusargs("model_only");
    test_mode = $test$plusargs("test_mode");
    void'($urandom(seed));

    main_reset_cycles = int'($ceil(8.0 * RING_PERIOD_NS / period_ns));
    ring_reset_cycles = 4;
    settings_ready = 1'b1;
    $display("%s: seed %0d, clk period %0.3f ns, rst_n minimum %0d cycles, %0d model instances%s%s",
             test, seed, period_ns, main_reset_cycles, POOL, model_only ? ", model alone" : "",
             test_mode ? ", test mode" : "");
    if (NUM_TAPS != 4) begin
      $display("FIGURE taps_per_filter %0d", NUM_TAPS);
    end

    // Run each test of a comma-separated list, the later ones from where the one before ended
    begin
      int from;
      from = 0;
      for (int c = 0; c <= test.len(); c++) begin
        if (c == test.len() || test[c] == ",") begin
          run_test(test.substr(from, c - 1), from == 0);
          from = c + 1;
        end
      end
      part = test;
    end

    if (diagnosing) conclude_diagnosis();
    $display("%s: %0d checks, %0d status reads%s, %0d errors, at most %0d hypotheses live, %0d forks", test, checks,
             status_reads, (status_reads > 0) ? $sformatf(" (youngest value %0.1f ns)", youngest_status_ns) : "",
             errors, most_live, forks);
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
