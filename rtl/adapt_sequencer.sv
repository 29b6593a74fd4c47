// Adaptation sequencer

module adapt_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adapt_enable,
  input  logic [3:0] adapt_hold,
  input  logic       phase_hold,
  input  logic [3:0] phase_valid,

  output logic       init_write,
  output logic [5:0] init_address,
  output logic       initialized,
  output logic [3:0] capture_start,
  output logic [3:0] phase_missing
);

  logic       initializing;
  logic [7:0] count;
  logic       slot;
  logic       frame_slot;
  logic [3:0] phase_seen;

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

  // Frame cycle 64k is the slot of subcarrier k
  assign frame_slot = ~initializing & adapt_enable & (count[5:0] == 6'd0);

  // Mark every slot from the cycle before it
  // The phase logic was added in metal only, on spare gates spread over the
  // channels, so it starts from this flop and not from the count's decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= count[5:0] == 6'd63;
    end
  end

  // Phase words since the last slot of any subcarrier
  // The record takes the phase valid of the stations that feed the
  // partitions. It is cleared at every slot, so the slot of k sees the words
  // of the 64 cycles before it, and a word taken in a slot's own cycle
  // counts for the next slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_seen <= 4'd0;
    end else if (slot) begin
      phase_seen <= phase_valid;
    end else begin
      phase_seen <= phase_seen | phase_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_missing
    assign phase_missing[k] = slot & (count[7:6] == 2'(k)) & ~phase_seen[k];
  end

  // Start subcarrier k in the cycle after frame cycle 64k, unless it is held
  // by its hold bit, or by the phase hold while its phase is missing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_start <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        capture_start[k] <= frame_slot & (count[7:6] == 2'(k)) & ~adapt_hold[k]
          & ~(phase_hold & phase_missing[k]);
      end
    end
  end

endmodule
