// Adaptation monitor

module adapt_monitor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flag_clear,

  input  logic [3:0]       commit,
  input  logic [3:0]       capture_short,
  input  logic [3:0]       phase_missing,

  output logic [3:0][15:0] refresh_count,
  output logic [3:0][15:0] refresh_max,
  output logic [3:0]       short_window,
  output logic [3:0]       phase_flags
);

  logic [3:0][15:0] elapsed;
  logic [3:0]       short_event;

  for (genvar k = 0; k < 4; k++) begin : g_subcarrier
    // Cycles since the last commit, or since cycle 0
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elapsed[k] <= 16'd0;
      end else if (commit[k]) begin
        elapsed[k] <= 16'd1;
      end else if (elapsed[k] != 16'hffff) begin
        elapsed[k] <= elapsed[k] + 16'd1;
      end
    end

    // Commits, the initialization's included
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refresh_count[k] <= 16'd0;
      end else if (commit[k] && refresh_count[k] != 16'hffff) begin
        refresh_count[k] <= refresh_count[k] + 16'd1;
      end
    end

    // Longest closed interval
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refresh_max[k] <= 16'd0;
      end else if (commit[k] && elapsed[k] > refresh_max[k]) begin
        refresh_max[k] <= elapsed[k];
      end
    end

    // Sticky short window flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        short_event[k] <= 1'b0;
      end else begin
        short_event[k] <= capture_short[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        short_window[k] <= 1'b0;
      end else if (flag_clear) begin
        short_window[k] <= 1'b0;
      end else if (short_event[k]) begin
        short_window[k] <= 1'b1;
      end
    end

    // Sticky phase missing flag, set at a slot of k without a phase word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_flags[k] <= 1'b0;
      end else if (flag_clear) begin
        phase_flags[k] <= 1'b0;
      end else if (phase_missing[k]) begin
        phase_flags[k] <= 1'b1;
      end
    end
  end

endmodule
