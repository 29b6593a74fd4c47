// Stand-in top whose first symbol valid has no reset

module cursa_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic [47:0] sample0_data,
  input  logic        sample0_valid,
  input  logic [47:0] sample1_data,
  input  logic        sample1_valid,
  input  logic [47:0] sample2_data,
  input  logic        sample2_valid,
  input  logic [47:0] sample3_data,
  input  logic        sample3_valid,
  output logic [31:0] symbol0_data,
  output logic        symbol0_valid,
  output logic [31:0] symbol1_data,
  output logic        symbol1_valid,
  output logic [31:0] symbol2_data,
  output logic        symbol2_valid,
  output logic [31:0] symbol3_data,
  output logic        symbol3_valid,
  input  logic [9:0]  phase0_data,
  input  logic        phase0_valid,
  input  logic [9:0]  phase1_data,
  input  logic        phase1_valid,
  input  logic [9:0]  phase2_data,
  input  logic        phase2_valid,
  input  logic [9:0]  phase3_data,
  input  logic        phase3_valid,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame
);

  logic toggle;

  // Toggle without a reset, so symbol0_valid stays unknown
  always_ff @(posedge clk) begin
    toggle <= ~toggle;
    symbol0_valid <= toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol1_valid <= 1'b0;
      symbol2_valid <= 1'b0;
      symbol3_valid <= 1'b0;
    end else begin
      symbol1_valid <= sample1_valid;
      symbol2_valid <= sample2_valid;
      symbol3_valid <= sample3_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_tx_data <= 8'd0;
      ring_tx_frame <= 1'b0;
    end else begin
      ring_tx_data <= ring_rx_data;
      ring_tx_frame <= ring_rx_frame;
    end
  end

  assign symbol0_data = sample0_data[31:0];
  assign symbol1_data = sample1_data[31:0];
  assign symbol2_data = sample2_data[31:0];
  assign symbol3_data = sample3_data[31:0];
  assign scan_out = '0;

endmodule
