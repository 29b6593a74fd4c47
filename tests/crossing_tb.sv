// Crossing testbench

`timescale 1ns/1ps

module crossing_tb;

  localparam int CONTROL_WIDTH = 31;
  localparam int STATUS_WIDTH = 141;
  localparam logic [CONTROL_WIDTH-1:0] CONTROL_RESET = {1'b0, 4'h0, 16'h107B, 8'd8, 2'b01};
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CROSSING_NS = 8.0 * RING_PERIOD_NS;
  localparam int MAX_ERRORS = 10;

  // Run settings
  real period_ns;
  int  seed;
  int  writes;
  bit  settings_ready = 1'b0;
  bit  started = 1'b0;
  int  errors = 0;

  // Clocks, resets and ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic control_rst_n;
  logic ring_rst_n;
  logic ring_load;
  logic [CONTROL_WIDTH-1:0] ring_control;
  logic [CONTROL_WIDTH-1:0] main_control;
  logic [STATUS_WIDTH-1:0]  main_status;
  logic [STATUS_WIDTH-1:0]  ring_status;

  control_crossing #(
    .WIDTH      (CONTROL_WIDTH),
    .RESET_WORD (CONTROL_RESET)
  ) u_control_crossing (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_load     (ring_load),
    .ring_word     (ring_control),
    .clk           (clk),
    .control_rst_n (control_rst_n),
    .scan_en       (1'b0),
    .main_word     (main_control)
  );

  // Ring reset into clk, as the reset tree drives the main-domain control copy
  synchronizer #(.WIDTH(1)) u_control_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (control_rst_n)
  );

  status_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .main_word  (main_status),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_word  (ring_status)
  );

  // ------------------------------------------------------------------
  // Messages

  task automatic progress(input string message);
    $display("[%0.1f ns] crossing: %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("CROSSING FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      summary();
      $display("CROSSING FAIL after %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Draw from xorshift generators of the bench's own, one for each side, so that every simulator draws the same
  // stimulus whatever order it runs the two sides in
  int unsigned control_state = 32'h1;
  int unsigned status_state = 32'h1;

  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int range(ref int unsigned state, input int low, input int high);
    return low + int'(draw(state) % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // The ring_clk phase follows the seed. Where 10 ns is close to a whole number of clk periods the phase hardly
  // moves within a run, so each seed starts the ring at its own offset.
  realtime clk_edge;
  realtime ring_edge;
  int      ring_edges = 0;

  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    clk_edge = 0.0;
    wait (settings_ready);
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      clk_edge = $realtime;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    int offset_ps;
    ring_clk = 1'b0;
    ring_edge = 0.0;
    wait (settings_ready);
    offset_ps = 1000 + (seed * 7919) % 10000;
    progress($sformatf("clk period %0.3f ns, ring_clk 10 ns, first ring_clk edge at %0.3f ns", period_ns,
                       offset_ps / 1000.0));
    #(offset_ps * 1ps);
    forever begin
      ring_edge = $realtime;
      ring_edges++;
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  // ------------------------------------------------------------------
  // Control words served on the ring side
  // Index 0 is the reset word. A word is served at the ring_clk edge at which the ring copy changes, with the load
  // high in the cycle before, as the register ring does.
  // The bench drives every input at a falling edge, half a period before the rising edge that samples it, because
  // an input driven at the rising edge reached the design's registers at that same edge in a Verilator build. The
  // new word therefore appears half a ring period after its serve, which no register of the crossing can see.
  logic [CONTROL_WIDTH-1:0] control_words [$];
  realtime                  control_served [$];
  int                       control_index [logic [CONTROL_WIDTH-1:0]];
  bit                       control_missed [$];
  bit                       control_reported [$];
  bit                       writes_done = 1'b0;
  int                       burst_writes = 0;

  function automatic void record_control(input logic [CONTROL_WIDTH-1:0] word);
    control_index[word] = control_words.size();
    control_words.push_back(word);
    control_served.push_back(ring_edge);
    control_missed.push_back(1'b0);
    control_reported.push_back(1'b0);
  endfunction

  // Serve a write at the next ring_clk edge, starting at a falling edge
  task automatic serve_now(input logic [CONTROL_WIDTH-1:0] word);
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    ring_control = word;
    record_control(word);
  endtask

  task automatic serve(input logic [CONTROL_WIDTH-1:0] word);
    @(negedge ring_clk);
    serve_now(word);
  endtask

  function automatic logic [CONTROL_WIDTH-1:0] new_control_word();
    logic [CONTROL_WIDTH-1:0] word;
    do begin
      word = CONTROL_WIDTH'(draw(control_state));
    end while (control_index.exists(word));
    return word;
  endfunction

  // Write in three patterns: alone, in bursts of writes four to seven edges apart, which are served while a request
  // is up, and 8 to 14 edges apart
  initial begin
    int count;
    int burst;
    int reported;
    ring_load = 1'b0;
    ring_control = CONTROL_RESET;
    control_index[CONTROL_RESET] = 0;
    control_words.push_back(CONTROL_RESET);
    control_served.push_back(0.0);
    control_missed.push_back(1'b0);
    control_reported.push_back(1'b0);
    wait (settings_ready);
    wait (rst_n && control_rst_n && ring_rst_n);
    repeat (20) @(posedge ring_clk);
    progress($sformatf("%0d control writes", writes));

    count = 0;
    reported = 0;
    while (count < writes) begin
      case (range(control_state, 0, 3))
        0: begin
          serve(new_control_word());
          count++;
          repeat (range(control_state, 12, 30) - 2) @(posedge ring_clk);
        end
        1, 2: begin
          burst = range(control_state, 2, 5);
          for (int n = 0; n < burst && count < writes; n++) begin
            serve(new_control_word());
            count++;
            burst_writes++;
            if (n < burst - 1) repeat (range(control_state, 4, 7) - 2) @(posedge ring_clk);
          end
          repeat (range(control_state, 12, 30) - 2) @(posedge ring_clk);
        end
        default: begin
          serve(new_control_word());
          count++;
          repeat (range(control_state, 8, 14) - 2) @(posedge ring_clk);
        end
      endcase
      if (count >= reported + 100) begin
        reported = count - count % 100;
        progress($sformatf("%0d control writes served, %0d of them in bursts", count, burst_writes));
      end
    end
    repeat (30) @(posedge ring_clk);

    ring_resets_alone();
    main_resets_in_traffic();
    serve(new_control_word());
    repeat (30) @(posedge ring_clk);
    writes_done = 1'b1;
  end

  // ------------------------------------------------------------------
  // Control judge
  // At every clk edge the newest word whose serve lies at least 80 ns back must be in use, the word in use must be
  // one that the ring copy held, and it may never go back to an older one. A word that misses its deadline is
  // reported when the main domain takes it or passes over it.
  int      main_index = 0;
  int      due = 0;
  int      control_takes = 0;
  real     latest_take_ns = 0.0;
  int      latest_take_index = 0;

  task automatic judge_take(input int index, input realtime edge_time);
    for (int k = main_index + 1; k <= index; k++) begin
      if (control_missed[k] && !control_reported[k]) begin
        control_reported[k] = 1'b1;
        if (k == index) begin
          fail($sformatf("control word %08h, served at %0.1f ns, reached the main domain %0.1f ns after its serve, later than the 8 ring_clk periods",
                         control_words[k], control_served[k], edge_time - control_served[k]));
        end else begin
          fail($sformatf("control word %08h, served at %0.1f ns, never reached the main domain, which kept the earlier word %08h past its deadline",
                         control_words[k], control_served[k], control_words[main_index]));
        end
      end
    end
    if (index + 1 >= control_words.size() || control_served[index + 1] >= control_served[index] + CROSSING_NS) begin
      if (edge_time - control_served[index] > latest_take_ns) begin
        latest_take_ns = edge_time - control_served[index];
        latest_take_index = index;
      end
    end
    control_takes++;
  endtask

  // Every ring reset writes the reset word again, so the word stands for the newest ring reset that has reached the
  // main side through its synchronizer, and not for one that is still on its way
  int      reset_entry = 0;
  int      newest_reset_entry = 0;

  function automatic int entry_of(input logic [CONTROL_WIDTH-1:0] word);
    return word == CONTROL_RESET ? reset_entry : control_index[word];
  endfunction

  always @(negedge clk) begin
    if (started && errors < MAX_ERRORS) begin
      if (control_rst_n === 1'b0) reset_entry = newest_reset_entry;
      if (!control_index.exists(main_control)) begin
        fail($sformatf("the main domain uses control word %08h, which the ring copy never held", main_control));
      end else if (entry_of(main_control) < main_index) begin
        fail($sformatf("the main domain went back from control word %08h, served at %0.1f ns, to the older word %08h, served at %0.1f ns",
                       control_words[main_index], control_served[main_index], main_control,
                       control_served[entry_of(main_control)]));
        main_index = entry_of(main_control);
      end else if (entry_of(main_control) > main_index) begin
        judge_take(entry_of(main_control), clk_edge);
        main_index = entry_of(main_control);
      end

      // Mark the newest word past its deadline
      while (due + 1 < control_words.size() && control_served[due + 1] + CROSSING_NS <= clk_edge) begin
        due++;
      end
      if (main_index < due && !control_missed[due]) begin
        control_missed[due] = 1'b1;
        progress($sformatf("control word %08h, served at %0.1f ns, is not in use 80 ns after its serve, the main domain holds %08h",
                           control_words[due], control_served[due], control_words[main_index]));
      end
    end
  end

  // ------------------------------------------------------------------
  // Status words from the main side
  // The low 32 bits of each word count the words, so every word is new and none is 0, the ring copy's reset
  // value. The rate of change moves between every cycle and one change in about 200 cycles.
  // A word is driven at the falling clk edge and counts as replaced at the rising edge before, where a register's
  // output would change.
  logic [STATUS_WIDTH-1:0] status_words [$];
  realtime                 status_replaced [$];

  function automatic logic [STATUS_WIDTH-1:0] new_status_word(input int number);
    logic [STATUS_WIDTH-1:0] word;
    word = STATUS_WIDTH'(number);
    for (int part = 1; part < 5; part++) begin
      word |= STATUS_WIDTH'(draw(status_state)) << (32 * part);
    end
    return word;
  endfunction

  initial begin
    int chance;
    logic [STATUS_WIDTH-1:0] word;
    main_status = new_status_word(1);
    status_words.push_back(main_status);
    status_replaced.push_back(0.0);
    wait (settings_ready);
    wait (rst_n);
    @(negedge clk);
    while (!writes_done) begin
      chance = (range(status_state, 0, 3) == 0) ? 1 : (range(status_state, 0, 1) == 0) ? 4 : 200;
      repeat (range(status_state, 200, 800)) begin
        @(negedge clk);
        if (range(status_state, 1, chance) == 1) begin
          word = new_status_word(status_words.size() + 1);
          status_replaced[status_replaced.size() - 1] = clk_edge;
          status_words.push_back(word);
          status_replaced.push_back(0.0);
          main_status = word;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets in the traffic
  // Each reset is placed at a ring_clk edge of the status handshake, counted from the take, the first edge at
  // which the ring side's acknowledge reads high.
  int  status_take_edge = 0;
  int  status_period = 5;
  bit  status_acknowledge_before = 1'b0;

  always @(posedge ring_clk) begin
    if (u_status_crossing.acknowledge === 1'b1 && !status_acknowledge_before) begin
      if (status_take_edge > 0 && ring_edges - status_take_edge >= 4 && ring_edges - status_take_edge <= 8) begin
        status_period = ring_edges - status_take_edge;
      end
      status_take_edge = ring_edges;
    end
    status_acknowledge_before = u_status_crossing.acknowledge === 1'b1;
  end

  // Power-up counts as a main reset that overlaps a ring reset
  realtime main_reset_start = 0.0;
  realtime main_reset_end = 0.0;
  bit      main_in_reset = 1'b1;
  bit      resets_overlapped = 1'b1;
  int      ring_resets = 0;
  int      main_resets = 0;
  int      overlapping_resets = 0;
  int      status_phase_hits [8];
  int      main_phase_hits [8];

  always @(rst_n or ring_rst_n) begin
    if (rst_n === 1'b0 && ring_rst_n === 1'b0) resets_overlapped = 1'b1;
  end

  // Hold the ring reset low for its minimum of 4 ring_clk edges, starting at a falling edge. It counts as a write
  // of the reset word at the rising edge before, where the reset tree's synchronizer would drop it, because the
  // main-domain copy follows within two clk cycles. The ring copy takes the reset word at the first edge in reset,
  // as the register ring does.
  task automatic ring_reset_pulse(input bit write_after, output int phase);
    ring_rst_n = 1'b0;
    ring_load = 1'b0;
    newest_reset_entry = control_words.size();
    record_control(CONTROL_RESET);
    ring_resets++;
    @(negedge ring_clk);
    phase = ring_edges - status_take_edge;
    ring_control = CONTROL_RESET;
    repeat (3) @(negedge ring_clk);
    if (main_control !== CONTROL_RESET && errors < MAX_ERRORS) begin
      fail($sformatf("the main domain holds control word %08h when the ring reset ends, not the reset word %08h",
                     main_control, CONTROL_RESET));
    end
    ring_rst_n = 1'b1;
    if (write_after) serve_now(new_control_word());
  endtask

  // Ring resets alone, starting 1 to 10 edges after a control serve and at each of the first four edges of the status
  // handshake, which repeats every 4 edges or more
  task automatic ring_resets_alone();
    int first;
    int phase;
    progress("ring resets alone");
    for (int offset = 1; offset <= 10; offset++) begin
      for (int target = 0; target < 4; target++) begin
        @(negedge ring_clk);
        first = status_take_edge + target;
        while (first - offset <= ring_edges) first += status_period;
        while (ring_edges < first - offset - 1) @(negedge ring_clk);
        serve_now(new_control_word());
        while (ring_edges < first - 1) @(negedge ring_clk);
        ring_reset_pulse(target % 2 == 1, phase);
        status_phase_hits[phase < 7 ? phase : 7]++;
        repeat (range(control_state, 10, 14)) @(negedge ring_clk);
      end
    end
  endtask

  // Main resets at their minimum length of 8 ring_clk periods, each falling just before a given edge of the
  // status handshake. A ring reset starts 4 edges before to 9 edges after that edge, or none does.
  task automatic main_resets_in_traffic();
    int first;
    int phase;
    int ring_phase;
    int main_cycles;
    int spread;
    progress("main resets, alone and with ring resets");
    main_cycles = int'($ceil(8.0 * RING_PERIOD_NS / period_ns));
    spread = int'($floor(RING_PERIOD_NS / period_ns)) - 2;
    for (int target = 0; target < 4; target++) begin
      for (int offset = -4; offset <= 10; offset++) begin
        @(negedge ring_clk);
        first = status_take_edge + target;
        while (first - 2 < ring_edges || first + offset - 1 < ring_edges) first += status_period;
        fork
          begin
            while (ring_edges < first - 1) @(posedge ring_clk);
            repeat (1 + main_resets % spread) @(negedge clk);
            resets_overlapped = !ring_rst_n;
            main_reset_start = $realtime;
            main_in_reset = 1'b1;
            rst_n = 1'b0;
            main_resets++;
            fork
              begin
                @(posedge ring_clk);
                @(negedge ring_clk);
                phase = ring_edges - status_take_edge;
              end
              repeat (main_cycles) @(negedge clk);
            join
            rst_n = 1'b1;
            main_in_reset = 1'b0;
            main_reset_end = $realtime;
          end
          begin
            if (offset < 10) begin
              while (ring_edges < first + offset - 1) @(negedge ring_clk);
              ring_reset_pulse(offset % 2 == 0, ring_phase);
              overlapping_resets++;
            end
          end
        join
        main_phase_hits[phase < 7 ? phase : 7]++;
        repeat (range(control_state, 12, 16)) @(negedge ring_clk);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Status judge
  // The ring side reads the word at every ring_clk edge, so the word that it holds after an edge is judged at the
  // next edge, 10 ns later. It must be a word that the main side held no more than 80 ns before that read. A word
  // from before a main reset may be read until 80 ns after the reset ends, and 0 only after a main reset that
  // overlapped a ring reset. The judge waits 1 ps past the falling edge, so that it sees the resets driven there.
  int      ring_number = 0;
  int      status_reads = 0;
  int      first_reads = 0;
  int      zero_reads = 0;
  int      held_reads = 0;
  real     oldest_read_ns = 0.0;
  bit      ring_reset_before = 1'b0;

  task automatic judge_status();
    realtime read_time;
    realtime replaced;
    realtime age;
    int      number;
    bit      first_read;
    bit      zero_allowed;
    bit      before_reset;
    string   after;
    first_read = ring_reset_before && ring_rst_n;
    ring_reset_before = !ring_rst_n;
    if (!started || !ring_rst_n || errors >= MAX_ERRORS) return;
    read_time = ring_edge + RING_PERIOD_NS;
    after = "";
    if (first_read) begin
      after = " in the first ring_clk cycle after a ring reset";
      first_reads++;
    end
    number = int'(ring_status[31:0]);
    if (ring_status == '0) begin
      if (main_resets > 0) zero_reads++;
      zero_allowed = resets_overlapped && (main_in_reset || read_time <= main_reset_end + CROSSING_NS);
      if (!zero_allowed && resets_overlapped && !first_read && read_time <= main_reset_end + 2.0 * CROSSING_NS) begin
        fail($sformatf("the ring side still reads status 0 %0.1f ns after a main reset that overlapped a ring reset ended, later than the 8 ring_clk periods",
                       read_time - main_reset_end));
      end else if (!zero_allowed) begin
        fail($sformatf("the ring side reads status 0%s, a word that the main side never held", after));
      end
    end else if (number < 1 || number > status_words.size() || status_words[number - 1] !== ring_status) begin
      fail($sformatf("the ring side reads status %h%s, a word that the main side never held", ring_status, after));
    end else if (number < ring_number) begin
      fail($sformatf("the ring side went back from status word %0d to the older word %0d%s", ring_number, number, after));
      ring_number = number;
    end else begin
      ring_number = number;
      status_reads++;
      replaced = status_replaced[number - 1];
      age = read_time - replaced;
      before_reset = replaced > 0.0 && main_reset_start < replaced + CROSSING_NS
                     && (main_in_reset || (replaced < main_reset_end && read_time <= main_reset_end + CROSSING_NS));
      if (before_reset) begin
        held_reads++;
      end else if (replaced > 0.0 && age > CROSSING_NS) begin
        fail($sformatf("status word %0d, replaced on the main side at %0.1f ns, is read on the ring side %0.1f ns later%s, older than the 8 ring_clk periods",
                       number, replaced, age, after));
      end else if (replaced > 0.0 && age > oldest_read_ns) begin
        oldest_read_ns = age;
      end
    end
  endtask

  always @(negedge ring_clk) begin
    #1ps;
    judge_status();
  end

  // ------------------------------------------------------------------
  // Run

  function automatic void summary();
    $display("CROSSING control: %0d words served, %0d taken, latest %0.1f ns after its serve (word %08h), bound 80 ns",
             control_words.size() - 1, control_takes, latest_take_ns, control_words[latest_take_index]);
    $display("CROSSING status: %0d words on the main side, the oldest read %0.1f ns after it was replaced, bound 80 ns",
             status_words.size(), oldest_read_ns);
    $display("CROSSING resets: %0d ring resets, %0d main resets (%0d with a ring reset), %0d status reads in the first ring_clk cycle after a ring reset, %0d reads of 0 and %0d of a word from before a main reset",
             ring_resets, main_resets, overlapping_resets, first_reads, zero_reads, held_reads);
    $display("CROSSING resets: edges of the status handshake at which a ring reset alone started %s, at which a main reset started %s",
             hits(status_phase_hits), hits(main_phase_hits));
  endfunction

  function automatic string hits(input int counts [8]);
    string text = "";
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      if (counts[edge_number] > 0) begin
        if (text != "") text = {text, ", "};
        text = {text, $sformatf("%0d (%0d)", edge_number, counts[edge_number])};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("CROSSING FAIL: no +period_ns given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("writes=%d", writes)) writes = 400;
    control_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    status_state = 32'h7F4A7C15 ^ (seed * 32'hC2B2AE35);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    settings_ready = 1'b1;

    // Release the ring reset, then the main resets
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    main_in_reset = 1'b0;
    main_reset_end = $realtime;
    started = 1'b1;
    progress("resets released");

    wait (writes_done);
    if (control_takes == 0) fail("the main domain took no control word");
    for (int k = 1; k < control_words.size(); k++) begin
      if (control_missed[k] && !control_reported[k]) begin
        fail($sformatf("control word %08h, served at %0.1f ns, never reached the main domain, which kept the earlier word %08h past its deadline",
                       control_words[k], control_served[k], control_words[main_index]));
      end
    end
    if (main_index != control_words.size() - 1) begin
      fail($sformatf("the main domain ends with control word %08h, not the last one served, %08h",
                     control_words[main_index], control_words[control_words.size() - 1]));
    end
    if (status_reads == 0) fail("the ring side read no status word");
    for (int edge_number = 0; edge_number < 4; edge_number++) begin
      if (status_phase_hits[edge_number] == 0) fail($sformatf("no ring reset alone started at edge %0d of the status handshake", edge_number));
      if (main_phase_hits[edge_number] == 0) fail($sformatf("no main reset started at edge %0d of the status handshake", edge_number));
    end
    if (first_reads != ring_resets) fail($sformatf("%0d ring resets, but %0d status reads in the first cycle after one", ring_resets, first_reads));

    summary();
    if (errors == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    fail("watchdog: the run did not end within 1 ms");
    $display("CROSSING FAIL");
    $finish;
  end

endmodule
