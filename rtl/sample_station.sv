// Sample station

module sample_station (
  input  logic        clk,
  input  logic [47:0] in_data,
  input  logic        in_valid,
  output logic [47:0] out_data,
  output logic        out_valid
);

  // The valid bit follows a register that is reset, so it needs no reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
