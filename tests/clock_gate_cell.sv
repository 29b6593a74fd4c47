// Clock gate cell for Verilator

// The kit model drives its delayed inputs from its specify block, which is
// ignored in a Verilator build, so that build takes this model of the cell.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
