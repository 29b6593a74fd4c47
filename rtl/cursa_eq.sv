// CURSA-EQ top

module cursa_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  // West: sample streams
  input  logic [47:0] sample0_data,
  input  logic        sample0_valid,
  input  logic [47:0] sample1_data,
  input  logic        sample1_valid,
  input  logic [47:0] sample2_data,
  input  logic        sample2_valid,
  input  logic [47:0] sample3_data,
  input  logic        sample3_valid,

  // East: equalized symbols
  output logic [31:0] symbol0_data,
  output logic        symbol0_valid,
  output logic [31:0] symbol1_data,
  output logic        symbol1_valid,
  output logic [31:0] symbol2_data,
  output logic        symbol2_valid,
  output logic [31:0] symbol3_data,
  output logic        symbol3_valid,

  // East: phases from carrier recovery
  input  logic [9:0]  phase0_data,
  input  logic        phase0_valid,
  input  logic [9:0]  phase1_data,
  input  logic        phase1_valid,
  input  logic [9:0]  phase2_data,
  input  logic        phase2_valid,
  input  logic [9:0]  phase3_data,
  input  logic        phase3_valid,

  // South: register ring
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame
);

  // The adaptation hold bits and then the phase hold were added after
  // release, so each takes the top of the crossing word and the earlier
  // fields keep their places. The phase missing flags take the top of the
  // status word in the same way.
  localparam int CONTROL_WIDTH = 31;
  localparam int STATUS_WIDTH = 141;
  localparam logic [CONTROL_WIDTH-1:0] CONTROL_RESET = {1'b0, 4'd0, 16'h107b, 8'd8, 2'b01};

  // Resets
  logic       main_rst_n;
  logic [3:0] partition_rst_n;
  logic       ring_node_rst_n;
  logic       control_rst_n;

  // Ring and crossings
  logic [6:0]               ring_control;
  logic [7:0]               ring_threshold;
  logic [15:0]              ring_step;
  logic                     ring_control_load;
  logic [CONTROL_WIDTH-1:0] main_control;
  logic [STATUS_WIDTH-1:0]  main_status;
  logic [STATUS_WIDTH-1:0]  ring_status;
  logic                     adapt_enable;
  logic [3:0]               adapt_hold;
  logic                     phase_hold;
  logic                     flag_clear;
  logic [7:0]               start_threshold;
  logic [3:0]               acquisition_shift;
  logic [3:0]               tracking_shift;
  logic [7:0]               acquisition_blocks;

  // Samples
  logic [3:0][47:0] pin_sample_data;
  logic [3:0]       pin_sample_valid;
  logic [3:0][47:0] buffer_data;
  logic [3:0]       buffer_valid;
  logic [3:0][47:0] partition_sample_data;
  logic [3:0]       partition_sample_valid;
  logic [3:0]       overflow;

  // Symbols and phases
  logic [3:0][31:0] partition_symbol_data;
  logic [3:0]       partition_symbol_valid;
  logic [3:0][31:0] east_symbol_data;
  logic [3:0]       east_symbol_valid;
  logic [3:0][9:0]  pin_phase_data;
  logic [3:0]       pin_phase_valid;
  logic [3:0][9:0]  partition_phase_data;
  logic [3:0]       partition_phase_valid;

  // Adaptation
  logic             init_write;
  logic [5:0]       init_address;
  logic             initialized;
  logic [3:0]       capture_start;
  logic [3:0]       capture_short;
  logic [3:0]       gradient_valid;
  logic [3:0][3:0]  gradient_index;
  logic [3:0][13:0] gradient_real;
  logic [3:0][13:0] gradient_imag;
  logic             store_enable;
  logic             store_write;
  logic [5:0]       store_address;
  logic [27:0]      store_write_real;
  logic [27:0]      store_write_imag;
  logic [27:0]      store_read_real;
  logic [27:0]      store_read_imag;
  logic             update_valid;
  logic [1:0]       update_subcarrier;
  logic [3:0]       update_index;
  logic [7:0]       update_real;
  logic [7:0]       update_imag;
  logic [3:0]       tap_valid;
  logic [3:0][3:0]  tap_index;
  logic [3:0][7:0]  tap_real;
  logic [3:0][7:0]  tap_imag;
  logic [3:0]       tap_commit;
  logic [3:0][15:0] refresh_count;
  logic [3:0][15:0] refresh_max;
  logic [3:0]       short_window;
  logic [3:0]       phase_missing;
  logic [3:0]       phase_flags;

  // Resets
  reset_tree u_reset_tree (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .main_rst_n      (main_rst_n),
    .partition_rst_n (partition_rst_n),
    .ring_node_rst_n (ring_node_rst_n),
    .control_rst_n   (control_rst_n)
  );

  // Register ring
  register_ring u_register_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_node_rst_n),
    .rx_data       (ring_rx_data),
    .rx_frame      (ring_rx_frame),
    .tx_data       (ring_tx_data),
    .tx_frame      (ring_tx_frame),
    .control       (ring_control),
    .threshold     (ring_threshold),
    .step          (ring_step),
    .control_load  (ring_control_load),
    .status        ({3'd0, ring_status[140:137], ring_status[8:0]}),
    .refresh_count (ring_status[72:9]),
    .refresh_max   (ring_status[136:73])
  );

  // Control registers into the main domain
  control_crossing #(
    .WIDTH      (CONTROL_WIDTH),
    .RESET_WORD (CONTROL_RESET)
  ) u_control_crossing (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_node_rst_n),
    .ring_load     (ring_control_load),
    .ring_word     ({ring_control[6:2], ring_step, ring_threshold, ring_control[1:0]}),
    .clk           (clk),
    .control_rst_n (control_rst_n),
    .scan_en       (scan_en),
    .main_word     (main_control)
  );

  assign adapt_enable = main_control[0];
  assign flag_clear = main_control[1];
  assign start_threshold = main_control[9:2];
  assign acquisition_shift = main_control[13:10];
  assign tracking_shift = main_control[17:14];
  assign acquisition_blocks = main_control[25:18];
  assign adapt_hold = main_control[29:26];
  assign phase_hold = main_control[30];

  // Status registers into the ring domain
  assign main_status = {phase_flags, refresh_max, refresh_count, initialized, short_window, overflow};

  status_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .scan_en    (scan_en),
    .main_word  (main_status),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_node_rst_n),
    .ring_word  (ring_status)
  );

  // Sample buffers
  assign pin_sample_data = {sample3_data, sample2_data, sample1_data, sample0_data};
  assign pin_sample_valid = {sample3_valid, sample2_valid, sample1_valid, sample0_valid};

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    sample_buffer u_sample_buffer (
      .clk             (clk),
      .rst_n           (main_rst_n),
      .scan_en         (scan_en),
      .start_threshold (start_threshold),
      .flag_clear      (flag_clear),
      .pin_data        (pin_sample_data[k]),
      .pin_valid       (pin_sample_valid[k]),
      .read_data       (buffer_data[k]),
      .read_valid      (buffer_valid[k]),
      .overflow        (overflow[k])
    );
  end

  // Each buffer stands beside its own partition
  assign partition_sample_data = buffer_data;
  assign partition_sample_valid = buffer_valid;

  // East edge
  assign pin_phase_data = {phase3_data, phase2_data, phase1_data, phase0_data};
  assign pin_phase_valid = {phase3_valid, phase2_valid, phase1_valid, phase0_valid};

  east_stations u_east_stations (
    .clk                    (clk),
    .rst_n                  (main_rst_n),
    .partition_symbol_data  (partition_symbol_data),
    .partition_symbol_valid (partition_symbol_valid),
    .symbol_data            (east_symbol_data),
    .symbol_valid           (east_symbol_valid),
    .phase_data             (pin_phase_data),
    .phase_valid            (pin_phase_valid),
    .partition_phase_data   (partition_phase_data),
    .partition_phase_valid  (partition_phase_valid)
  );

  assign symbol0_data = east_symbol_data[0];
  assign symbol1_data = east_symbol_data[1];
  assign symbol2_data = east_symbol_data[2];
  assign symbol3_data = east_symbol_data[3];
  assign symbol0_valid = east_symbol_valid[0];
  assign symbol1_valid = east_symbol_valid[1];
  assign symbol2_valid = east_symbol_valid[2];
  assign symbol3_valid = east_symbol_valid[3];

  // Adaptation
  adapt_sequencer u_adapt_sequencer (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .adapt_enable  (adapt_enable),
    .adapt_hold    (adapt_hold),
    .phase_hold    (phase_hold),
    .phase_valid   (partition_phase_valid),
    .init_write    (init_write),
    .init_address  (init_address),
    .initialized   (initialized),
    .capture_start (capture_start),
    .phase_missing (phase_missing)
  );

  gradient_gather u_gradient_gather (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .gradient_valid     (gradient_valid),
    .gradient_index     (gradient_index),
    .gradient_real      (gradient_real),
    .gradient_imag      (gradient_imag),
    .init_write         (init_write),
    .init_address       (init_address),
    .acquisition_shift  (acquisition_shift),
    .tracking_shift     (tracking_shift),
    .acquisition_blocks (acquisition_blocks),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_write_real   (store_write_real),
    .store_write_imag   (store_write_imag),
    .store_read_real    (store_read_real),
    .store_read_imag    (store_read_imag),
    .update_valid       (update_valid),
    .update_subcarrier  (update_subcarrier),
    .update_index       (update_index),
    .update_real        (update_real),
    .update_imag        (update_imag)
  );

  tap_store u_tap_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_real (store_write_real),
    .write_imag (store_write_imag),
    .read_real  (store_read_real),
    .read_imag  (store_read_imag)
  );

  tap_broadcast u_tap_broadcast (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_en           (scan_en),
    .update_valid      (update_valid),
    .update_subcarrier (update_subcarrier),
    .update_index      (update_index),
    .update_real       (update_real),
    .update_imag       (update_imag),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_real          (tap_real),
    .tap_imag          (tap_imag),
    .tap_commit        (tap_commit)
  );

  adapt_monitor u_adapt_monitor (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .flag_clear    (flag_clear),
    .commit        (tap_commit),
    .capture_short (capture_short),
    .phase_missing (phase_missing),
    .refresh_count (refresh_count),
    .refresh_max   (refresh_max),
    .short_window  (short_window),
    .phase_flags   (phase_flags)
  );

  // Partitions
  subcarrier_eq u_subcarrier0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .sample_data    (partition_sample_data[0]),
    .sample_valid   (partition_sample_valid[0]),
    .symbol_data    (partition_symbol_data[0]),
    .symbol_valid   (partition_symbol_valid[0]),
    .phase_data     (partition_phase_data[0]),
    .phase_valid    (partition_phase_valid[0]),
    .tap_valid      (tap_valid[0]),
    .tap_commit     (tap_commit[0]),
    .tap_index      (tap_index[0]),
    .tap_real       (tap_real[0]),
    .tap_imag       (tap_imag[0]),
    .capture_start  (capture_start[0]),
    .capture_short  (capture_short[0]),
    .gradient_valid (gradient_valid[0]),
    .gradient_index (gradient_index[0]),
    .gradient_real  (gradient_real[0]),
    .gradient_imag  (gradient_imag[0])
  );

  subcarrier_eq u_subcarrier1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .sample_data    (partition_sample_data[1]),
    .sample_valid   (partition_sample_valid[1]),
    .symbol_data    (partition_symbol_data[1]),
    .symbol_valid   (partition_symbol_valid[1]),
    .phase_data     (partition_phase_data[1]),
    .phase_valid    (partition_phase_valid[1]),
    .tap_valid      (tap_valid[1]),
    .tap_commit     (tap_commit[1]),
    .tap_index      (tap_index[1]),
    .tap_real       (tap_real[1]),
    .tap_imag       (tap_imag[1]),
    .capture_start  (capture_start[1]),
    .capture_short  (capture_short[1]),
    .gradient_valid (gradient_valid[1]),
    .gradient_index (gradient_index[1]),
    .gradient_real  (gradient_real[1]),
    .gradient_imag  (gradient_imag[1])
  );

  subcarrier_eq u_subcarrier2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .sample_data    (partition_sample_data[2]),
    .sample_valid   (partition_sample_valid[2]),
    .symbol_data    (partition_symbol_data[2]),
    .symbol_valid   (partition_symbol_valid[2]),
    .phase_data     (partition_phase_data[2]),
    .phase_valid    (partition_phase_valid[2]),
    .tap_valid      (tap_valid[2]),
    .tap_commit     (tap_commit[2]),
    .tap_index      (tap_index[2]),
    .tap_real       (tap_real[2]),
    .tap_imag       (tap_imag[2]),
    .capture_start  (capture_start[2]),
    .capture_short  (capture_short[2]),
    .gradient_valid (gradient_valid[2]),
    .gradient_index (gradient_index[2]),
    .gradient_real  (gradient_real[2]),
    .gradient_imag  (gradient_imag[2])
  );

  subcarrier_eq u_subcarrier3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .sample_data    (partition_sample_data[3]),
    .sample_valid   (partition_sample_valid[3]),
    .symbol_data    (partition_symbol_data[3]),
    .symbol_valid   (partition_symbol_valid[3]),
    .phase_data     (partition_phase_data[3]),
    .phase_valid    (partition_phase_valid[3]),
    .tap_valid      (tap_valid[3]),
    .tap_commit     (tap_commit[3]),
    .tap_index      (tap_index[3]),
    .tap_real       (tap_real[3]),
    .tap_imag       (tap_imag[3]),
    .capture_start  (capture_start[3]),
    .capture_short  (capture_short[3]),
    .gradient_valid (gradient_valid[3]),
    .gradient_index (gradient_index[3]),
    .gradient_real  (gradient_real[3]),
    .gradient_imag  (gradient_imag[3])
  );

  // Top chains are stitched in the layout, so their pins are open until then
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[9:8];
  assign scan_out[9:8] = 2'b00;

endmodule
