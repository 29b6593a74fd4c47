// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic synchronized_rst_n;
  logic functional_mode;

  synchronizer #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synchronized_rst_n)
  );

  // Bypass in test mode so that scan controls the reset
  // The select is built from kept cells: synthesis otherwise adds the
  // consensus term of the mux, through which the raw pin still reaches the
  // reset logic while test_mode is held at 0.
  INVx1_ASAP7_75t_L u_test_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_reset_select (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (synchronized_rst_n),
    .Y  (sync_rst_n)
  );

endmodule
