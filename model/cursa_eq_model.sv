// CURSA-EQ reference model

module cursa_eq_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Clock cycles from a ring-side change of a control register to the main copy
  input  int          control_lag,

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
  output logic [7:0]  ring_tx_status_address
);

  localparam logic [29:0] CONTROL_DEFAULT = {4'h0, 16'h10B7, 8'd8, 2'b01};
  localparam int STATUS_REGISTERS = 9;
  localparam int LOG_DEPTH = 64;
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
  // Main reset tree
  logic sync_first;
  logic sync_second;
  logic root;
  logic partition_reset [4];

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
  logic [29:0] ring_control;
  logic [29:0] control_history [128];
  logic [29:0] main_control;

  // Delay the ring-side value by the lag; a ring reset at the pin counts as a change to defaults
  always_ff @(posedge clk) begin
    control_history[0] <= ring_rst_n ? ring_control : CONTROL_DEFAULT;
    for (int i = 1; i < 128; i++) begin
      control_history[i] <= control_history[i-1];
    end
  end

  assign main_control = control_history[(control_lag < 0) ? 0 : (control_lag > 127) ? 127 : control_lag];

  logic        adapt_enable;
  logic        flag_clear;
  logic [7:0]  start_threshold;
  logic [3:0]  acquisition_shift;
  logic [3:0]  tracking_shift;
  logic [7:0]  acquisition_blocks;
  logic [3:0]  adapt_hold;

  assign adapt_enable = main_control[0];
  assign flag_clear = main_control[1];
  assign start_threshold = main_control[9:2];
  assign acquisition_shift = main_control[13:10];
  assign tracking_shift = main_control[17:14];
  assign acquisition_blocks = main_control[25:18];
  assign adapt_hold = main_control[29:26];

  // ------------------------------------------------------------------
  // Partition interfaces
  logic [47:0] partition_sample_data [4];
  logic        partition_sample_valid [4];
  logic [31:0] partition_symbol_data [4];
  logic        partition_symbol_valid [4];
  logic        tap_valid_out [4];
  logic        tap_commit_out [4];
  logic [3:0]  tap_index_out [4];
  logic [7:0]  tap_real_out [4];
  logic [7:0]  tap_imag_out [4];
  logic        capture_start_out [4];
  logic        partition_capture_short [4];
  logic        partition_gradient_valid [4];
  logic [3:0]  partition_gradient_index [4];
  logic [13:0] partition_gradient_real [4];
  logic [13:0] partition_gradient_imag [4];

  // Top registers, per subcarrier
  logic        input_valid [4];
  logic [47:0] input_data [4];
  logic [47:0] buffer [4][128];
  int          fill [4];
  int          write_pointer [4];
  int          read_pointer [4];
  logic        started [4];
  logic        ram_valid [4];
  logic [47:0] ram_data [4];
  logic        read_valid [4];
  logic [47:0] read_data [4];
  logic        symbol_station_valid [4];
  logic [31:0] symbol_station_data [4];
  logic        east_valid [4];
  logic [31:0] east_data [4];
  logic        phase_east_valid [4];
  logic [9:0]  phase_east_data [4];
  logic        phase_station_valid [4];
  logic [9:0]  phase_station_data [4];

  // Sequencer, gather, monitor and flags
  int          top_cycle;
  logic        initialized;
  logic        block_active [4];
  int          block_time [4];
  int          block_count [4];
  logic        gather_valid [4];
  logic [3:0]  gather_index [4];
  logic [13:0] gather_real [4];
  logic [13:0] gather_imag [4];
  logic        sum_valid [4];
  logic [3:0]  sum_index [4];
  logic [13:0] sum_real [4];
  logic [13:0] sum_imag [4];
  logic [27:0] store_real [64];
  logic [27:0] store_imag [64];
  logic        short_input [4];
  logic        overflow_flag [4];
  logic        short_flag [4];
  int          commit_count [4];
  int          interval [4];
  int          interval_max [4];

  for (genvar k = 0; k < 4; k++) begin : g_out
    assign symbol_valid[k] = east_valid[k];
    assign symbol_data[k] = east_data[k];
    assign partition_sample_valid[k] = read_valid[k];
    assign partition_sample_data[k] = read_data[k];
  end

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
        commit_count[k] <= 0;
        interval[k] <= 0;
        interval_max[k] <= 0;
      end
    end else begin
      // Wrap on a frame boundary so that the frame counter keeps its phase
      top_cycle <= (top_cycle == 64 + 256 * 4096 - 1) ? 64 : top_cycle + 1;

      for (int k = 0; k < 4; k++) begin
        int threshold;
        logic do_write;
        logic do_read;

        // Input register and sample buffer
        input_valid[k] <= sample_valid[k];
        input_data[k] <= sample_data[k];

        // Take a threshold of 0 as 1 and one above 128 as 128
        threshold = (start_threshold == 0) ? 1 : (start_threshold > 128) ? 128 : int'(start_threshold);
        do_write = input_valid[k] && (fill[k] < 128);
        do_read = started[k] ? (fill[k] > 0) : (fill[k] >= threshold);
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
        overflow_flag[k] <= flag_clear ? 1'b0 : (overflow_flag[k] || (input_valid[k] && fill[k] == 128));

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

        // Short window flag
        short_input[k] <= partition_capture_short[k];
        short_flag[k] <= flag_clear ? 1'b0 : (short_flag[k] || short_input[k]);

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

      if (top_cycle >= 64) begin
        int frame;
        frame = (top_cycle - 64) % 256;
        // Skip the slot of a held subcarrier, whose taps and block count stay
        if (frame % 64 == 0 && adapt_enable && !adapt_hold[frame / 64]) begin
          capture_start_out[frame / 64] <= 1'b1;
          block_active[frame / 64] <= 1'b1;
          block_time[frame / 64] <= 1;
        end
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
          shift = (block_count[k] < int'(acquisition_blocks)) ? int'(acquisition_shift) : int'(tracking_shift);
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
  // Status as the main side holds it, logged against time spent out of reset
  function automatic logic [15:0] main_status(input int index);
    logic [15:0] value;
    value = '0;
    if (index == 0) begin
      for (int k = 0; k < 4; k++) begin
        value[k] = overflow_flag[k];
        value[4 + k] = short_flag[k];
      end
      value[8] = initialized;
    end else if (index <= 4) begin
      value = 16'(commit_count[index - 1]);
    end else begin
      value = 16'(interval_max[index - 5]);
    end
    return value;
  endfunction

  real         active_ns;
  real         last_negedge_ns;
  logic [15:0] log_value [STATUS_REGISTERS][LOG_DEPTH];
  real         log_start [STATUS_REGISTERS][LOG_DEPTH];
  int          log_count [STATUS_REGISTERS];
  real         ring_reset_end_ns;

  initial begin
    active_ns = 0.0;
    last_negedge_ns = 0.0;
    ring_reset_end_ns = -1000.0;
    for (int r = 0; r < STATUS_REGISTERS; r++) begin
      log_count[r] = 0;
    end
  end

  always @(negedge clk) begin
    logic [15:0] value;
    int last;
    if (root) begin
      active_ns += $realtime - last_negedge_ns;
      for (int r = 0; r < STATUS_REGISTERS; r++) begin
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
  end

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
    int first;
    real ends;
    r = status_index(address);
    if (r < 0) begin
      return 0;
    end
    if (value == 16'h0000 && read_time_ns - ring_reset_end_ns < STATUS_WINDOW_NS) begin
      return 1;
    end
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
  real         status_read_ns;
  real         status_read_time_ns;

  always_ff @(posedge ring_clk) begin
    ring_sync_first <= ring_rst_n;
    ring_sync_second <= ring_sync_first;
  end

  always @(posedge ring_clk) begin
    if (ring_sync_second && !ring_sync_first) begin
      ring_reset_end_ns = -1000.0;
    end
    if (!ring_sync_second && ring_sync_first) begin
      ring_reset_end_ns = $realtime;
    end
  end

  function automatic logic [15:0] control_read(input logic [7:0] address);
    case (address)
      8'h00: return {10'b0, ring_control[29:26], ring_control[1:0]};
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
              ring_control[29:26] <= rx_data_q[5:2];
            end
            8'h01: ring_control[9:2] <= rx_data_q;
            8'h02: ring_control[25:10] <= {data_high, rx_data_q};
            default: ;
          endcase
        end
      end
    end
  end

endmodule
