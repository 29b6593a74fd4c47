// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic synchronized_rst_n;

  synchronizer #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synchronized_rst_n)
  );

  // Bypass in test mode so that scan controls the reset
  reset_bypass u_bypass (
    .test_mode          (test_mode),
    .async_rst_n        (async_rst_n),
    .synchronized_rst_n (synchronized_rst_n),
    .sync_rst_n         (sync_rst_n)
  );

endmodule
