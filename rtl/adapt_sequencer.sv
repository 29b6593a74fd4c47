// Adaptation sequencer

module adapt_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adapt_enable,
  input  logic [3:0] adapt_hold,

  output logic       init_write,
  output logic [5:0] init_address,
  output logic       initialized,
  output logic [3:0] capture_start
);

  logic       initializing;
  logic [7:0] count;
  logic       frame_slot;

  // Count words 0 to 63 while initializing, then frame cycles 0 to 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
    end else if (count == 8'd63) begin
      initializing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (initializing && count == 8'd63) begin
      count <= 8'd0;
    end else begin
      count <= count + 8'd1;
    end
  end

  assign init_write = initializing;
  assign init_address = count[5:0];
  assign initialized = ~initializing;

  // Start subcarrier k in the cycle after frame cycle 64k, unless it is held
  assign frame_slot = ~initializing & adapt_enable & (count[5:0] == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_start <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        capture_start[k] <= frame_slot & (count[7:6] == 2'(k)) & ~adapt_hold[k];
      end
    end
  end

endmodule
