// Reset tree

module reset_tree (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       main_rst_n,
  output logic [3:0] partition_rst_n,
  output logic       ring_node_rst_n,
  output logic       control_rst_n
);

  logic main_sync_rst_n;

  // Main reset: synchronizer, root and one register per partition
  reset_sync u_main_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (main_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    main_rst_n <= main_sync_rst_n;
  end

  always_ff @(posedge clk) begin
    partition_rst_n <= {4{main_rst_n}};
  end

  // Ring reset
  reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_node_rst_n)
  );

  // Ring reset into clk for the main-domain control copies
  reset_sync u_control_sync (
    .clk         (clk),
    .async_rst_n (ring_node_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (control_rst_n)
  );

endmodule
