// Gradient accumulator

module gradient_accumulator #(
  parameter int NUM_TAPS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        window_start,
  input  logic        history_load,
  input  logic [47:0] history,
  input  logic        read_valid,
  input  logic [51:0] read_word,
  input  logic        busy,
  input  logic [7:0]  cycle,
  output logic        gradient_valid,
  output logic [3:0]  gradient_index,
  output logic [13:0] gradient_real,
  output logic [13:0] gradient_imag
);

  localparam int RETURN_FIRST = 163;
  localparam int RETURN_LAST = RETURN_FIRST + 30;

  logic               word_clk;
  logic               previous_clk;
  logic               accumulator_clk;
  logic               return_clk;
  logic               word_valid;
  logic [51:0]        word;
  logic [47:0]        previous;
  logic signed [13:0] input_real [2][4];
  logic signed [13:0] input_imag [2][4];
  logic [15:0][13:0]  accumulator_real;
  logic [15:0][13:0]  accumulator_imag;
  logic               return_strobe;
  logic [4:0]         return_offset;
  logic [3:0]         return_index;

  // Register the read data
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  // Keep the previous word, starting from the window history
  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (history_load | word_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (history_load) begin
      previous <= history;
    end else begin
      previous <= word[47:0];
    end
  end

  // Pick the filter inputs of the word
  for (genvar q = 0; q < 2; q++) begin : g_input
    assign input_real[q][0] = 14'(signed'(word[24 + 12*q +: 6]));
    assign input_imag[q][0] = 14'(signed'(word[30 + 12*q +: 6]));
    assign input_real[q][1] = 14'(signed'(word[12*q +: 6]));
    assign input_imag[q][1] = 14'(signed'(word[6 + 12*q +: 6]));
    assign input_real[q][2] = 14'(signed'(previous[24 + 12*q +: 6]));
    assign input_imag[q][2] = 14'(signed'(previous[30 + 12*q +: 6]));
    assign input_real[q][3] = 14'(signed'(previous[12*q +: 6]));
    assign input_imag[q][3] = 14'(signed'(previous[6 + 12*q +: 6]));
  end

  // Accumulate csgn(e) conj(x) for every tap
  // The accumulators clear when the window starts, so a window without symbols returns zero.
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (window_start | word_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_tap
    localparam int P = j / 8;
    localparam int Q = (j / 4) % 2;
    localparam int N = j % 4;

    if (N < NUM_TAPS) begin : g_used
      logic               sign_real;
      logic               sign_imag;
      logic signed [13:0] term_real;
      logic signed [13:0] term_imag;

      assign sign_real = word[48 + 2*P];
      assign sign_imag = word[49 + 2*P];
      assign term_real = (sign_real ? -input_real[Q][N] : input_real[Q][N]) + (sign_imag ? -input_imag[Q][N] : input_imag[Q][N]);
      assign term_imag = (sign_imag ? -input_real[Q][N] : input_real[Q][N]) + (sign_real ? input_imag[Q][N] : -input_imag[Q][N]);

      always_ff @(posedge accumulator_clk) begin
        if (window_start) begin
          accumulator_real[j] <= '0;
          accumulator_imag[j] <= '0;
        end else begin
          accumulator_real[j] <= accumulator_real[j] + term_real;
          accumulator_imag[j] <= accumulator_imag[j] + term_imag;
        end
      end
    end else begin : g_unused
      assign accumulator_real[j] = '0;
      assign accumulator_imag[j] = '0;
    end
  end

  // Return gradient j in cycle 164 + 2 j
  assign return_offset = 5'(cycle - 8'(RETURN_FIRST));
  assign return_strobe = busy && (cycle >= 8'(RETURN_FIRST)) && (cycle <= 8'(RETURN_LAST)) && !return_offset[0];
  assign return_index = return_offset[4:1];

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_strobe | reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (reset) begin
      gradient_index <= '0;
      gradient_real <= '0;
      gradient_imag <= '0;
    end else begin
      gradient_index <= return_index;
      gradient_real <= accumulator_real[return_index];
      gradient_imag <= accumulator_imag[return_index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= return_strobe;
    end
  end

endmodule
