// Tap bank

module tap_bank #(
  parameter int NUM_TAPS = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             tap_valid,
  input  logic             tap_commit,
  input  logic [3:0]       tap_index,
  input  logic [7:0]       tap_real,
  input  logic [7:0]       tap_imag,
  output logic [15:0][7:0] active_real,
  output logic [15:0][7:0] active_imag
);

  logic       write_valid;
  logic       commit;
  logic [3:0] write_index;
  logic [7:0] write_real;
  logic [7:0] write_imag;
  logic       active_clk;

  // Register the pins
  always_ff @(posedge clk) begin
    write_index <= tap_index;
    write_real <= tap_real;
    write_imag <= tap_imag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      commit <= 1'b0;
    end else begin
      write_valid <= tap_valid;
      commit <= tap_commit;
    end
  end

  // Commit all taps at one edge
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_tap
    if (j % 4 < NUM_TAPS) begin : g_used
      localparam logic [7:0] INITIAL_REAL = (j == 1 || j == 13) ? 8'd64 : 8'd0;

      logic       write;
      logic       shadow_clk;
      logic [7:0] shadow_real;
      logic [7:0] shadow_imag;

      assign write = write_valid && (write_index == 4'(j));

      // Write the shadow copy
      clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        if (reset) begin
          shadow_real <= INITIAL_REAL;
          shadow_imag <= 8'd0;
        end else begin
          shadow_real <= write_real;
          shadow_imag <= write_imag;
        end
      end

      // Take a write of the commit cycle straight into use
      always_ff @(posedge active_clk) begin
        if (reset) begin
          active_real[j] <= INITIAL_REAL;
          active_imag[j] <= 8'd0;
        end else if (write) begin
          active_real[j] <= write_real;
          active_imag[j] <= write_imag;
        end else begin
          active_real[j] <= shadow_real;
          active_imag[j] <= shadow_imag;
        end
      end
    end else begin : g_unused
      assign active_real[j] = 8'd0;
      assign active_imag[j] = 8'd0;
    end
  end

endmodule
