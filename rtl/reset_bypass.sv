// Reset bypass select

module reset_bypass (
  input  logic test_mode,
  input  logic async_rst_n,
  input  logic synchronized_rst_n,
  output logic sync_rst_n
);

  logic functional_mode;

  // Build the select from kit cells, which synthesis keeps. A mux left to
  // synthesis gains its consensus term, through which the raw reset pin
  // reaches the reset logic while test_mode is held at 0.
  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass_select (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (synchronized_rst_n),
    .Y  (sync_rst_n)
  );

endmodule
