// CURSA-EQ reference model

// Taps per filter: 4, or 3 for the three-tap derivative
`ifndef CURSA_NUM_TAPS
`define CURSA_NUM_TAPS 4
`endif

// Main-domain state, declared by the model and held by the state type
`define CURSA_EQ_MAIN_STATE \
    logic        sync_first;                          \
    logic        sync_second;                         \
    logic        root;                                \
    logic        partition_reset [4];                 \
    logic        input_valid [4];                     \
    logic [47:0] input_data [4];                      \
    logic [47:0] buffer [4][128];                     \
    int          fill [4];                            \
    int          write_pointer [4];                   \
    int          read_pointer [4];                    \
    logic        started [4];                         \
    logic        ram_valid [4];                       \
    logic [47:0] ram_data [4];                        \
    logic        read_valid [4];                      \
    logic [47:0] read_data [4];                       \
    logic        symbol_station_valid [4];            \
    logic [31:0] symbol_station_data [4];             \
    logic        east_valid [4];                      \
    logic [31:0] east_data [4];                       \
    logic        phase_east_valid [4];                \
    logic [9:0]  phase_east_data [4];                 \
    logic        phase_station_valid [4];             \
    logic [9:0]  phase_station_data [4];              \
    logic        phase_seen [4];                      \
    logic        phase_flag [4];                      \
    logic        first_phase_flag [4];                \
    int          top_cycle;                           \
    logic        initialized;                         \
    logic        block_active [4];                    \
    int          block_time [4];                      \
    int          block_count [4];                     \
    logic        gather_valid [4];                    \
    logic [3:0]  gather_index [4];                    \
    logic [13:0] gather_real [4];                     \
    logic [13:0] gather_imag [4];                     \
    logic        sum_valid [4];                       \
    logic [3:0]  sum_index [4];                       \
    logic [13:0] sum_real [4];                        \
    logic [13:0] sum_imag [4];                        \
    logic [27:0] store_real [64];                     \
    logic [27:0] store_imag [64];                     \
    logic        short_input [4];                     \
    logic        overflow_flag [4];                   \
    logic        short_flag [4];                      \
    logic        first_overflow_flag [4];             \
    logic        first_short_flag [4];                \
    int          commit_count [4];                    \
    int          interval [4];                        \
    int          interval_max [4];                    \
    logic        tap_valid_out [4];                   \
    logic        tap_commit_out [4];                  \
    logic [3:0]  tap_index_out [4];                   \
    logic [7:0]  tap_real_out [4];                    \
    logic [7:0]  tap_imag_out [4];                    \
    logic        capture_start_out [4];               \
    real         active_ns;                           \
    real         last_negedge_ns;                     \
    logic [15:0] log_value [STATUS_ROWS][LOG_DEPTH];  \
    real         log_start [STATUS_ROWS][LOG_DEPTH];  \
    int          log_count [STATUS_ROWS];             \
    real         status_read_ns;

// Copy the main-domain state
// TO and FROM are "state." for the state type and empty for the model's own variables. The large arrays are
// copied in loops, because a whole-array copy becomes one statement for each element in the compiled bench, in
// every instance.
`define CURSA_EQ_MAIN_COPY(TO, FROM) \
  TO``sync_first = FROM``sync_first; \
  TO``sync_second = FROM``sync_second; \
  TO``root = FROM``root; \
  TO``partition_reset = FROM``partition_reset; \
  TO``input_valid = FROM``input_valid; \
  TO``input_data = FROM``input_data; \
  for (int n = 0; n < 4 * 128; n++) begin \
    TO``buffer[n / 128][n % 128] = FROM``buffer[n / 128][n % 128]; \
  end \
  TO``fill = FROM``fill; \
  TO``write_pointer = FROM``write_pointer; \
  TO``read_pointer = FROM``read_pointer; \
  TO``started = FROM``started; \
  TO``ram_valid = FROM``ram_valid; \
  TO``ram_data = FROM``ram_data; \
  TO``read_valid = FROM``read_valid; \
  TO``read_data = FROM``read_data; \
  TO``symbol_station_valid = FROM``symbol_station_valid; \
  TO``symbol_station_data = FROM``symbol_station_data; \
  TO``east_valid = FROM``east_valid; \
  TO``east_data = FROM``east_data; \
  TO``phase_east_valid = FROM``phase_east_valid; \
  TO``phase_east_data = FROM``phase_east_data; \
  TO``phase_station_valid = FROM``phase_station_valid; \
  TO``phase_station_data = FROM``phase_station_data; \
  TO``phase_seen = FROM``phase_seen; \
  TO``phase_flag = FROM``phase_flag; \
  TO``first_phase_flag = FROM``first_phase_flag; \
  TO``top_cycle = FROM``top_cycle; \
  TO``initialized = FROM``initialized; \
  TO``block_active = FROM``block_active; \
  TO``block_time = FROM``block_time; \
  TO``block_count = FROM``block_count; \
  TO``gather_valid = FROM``gather_valid; \
  TO``gather_index = FROM``gather_index; \
  TO``gather_real = FROM``gather_real; \
  TO``gather_imag = FROM``gather_imag; \
  TO``sum_valid = FROM``sum_valid; \
  TO``sum_index = FROM``sum_index; \
  TO``sum_real = FROM``sum_real; \
  TO``sum_imag = FROM``sum_imag; \
  for (int n = 0; n < 64; n++) begin \
    TO``store_real[n] = FROM``store_real[n]; \
    TO``store_imag[n] = FROM``store_imag[n]; \
  end \
  TO``short_input = FROM``short_input; \
  TO``overflow_flag = FROM``overflow_flag; \
  TO``short_flag = FROM``short_flag; \
  TO``first_overflow_flag = FROM``first_overflow_flag; \
  TO``first_short_flag = FROM``first_short_flag; \
  TO``commit_count = FROM``commit_count; \
  TO``interval = FROM``interval; \
  TO``interval_max = FROM``interval_max; \
  TO``tap_valid_out = FROM``tap_valid_out; \
  TO``tap_commit_out = FROM``tap_commit_out; \
  TO``tap_index_out = FROM``tap_index_out; \
  TO``tap_real_out = FROM``tap_real_out; \
  TO``tap_imag_out = FROM``tap_imag_out; \
  TO``capture_start_out = FROM``capture_start_out; \
  TO``active_ns = FROM``active_ns; \
  TO``last_negedge_ns = FROM``last_negedge_ns; \
  for (int n = 0; n < STATUS_ROWS * LOG_DEPTH; n++) begin \
    TO``log_value[n / LOG_DEPTH][n % LOG_DEPTH] = FROM``log_value[n / LOG_DEPTH][n % LOG_DEPTH]; \
    TO``log_start[n / LOG_DEPTH][n % LOG_DEPTH] = FROM``log_start[n / LOG_DEPTH][n % LOG_DEPTH]; \
  end \
  TO``log_count = FROM``log_count; \
  TO``status_read_ns = FROM``status_read_ns;

package cursa_eq_model_pkg;

  localparam int STATUS_ROWS = 10;
  localparam int LOG_DEPTH = 64;

  // The tap store keeps all 16 words of a subcarrier. Words of taps from NUM_TAPS up take only the zero gradients
  // that the partitions return for them, so they keep their initial value of 0.
  localparam int NUM_TAPS = `CURSA_NUM_TAPS;

  typedef struct {
    logic        run;
    logic        stage0_valid;
    logic [47:0] stage0_data;
    logic [47:0] stage0_previous;
    logic [9:0]  held_phase;
    logic signed [7:0] table_cos;
    logic signed [7:0] table_sin;
    logic        tap_valid_q;
    logic        tap_commit_q;
    logic [3:0]  tap_index_q;
    logic [7:0]  tap_real_q;
    logic [7:0]  tap_imag_q;
    logic        capture_start_q;
    logic [127:0] shadow_re;
    logic [127:0] shadow_im;
    logic [127:0] use_re;
    logic [127:0] use_im;
    logic        stage_valid [1:8];
    logic [47:0] stage_samples [1:8];
    logic [31:0] stage_symbol [1:4];
    logic [31:0] stage_derotated [5:7];
    logic signed [7:0] stage_cos [5:7];
    logic signed [7:0] stage_sin [5:7];
    logic [1:0]  stage6_index [4];
    logic [7:0]  stage6_reliability [4];
    logic [1:0]  stage7_index [4];
    logic [3:0]  stage8_signs;
    logic        busy;
    int          cycle_c;
    int          written;
    logic [51:0] capture_word [64];
    logic [47:0] capture_history;
    logic [47:0] last_error_stage;
    int          gradient_re [16];
    int          gradient_im [16];
    logic        capture_short;
    logic        gradient_valid;
    logic [3:0]  gradient_index;
    logic [13:0] gradient_real;
    logic [13:0] gradient_imag;
  } partition_state_t;

  typedef struct {
    `CURSA_EQ_MAIN_STATE
    partition_state_t partition [4];
  } model_state_t;

endpackage

// Copy every register of a partition model
`define CURSA_EQ_PARTITION_COPY(TO, FROM) \
  TO.run = FROM.run; \
  TO.stage0_valid = FROM.stage0_valid; \
  TO.stage0_data = FROM.stage0_data; \
  TO.stage0_previous = FROM.stage0_previous; \
  TO.held_phase = FROM.held_phase; \
  TO.table_cos = FROM.table_cos; \
  TO.table_sin = FROM.table_sin; \
  TO.tap_valid_q = FROM.tap_valid_q; \
  TO.tap_commit_q = FROM.tap_commit_q; \
  TO.tap_index_q = FROM.tap_index_q; \
  TO.tap_real_q = FROM.tap_real_q; \
  TO.tap_imag_q = FROM.tap_imag_q; \
  TO.capture_start_q = FROM.capture_start_q; \
  TO.shadow_re = FROM.shadow_re; \
  TO.shadow_im = FROM.shadow_im; \
  TO.use_re = FROM.use_re; \
  TO.use_im = FROM.use_im; \
  TO.stage_valid = FROM.stage_valid; \
  TO.stage_samples = FROM.stage_samples; \
  TO.stage_symbol = FROM.stage_symbol; \
  TO.stage_derotated = FROM.stage_derotated; \
  TO.stage_cos = FROM.stage_cos; \
  TO.stage_sin = FROM.stage_sin; \
  TO.stage6_index = FROM.stage6_index; \
  TO.stage6_reliability = FROM.stage6_reliability; \
  TO.stage7_index = FROM.stage7_index; \
  TO.stage8_signs = FROM.stage8_signs; \
  TO.busy = FROM.busy; \
  TO.cycle_c = FROM.cycle_c; \
  TO.written = FROM.written; \
  for (int n = 0; n < 64; n++) TO.capture_word[n] = FROM.capture_word[n]; \
  TO.capture_history = FROM.capture_history; \
  TO.last_error_stage = FROM.last_error_stage; \
  for (int n = 0; n < 16; n++) begin \
    TO.gradient_re[n] = FROM.gradient_re[n]; \
    TO.gradient_im[n] = FROM.gradient_im[n]; \
  end \
  TO.capture_short = FROM.capture_short; \
  TO.gradient_valid = FROM.gradient_valid; \
  TO.gradient_index = FROM.gradient_index; \
  TO.gradient_real = FROM.gradient_real; \
  TO.gradient_imag = FROM.gradient_imag;

module cursa_eq_model
  import cursa_eq_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Main-domain copy of the control word, and flag clear as the earliest allowed take gives it
  input  logic [30:0] main_control,
  input  logic        first_flag_clear,
  output logic [30:0] ring_word,

  input  logic [47:0] sample_data [4],
  input  logic        sample_valid [4],
  output logic [31:0] symbol_data [4],
  output logic        symbol_valid [4],
  input  logic [9:0]  phase_data [4],
  input  logic        phase_valid [4],

  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,

  // The byte on ring_tx is a status value that only a time window bounds
  output logic        ring_tx_status,
  output logic [7:0]  ring_tx_status_address,

  // Main-side values that the bench reads between clock edges
  output int          main_cycle,
  output int          main_blocks [4],
  output logic        main_starts [4],
  output logic        main_tap_valid [4],
  output logic        main_tap_commit [4],
  output logic        main_running,
  output logic [15:0] status_rows [STATUS_ROWS]
);

  localparam logic [30:0] CONTROL_DEFAULT = {1'b0, 4'h0, 16'h107B, 8'd8, 2'b01};
  localparam real STATUS_WINDOW_NS = 90.0;

  function automatic logic [27:0] sat28(input longint value);
    if (value > longint'(134217727)) begin
      return 28'h7FFFFFF;
    end
    if (value < -longint'(134217728)) begin
      return 28'h8000000;
    end
    return 28'(value);
  endfunction

  function automatic logic [27:0] initial_accumulator(input int word);
    int j;
    j = word % 16;
    return (j == 1 || j == 13) ? 28'(64 << 20) : 28'd0;
  endfunction

  // ------------------------------------------------------------------
  // Main-domain registers
  `CURSA_EQ_MAIN_STATE

  // ------------------------------------------------------------------
  // Main reset tree
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
    root <= sync_second;
    for (int k = 0; k < 4; k++) begin
      partition_reset[k] <= root;
    end
  end

  // ------------------------------------------------------------------
  // Control copies
  logic [30:0] ring_control;

  // A ring reset at the pin counts as a write of the reset word
  assign ring_word = ring_rst_n ? ring_control : CONTROL_DEFAULT;

  logic adapt_enable;
  logic flag_clear;

  assign adapt_enable = main_control[0];
  assign flag_clear = main_control[1];

  // ------------------------------------------------------------------
  // Partition interfaces
  logic [47:0] partition_sample_data [4];
  logic        partition_sample_valid [4];
  logic [31:0] partition_symbol_data [4];
  logic        partition_symbol_valid [4];
  logic        partition_capture_short [4];
  logic        partition_gradient_valid [4];
  logic [3:0]  partition_gradient_index [4];
  logic [13:0] partition_gradient_real [4];
  logic [13:0] partition_gradient_imag [4];

  assign main_cycle = top_cycle;
  assign main_running = root;

  for (genvar k = 0; k < 4; k++) begin : g_out
    assign main_blocks[k] = block_count[k];
    assign main_starts[k] = capture_start_out[k];
    assign main_tap_valid[k] = tap_valid_out[k];
    assign main_tap_commit[k] = tap_commit_out[k];
    assign symbol_valid[k] = east_valid[k];
    assign symbol_data[k] = east_data[k];
    assign partition_sample_valid[k] = read_valid[k];
    assign partition_sample_data[k] = read_data[k];
  end

  // ------------------------------------------------------------------
  // Decisions that depend on the main-domain control word, for the coming clock edge
  function automatic bit read_decision(input int k, input logic [30:0] control);
    int threshold;
    // Take a threshold of 0 as 1 and one above 128 as 128
    threshold = (control[9:2] == 0) ? 1 : (control[9:2] > 128) ? 128 : int'(control[9:2]);
    return started[k] ? (fill[k] > 0) : (fill[k] >= threshold);
  endfunction

  // Frame cycle 64k is the slot of subcarrier k, and every slot loads the phase records
  function automatic bit slot_cycle();
    return top_cycle >= 64 && (top_cycle - 64) % 64 == 0;
  endfunction

  function automatic int slot_subcarrier();
    return ((top_cycle - 64) % 256) / 64;
  endfunction

  // No phase word reached the station of k in the 64 cycles before its slot
  function automatic bit phase_missing(input int k);
    return slot_cycle() && slot_subcarrier() == k && !phase_seen[k];
  endfunction

  // Skip the slot of a subcarrier held by its hold bit, or by the phase hold while its phase is missing
  function automatic bit slot_start(input logic [30:0] control);
    int k;
    if (!slot_cycle()) begin
      return 1'b0;
    end
    k = slot_subcarrier();
    return control[0] && !control[26 + k] && !(control[30] && phase_missing(k));
  endfunction

  function automatic int update_shift(input int k, input logic [30:0] control);
    return (block_count[k] < int'(control[25:18])) ? int'(control[13:10]) : int'(control[17:14]);
  endfunction

  // Every decision above that the edge takes; flag clear feeds only the status flags and is left out
  function automatic logic [20:0] control_decisions(input logic [30:0] control);
    logic [20:0] taken;
    taken = '0;
    if (root) begin
      for (int k = 0; k < 4; k++) begin
        if (!started[k]) begin
          taken[k] = read_decision(k, control);
        end
        if (sum_valid[k]) begin
          taken[5 + 4 * k +: 4] = 4'(update_shift(k, control));
        end
      end
      taken[4] = slot_start(control);
    end
    return taken;
  endfunction

  always_ff @(posedge clk) begin
    if (!root) begin
      top_cycle <= 0;
      initialized <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        input_valid[k] <= 1'b0;
        input_data[k] <= '0;
        fill[k] <= 0;
        write_pointer[k] <= 0;
        read_pointer[k] <= 0;
        started[k] <= 1'b0;
        ram_valid[k] <= 1'b0;
        read_valid[k] <= 1'b0;
        read_data[k] <= '0;
        symbol_station_valid[k] <= 1'b0;
        symbol_station_data[k] <= '0;
        east_valid[k] <= 1'b0;
        east_data[k] <= '0;
        phase_east_valid[k] <= 1'b0;
        phase_east_data[k] <= '0;
        phase_station_valid[k] <= 1'b0;
        phase_station_data[k] <= '0;
        phase_seen[k] <= 1'b0;
        phase_flag[k] <= 1'b0;
        first_phase_flag[k] <= 1'b0;
        block_active[k] <= 1'b0;
        block_time[k] <= 0;
        block_count[k] <= 0;
        gather_valid[k] <= 1'b0;
        gather_index[k] <= '0;
        gather_real[k] <= '0;
        gather_imag[k] <= '0;
        sum_valid[k] <= 1'b0;
        sum_index[k] <= '0;
        sum_real[k] <= '0;
        sum_imag[k] <= '0;
        tap_valid_out[k] <= 1'b0;
        tap_commit_out[k] <= 1'b0;
        tap_index_out[k] <= '0;
        tap_real_out[k] <= '0;
        tap_imag_out[k] <= '0;
        capture_start_out[k] <= 1'b0;
        short_input[k] <= 1'b0;
        overflow_flag[k] <= 1'b0;
        short_flag[k] <= 1'b0;
        first_overflow_flag[k] <= 1'b0;
        first_short_flag[k] <= 1'b0;
        commit_count[k] <= 0;
        interval[k] <= 0;
        interval_max[k] <= 0;
      end
    end else begin
      // Wrap on a frame boundary so that the frame counter keeps its phase
      top_cycle <= (top_cycle == 64 + 256 * 4096 - 1) ? 64 : top_cycle + 1;

      for (int k = 0; k < 4; k++) begin
        logic do_write;
        logic do_read;
        logic dropped;

        // Input register and sample buffer
        input_valid[k] <= sample_valid[k];
        input_data[k] <= sample_data[k];

        do_write = input_valid[k] && (fill[k] < 128);
        do_read = read_decision(k, main_control);
        if (do_write) begin
          buffer[k][write_pointer[k]] <= input_data[k];
          write_pointer[k] <= (write_pointer[k] + 1) % 128;
        end
        if (do_read) begin
          ram_data[k] <= buffer[k][read_pointer[k]];
          read_pointer[k] <= (read_pointer[k] + 1) % 128;
          started[k] <= 1'b1;
        end
        ram_valid[k] <= do_read;
        fill[k] <= fill[k] + (do_write ? 1 : 0) - (do_read ? 1 : 0);
        dropped = input_valid[k] && fill[k] == 128;
        overflow_flag[k] <= flag_clear ? 1'b0 : (overflow_flag[k] || dropped);
        first_overflow_flag[k] <= first_flag_clear ? 1'b0 : (first_overflow_flag[k] || dropped);

        // Read register and symbol stations
        read_valid[k] <= ram_valid[k];
        if (ram_valid[k]) begin
          read_data[k] <= ram_data[k];
        end
        symbol_station_valid[k] <= partition_symbol_valid[k];
        if (partition_symbol_valid[k]) begin
          symbol_station_data[k] <= partition_symbol_data[k];
        end
        if (k < 2) begin
          east_valid[k] <= symbol_station_valid[k];
          if (symbol_station_valid[k]) begin
            east_data[k] <= symbol_station_data[k];
          end
        end else begin
          east_valid[k] <= partition_symbol_valid[k];
          if (partition_symbol_valid[k]) begin
            east_data[k] <= partition_symbol_data[k];
          end
        end

        // Phase path
        phase_east_valid[k] <= phase_valid[k];
        if (phase_valid[k]) begin
          phase_east_data[k] <= phase_data[k];
        end
        phase_station_valid[k] <= phase_east_valid[k];
        if (phase_east_valid[k]) begin
          phase_station_data[k] <= phase_east_data[k];
        end

        // Phase record and the sticky phase missing flag
        phase_seen[k] <= phase_station_valid[k] || (!slot_cycle() && phase_seen[k]);
        phase_flag[k] <= flag_clear ? 1'b0 : (phase_flag[k] || phase_missing(k));
        first_phase_flag[k] <= first_flag_clear ? 1'b0 : (first_phase_flag[k] || phase_missing(k));

        // Short window flag
        short_input[k] <= partition_capture_short[k];
        short_flag[k] <= flag_clear ? 1'b0 : (short_flag[k] || short_input[k]);
        first_short_flag[k] <= first_flag_clear ? 1'b0 : (first_short_flag[k] || short_input[k]);

        // Refresh monitor
        if (tap_commit_out[k]) begin
          commit_count[k] <= (commit_count[k] < 65535) ? commit_count[k] + 1 : 65535;
          interval_max[k] <= (interval[k] > interval_max[k]) ? interval[k] : interval_max[k];
          interval[k] <= 1;
        end else begin
          interval[k] <= (interval[k] < 65535) ? interval[k] + 1 : 65535;
        end

        // Gather input register and the sum stage
        gather_valid[k] <= partition_gradient_valid[k];
        if (partition_gradient_valid[k]) begin
          gather_index[k] <= partition_gradient_index[k];
          gather_real[k] <= partition_gradient_real[k];
          gather_imag[k] <= partition_gradient_imag[k];
        end
        sum_valid[k] <= gather_valid[k];
        if (gather_valid[k]) begin
          sum_index[k] <= gather_index[k];
          sum_real[k] <= gather_real[k];
          sum_imag[k] <= gather_imag[k];
        end
      end

      // Initialization, the frame and the tap broadcast
      for (int k = 0; k < 4; k++) begin
        tap_valid_out[k] <= 1'b0;
        tap_commit_out[k] <= 1'b0;
        capture_start_out[k] <= 1'b0;
      end

      if (top_cycle < 64) begin
        int k;
        int j;
        k = top_cycle / 16;
        j = top_cycle % 16;
        store_real[top_cycle] <= initial_accumulator(top_cycle);
        store_imag[top_cycle] <= '0;
        tap_valid_out[k] <= 1'b1;
        tap_index_out[k] <= 4'(j);
        tap_real_out[k] <= initial_accumulator(top_cycle) >> 20;
        tap_imag_out[k] <= '0;
        if (top_cycle == 63) begin
          initialized <= 1'b1;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (top_cycle == 16 * k + 16) begin
          tap_commit_out[k] <= 1'b1;
        end
      end

      if (slot_start(main_control)) begin
        int k;
        k = ((top_cycle - 64) % 256) / 64;
        capture_start_out[k] <= 1'b1;
        block_active[k] <= 1'b1;
        block_time[k] <= 1;
      end

      for (int k = 0; k < 4; k++) begin
        if (block_active[k]) begin
          block_time[k] <= block_time[k] + 1;
          if (block_time[k] == 199) begin
            tap_commit_out[k] <= 1'b1;
            block_count[k] <= (block_count[k] < 255) ? block_count[k] + 1 : 255;
            block_active[k] <= 1'b0;
          end
        end

        // Read-modify-write of one accumulator pair and its broadcast
        if (sum_valid[k]) begin
          int word;
          int shift;
          logic [27:0] new_real;
          logic [27:0] new_imag;
          word = 16 * k + int'(sum_index[k]);
          shift = update_shift(k, main_control);
          new_real = sat28(longint'($signed(store_real[word])) + (longint'($signed(sum_real[k])) <<< shift));
          new_imag = sat28(longint'($signed(store_imag[word])) + (longint'($signed(sum_imag[k])) <<< shift));
          store_real[word] <= new_real;
          store_imag[word] <= new_imag;
          tap_valid_out[k] <= 1'b1;
          tap_index_out[k] <= sum_index[k];
          tap_real_out[k] <= new_real[27:20];
          tap_imag_out[k] <= new_imag[27:20];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Partitions
  for (genvar k = 0; k < 4; k++) begin : g_subcarrier
    subcarrier_eq_model u_subcarrier (
      .clk            (clk),
      .rst_n          (partition_reset[k]),
      .sample_data    (partition_sample_data[k]),
      .sample_valid   (partition_sample_valid[k]),
      .symbol_data    (partition_symbol_data[k]),
      .symbol_valid   (partition_symbol_valid[k]),
      .phase_data     (phase_station_data[k]),
      .phase_valid    (phase_station_valid[k]),
      .tap_valid      (tap_valid_out[k]),
      .tap_commit     (tap_commit_out[k]),
      .tap_index      (tap_index_out[k]),
      .tap_real       (tap_real_out[k]),
      .tap_imag       (tap_imag_out[k]),
      .capture_start  (capture_start_out[k]),
      .capture_short  (partition_capture_short[k]),
      .gradient_valid (partition_gradient_valid[k]),
      .gradient_index (partition_gradient_index[k]),
      .gradient_real  (partition_gradient_real[k]),
      .gradient_imag  (partition_gradient_imag[k])
    );
  end

  // ------------------------------------------------------------------
  // Status as the main side holds it, logged against time spent out of reset. Row 9 is STATUS with the flags
  // that the earliest take of flag clear gives.
  function automatic logic [15:0] main_status(input int index);
    logic [15:0] value;
    value = '0;
    if (index == 0 || index == 9) begin
      for (int k = 0; k < 4; k++) begin
        value[k] = (index == 0) ? overflow_flag[k] : first_overflow_flag[k];
        value[4 + k] = (index == 0) ? short_flag[k] : first_short_flag[k];
        value[9 + k] = (index == 0) ? phase_flag[k] : first_phase_flag[k];
      end
      value[8] = initialized;
    end else if (index <= 4) begin
      value = 16'(commit_count[index - 1]);
    end else begin
      value = 16'(interval_max[index - 5]);
    end
    return value;
  endfunction

  always_comb begin
    for (int r = 0; r < STATUS_ROWS; r++) begin
      status_rows[r] = main_status(r);
    end
  end

  initial begin
    active_ns = 0.0;
    last_negedge_ns = 0.0;
    for (int r = 0; r < STATUS_ROWS; r++) begin
      log_count[r] = 0;
    end
  end

  // The bench calls this at every falling clk edge, before it copies any instance, so that a copy carries the
  // log of that edge
  function automatic void log_status();
    logic [15:0] value;
    int last;
    if (root) begin
      active_ns += $realtime - last_negedge_ns;
      for (int r = 0; r < STATUS_ROWS; r++) begin
        value = main_status(r);
        last = (log_count[r] + LOG_DEPTH - 1) % LOG_DEPTH;
        if (log_count[r] == 0 || log_value[r][last] != value) begin
          log_value[r][log_count[r] % LOG_DEPTH] = value;
          log_start[r][log_count[r] % LOG_DEPTH] = active_ns;
          log_count[r] = log_count[r] + 1;
        end
      end
    end
    last_negedge_ns = $realtime;
  endfunction

  function automatic int status_index(input logic [7:0] address);
    if (address == 8'h03) begin
      return 0;
    end
    if (address >= 8'h04 && address <= 8'h0B) begin
      return int'(address) - 3;
    end
    return -1;
  endfunction

  // A read taken at active time read_ns may return any value the main side held in the window before it
  function automatic bit status_ok(input logic [7:0] address, input logic [15:0] value, input real read_ns,
                                   input real read_time_ns);
    int r;
    r = status_index(address);
    if (r < 0) begin
      return 0;
    end
    return logged_within(r, value, read_ns) || (r == 0 && logged_within(9, value, read_ns));
  endfunction

  function automatic bit logged_within(input int r, input logic [15:0] value, input real read_ns);
    int first;
    real ends;
    first = (log_count[r] > LOG_DEPTH) ? log_count[r] - LOG_DEPTH : 0;
    for (int i = log_count[r] - 1; i >= first; i--) begin
      ends = (i == log_count[r] - 1) ? 1.0e30 : log_start[r][(i + 1) % LOG_DEPTH];
      if (ends < read_ns - STATUS_WINDOW_NS) begin
        break;
      end
      if (log_value[r][i % LOG_DEPTH] == value && log_start[r][i % LOG_DEPTH] <= read_ns + 10.0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit status_read_ok(input logic [7:0] address, input logic [15:0] value);
    return status_ok(address, value, status_read_ns, status_read_time_ns);
  endfunction

  function automatic logic [15:0] status_now(input logic [7:0] address);
    return main_status(status_index(address));
  endfunction

  // ------------------------------------------------------------------
  // Register ring
  logic        ring_sync_first;
  logic        ring_sync_second;
  logic [7:0]  rx_data_q;
  logic        rx_frame_q;
  int          position;
  logic        served;
  logic        serve_write;
  logic [7:0]  frame_address;
  logic [7:0]  data_high;
  logic [7:0]  read_low;
  logic        status_high_pending;
  real         status_read_time_ns;

  always_ff @(posedge ring_clk) begin
    ring_sync_first <= ring_rst_n;
    ring_sync_second <= ring_sync_first;
  end

  function automatic logic [15:0] control_read(input logic [7:0] address);
    case (address)
      8'h00: return {9'b0, ring_control[30:26], ring_control[1:0]};
      8'h01: return {8'b0, ring_control[9:2]};
      8'h02: return ring_control[25:10];
      default: return 16'h0000;
    endcase
  endfunction

  always_ff @(posedge ring_clk) begin
    if (!ring_sync_second) begin
      rx_data_q <= '0;
      rx_frame_q <= 1'b0;
      ring_tx_data <= '0;
      ring_tx_frame <= 1'b0;
      ring_tx_status <= 1'b0;
      ring_tx_status_address <= '0;
      position <= 0;
      served <= 1'b0;
      serve_write <= 1'b0;
      frame_address <= '0;
      data_high <= '0;
      read_low <= '0;
      ring_control <= CONTROL_DEFAULT;
    end else begin
      rx_data_q <= ring_rx_data;
      rx_frame_q <= ring_rx_frame;
      ring_tx_frame <= rx_frame_q;
      ring_tx_data <= rx_data_q;
      ring_tx_status <= 1'b0;

      if (rx_frame_q) begin
        // Header: forward, count down the hop or serve
        position <= 1;
        served <= 1'b0;
        if (!rx_data_q[6] && rx_data_q[5:0] != 0) begin
          ring_tx_data <= {rx_data_q[7], 1'b0, rx_data_q[5:0] - 6'd1};
        end else if (!rx_data_q[6]) begin
          ring_tx_data <= {rx_data_q[7], 1'b1, 6'd0};
          served <= 1'b1;
          serve_write <= rx_data_q[7];
        end
      end else if (position == 1) begin
        frame_address <= rx_data_q;
        position <= 2;
      end else if (position == 2) begin
        data_high <= rx_data_q;
        position <= 3;
        if (served && !serve_write) begin
          if (status_index(frame_address) >= 0) begin
            // Put the main side's present value out as a guess; only the window check judges it
            logic [15:0] guess;
            guess = status_now(frame_address);
            ring_tx_data <= guess[15:8];
            read_low <= guess[7:0];
            ring_tx_status <= 1'b1;
            ring_tx_status_address <= frame_address;
            status_read_ns <= active_ns;
            status_read_time_ns <= $realtime;
          end else begin
            logic [15:0] value;
            value = control_read(frame_address);
            ring_tx_data <= value[15:8];
            read_low <= value[7:0];
          end
        end
      end else if (position == 3) begin
        position <= 0;
        if (served && !serve_write) begin
          ring_tx_data <= read_low;
          if (status_index(frame_address) >= 0) begin
            ring_tx_status <= 1'b1;
            ring_tx_status_address <= frame_address;
          end
        end
        if (served && serve_write) begin
          case (frame_address)
            8'h00: begin
              ring_control[1:0] <= rx_data_q[1:0];
              ring_control[30:26] <= rx_data_q[6:2];
            end
            8'h01: ring_control[9:2] <= rx_data_q;
            8'h02: ring_control[25:10] <= {data_high, rx_data_q};
            default: ;
          endcase
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Hash of the tap accumulators and block counts, where hypotheses differ first
  function automatic logic [63:0] state_key();
    logic [63:0] key;
    key = 64'hCBF29CE484222325;
    for (int n = 0; n < 64; n++) begin
      key = (key ^ 64'({store_real[n], store_imag[n]})) * 64'h100000001B3;
    end
    for (int k = 0; k < 4; k++) begin
      key = (key ^ 64'(block_count[k])) * 64'h100000001B3;
    end
    return key;
  endfunction

  // ------------------------------------------------------------------
  // Whole main-domain state, for the bench to copy one instance into another between clock edges
  function automatic model_state_t get_state();
    model_state_t state;
    `CURSA_EQ_MAIN_COPY(state., )
    `CURSA_EQ_PARTITION_COPY(state.partition[0], g_subcarrier[0].u_subcarrier)
    `CURSA_EQ_PARTITION_COPY(state.partition[1], g_subcarrier[1].u_subcarrier)
    `CURSA_EQ_PARTITION_COPY(state.partition[2], g_subcarrier[2].u_subcarrier)
    `CURSA_EQ_PARTITION_COPY(state.partition[3], g_subcarrier[3].u_subcarrier)
    return state;
  endfunction

  function automatic void set_state(input model_state_t state);
    `CURSA_EQ_MAIN_COPY(, state.)
    `CURSA_EQ_PARTITION_COPY(g_subcarrier[0].u_subcarrier, state.partition[0])
    `CURSA_EQ_PARTITION_COPY(g_subcarrier[1].u_subcarrier, state.partition[1])
    `CURSA_EQ_PARTITION_COPY(g_subcarrier[2].u_subcarrier, state.partition[2])
    `CURSA_EQ_PARTITION_COPY(g_subcarrier[3].u_subcarrier, state.partition[3])
  endfunction

endmodule
