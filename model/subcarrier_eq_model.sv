// Subcarrier equalizer model

// Taps per filter: 4, or 3 for the three-tap derivative
`ifndef CURSA_NUM_TAPS
`define CURSA_NUM_TAPS 4
`endif

module subcarrier_eq_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] sample_data,
  input  logic        sample_valid,

  output logic [31:0] symbol_data,
  output logic        symbol_valid,
  input  logic [9:0]  phase_data,
  input  logic        phase_valid,

  input  logic        tap_valid,
  input  logic        tap_commit,
  input  logic [3:0]  tap_index,
  input  logic [7:0]  tap_real,
  input  logic [7:0]  tap_imag,

  input  logic        capture_start,
  output logic        capture_short,
  output logic        gradient_valid,
  output logic [3:0]  gradient_index,
  output logic [13:0] gradient_real,
  output logic [13:0] gradient_imag
);

  // Taps from NUM_TAPS to 3 of each filter stay at zero, take no write and return a zero gradient
  localparam int NUM_TAPS = `CURSA_NUM_TAPS;

  function automatic bit tap_used(input int j);
    return j % 4 < NUM_TAPS;
  endfunction

  // Cosine and sine tables
  logic signed [7:0] cos_table [1024];
  logic signed [7:0] sin_table [1024];

  function automatic int round_away(input real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  initial begin
    real angle;
    for (int p = 0; p < 1024; p++) begin
      angle = 2.0 * 3.14159265358979323846 * p / 1024.0;
      cos_table[p] = 8'(round_away(127.0 * $cos(angle)));
      sin_table[p] = 8'(round_away(127.0 * $sin(angle)));
    end
  end

  // Arithmetic functions
  function automatic int sat8(input int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  // Component i of a sample word: 0 XI s0, 1 XQ s0, 2 YI s0, 3 YQ s0, 4..7 the same for s1
  function automatic int component(input logic [47:0] word, input int i);
    logic signed [5:0] field;
    field = word[6*i +: 6];
    return int'(field);
  endfunction

  // Filter input x_q[n] of polarization q as real and imaginary parts
  function automatic void filter_input(input logic [47:0] current, input logic [47:0] previous,
                                       input int q, input int n, output int xr, output int xi);
    logic [47:0] word;
    int base;
    word = (n < 2) ? current : previous;
    base = (n % 2 == 0) ? 4 : 0;
    xr = component(word, base + 2 * q);
    xi = component(word, base + 2 * q + 1);
  endfunction

  function automatic logic signed [7:0] tap_part(input logic [127:0] taps, input int j);
    return taps[8*j +: 8];
  endfunction

  // Butterfly filter, rounded and saturated
  function automatic logic [31:0] butterfly(input logic [47:0] current, input logic [47:0] previous,
                                            input logic [127:0] taps_re, input logic [127:0] taps_im);
    logic [31:0] result;
    int sum_i, sum_q, xr, xi, hr, hi, j;
    for (int p = 0; p < 2; p++) begin
      sum_i = 0;
      sum_q = 0;
      for (int q = 0; q < 2; q++) begin
        for (int n = 0; n < NUM_TAPS; n++) begin
          j = (2 * p + q) * 4 + n;
          hr = int'(tap_part(taps_re, j));
          hi = int'(tap_part(taps_im, j));
          filter_input(current, previous, q, n, xr, xi);
          sum_i += hr * xr - hi * xi;
          sum_q += hr * xi + hi * xr;
        end
      end
      result[16*p +: 8] = 8'(sat8((sum_i + 16) >>> 5));
      result[16*p + 8 +: 8] = 8'(sat8((sum_q + 16) >>> 5));
    end
    return result;
  endfunction

  function automatic int symbol_component(input logic [31:0] word, input int i);
    logic signed [7:0] field;
    field = word[8*i +: 8];
    return int'(field);
  endfunction

  // Slicer level index and its threshold
  function automatic int level_index(input int v);
    if (v < -32) begin
      return 0;
    end
    if (v < 0) begin
      return 1;
    end
    if (v < 32) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int nearest_threshold(input int v);
    if (v >= 16) begin
      return 32;
    end
    if (v >= -16) begin
      return 0;
    end
    return -32;
  endfunction

  // Reset taps
  function automatic logic [127:0] initial_taps_re();
    logic [127:0] taps;
    taps = '0;
    taps[8*1 +: 8] = 8'd64;
    taps[8*13 +: 8] = 8'd64;
    return taps;
  endfunction

  // Pin registers
  logic        run;
  logic        stage0_valid;
  logic [47:0] stage0_data;
  logic [47:0] stage0_previous;
  logic [9:0]  held_phase;
  logic signed [7:0] table_cos;
  logic signed [7:0] table_sin;
  logic        tap_valid_q;
  logic        tap_commit_q;
  logic [3:0]  tap_index_q;
  logic [7:0]  tap_real_q;
  logic [7:0]  tap_imag_q;
  logic        capture_start_q;

  // Tap bank
  logic [127:0] shadow_re;
  logic [127:0] shadow_im;
  logic [127:0] use_re;
  logic [127:0] use_im;

  // Pipeline stages 1 to 8, with the samples of each symbol alongside
  logic        stage_valid [1:8];
  logic [47:0] stage_samples [1:8];
  logic [31:0] stage_symbol [1:4];
  logic [31:0] stage_derotated [5:7];
  logic signed [7:0] stage_cos [5:7];
  logic signed [7:0] stage_sin [5:7];
  logic [1:0]  stage6_index [4];
  logic [7:0]  stage6_reliability [4];
  logic [1:0]  stage7_index [4];
  logic [3:0]  stage8_signs;

  // Capture and gradient
  logic        busy;
  int          cycle_c;
  int          written;
  logic [51:0] capture_word [64];
  logic [47:0] capture_history;
  logic [47:0] last_error_stage;
  int          gradient_re [16];
  int          gradient_im [16];

  assign symbol_valid = stage_valid[4];
  assign symbol_data = stage_symbol[4];

  always_ff @(posedge clk) begin
    run <= rst_n;
  end

  // Sample delay, filter and tap bank
  always_ff @(posedge clk) begin
    if (!run) begin
      stage0_valid <= 1'b0;
      stage0_data <= '0;
      stage0_previous <= '0;
      tap_valid_q <= 1'b0;
      tap_commit_q <= 1'b0;
      tap_index_q <= '0;
      tap_real_q <= '0;
      tap_imag_q <= '0;
      shadow_re <= initial_taps_re();
      shadow_im <= '0;
      use_re <= initial_taps_re();
      use_im <= '0;
      for (int s = 1; s <= 4; s++) begin
        stage_symbol[s] <= '0;
      end
    end else begin
      stage0_valid <= sample_valid;
      if (sample_valid) begin
        stage0_data <= sample_data;
        stage0_previous <= stage0_data;
      end

      tap_valid_q <= tap_valid;
      tap_commit_q <= tap_commit;
      tap_index_q <= tap_index;
      tap_real_q <= tap_real;
      tap_imag_q <= tap_imag;

      // Write the shadow copy, commit the whole set
      begin
        logic [127:0] next_re;
        logic [127:0] next_im;
        next_re = shadow_re;
        next_im = shadow_im;
        if (tap_valid_q && tap_used(int'(tap_index_q))) begin
          next_re[8*tap_index_q +: 8] = tap_real_q;
          next_im[8*tap_index_q +: 8] = tap_imag_q;
        end
        shadow_re <= next_re;
        shadow_im <= next_im;
        if (tap_commit_q) begin
          use_re <= next_re;
          use_im <= next_im;
        end
      end

      // The model forms the whole filter result at stage 1 with the taps in use at that edge
      if (stage0_valid) begin
        stage_symbol[1] <= butterfly(stage0_data, stage0_previous, use_re, use_im);
      end
      for (int s = 2; s <= 4; s++) begin
        if (stage_valid[s-1]) begin
          stage_symbol[s] <= stage_symbol[s-1];
        end
      end
    end
  end

  // Valid bits and the capture path samples
  always_ff @(posedge clk) begin
    if (!run) begin
      for (int s = 1; s <= 8; s++) begin
        stage_valid[s] <= 1'b0;
        stage_samples[s] <= '0;
      end
    end else begin
      stage_valid[1] <= stage0_valid;
      if (stage0_valid) begin
        stage_samples[1] <= stage0_data;
      end
      for (int s = 2; s <= 8; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        if (stage_valid[s-1]) begin
          stage_samples[s] <= stage_samples[s-1];
        end
      end
    end
  end

  // Phase register, table, derotator, slicer and error sign
  always_ff @(posedge clk) begin
    if (!run) begin
      held_phase <= '0;
      table_cos <= '0;
      table_sin <= '0;
      for (int s = 5; s <= 7; s++) begin
        stage_derotated[s] <= '0;
        stage_cos[s] <= '0;
        stage_sin[s] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        stage6_index[i] <= '0;
        stage6_reliability[i] <= '0;
        stage7_index[i] <= '0;
      end
      stage8_signs <= '0;
    end else begin
      if (phase_valid) begin
        held_phase <= phase_data;
      end
      table_cos <= cos_table[held_phase];
      table_sin <= sin_table[held_phase];

      // Derotate both polarizations
      if (stage_valid[4]) begin
        logic [31:0] z;
        int yi, yq;
        for (int p = 0; p < 2; p++) begin
          yi = symbol_component(stage_symbol[4], 2 * p);
          yq = symbol_component(stage_symbol[4], 2 * p + 1);
          z[16*p +: 8] = 8'(sat8((yi * table_cos + yq * table_sin + 64) >>> 7));
          z[16*p + 8 +: 8] = 8'(sat8((yq * table_cos - yi * table_sin + 64) >>> 7));
        end
        stage_derotated[5] <= z;
        stage_cos[5] <= table_cos;
        stage_sin[5] <= table_sin;
      end

      // Slice each component
      if (stage_valid[5]) begin
        int v, t;
        for (int i = 0; i < 4; i++) begin
          v = symbol_component(stage_derotated[5], i);
          t = nearest_threshold(v);
          stage6_index[i] <= 2'(level_index(v));
          stage6_reliability[i] <= 8'((v > t) ? v - t : t - v);
        end
        stage_derotated[6] <= stage_derotated[5];
        stage_cos[6] <= stage_cos[5];
        stage_sin[6] <= stage_sin[5];
      end

      // Joint decision on the 128-point set
      if (stage_valid[6]) begin
        logic [1:0] index [4];
        int parity, weakest, v, t;
        parity = 0;
        weakest = 0;
        for (int i = 0; i < 4; i++) begin
          index[i] = stage6_index[i];
          parity ^= int'(stage6_index[i][0]);
          if (stage6_reliability[i] < stage6_reliability[weakest]) begin
            weakest = i;
          end
        end
        if (parity != 0) begin
          v = symbol_component(stage_derotated[6], weakest);
          t = nearest_threshold(v);
          if (t == 32) begin
            index[weakest] = (index[weakest] == 2'd2) ? 2'd3 : 2'd2;
          end else if (t == 0) begin
            index[weakest] = (index[weakest] == 2'd1) ? 2'd2 : 2'd1;
          end else begin
            index[weakest] = (index[weakest] == 2'd0) ? 2'd1 : 2'd0;
          end
        end
        for (int i = 0; i < 4; i++) begin
          stage7_index[i] <= index[i];
        end
        stage_derotated[7] <= stage_derotated[6];
        stage_cos[7] <= stage_cos[6];
        stage_sin[7] <= stage_sin[6];
      end

      // Error turned back into the filter frame, and its signs
      if (stage_valid[7]) begin
        int ei, eq, ri, rq, c, s;
        logic [3:0] signs;
        c = int'(stage_cos[7]);
        s = int'(stage_sin[7]);
        for (int p = 0; p < 2; p++) begin
          ei = (32 * int'(stage7_index[2*p]) - 48) - symbol_component(stage_derotated[7], 2 * p);
          eq = (32 * int'(stage7_index[2*p+1]) - 48) - symbol_component(stage_derotated[7], 2 * p + 1);
          ri = ei * c - eq * s;
          rq = eq * c + ei * s;
          signs[2*p] = (ri < 0);
          signs[2*p+1] = (rq < 0);
        end
        stage8_signs <= signs;
      end
    end
  end

  // Capture, readback and gradient return
  always_ff @(posedge clk) begin
    if (!run) begin
      capture_start_q <= 1'b0;
      busy <= 1'b0;
      cycle_c <= 0;
      written <= 0;
      capture_history <= '0;
      last_error_stage <= '0;
      capture_short <= 1'b0;
      gradient_valid <= 1'b0;
      gradient_index <= '0;
      gradient_real <= '0;
      gradient_imag <= '0;
      for (int j = 0; j < 16; j++) begin
        gradient_re[j] <= 0;
        gradient_im[j] <= 0;
      end
    end else begin
      capture_start_q <= capture_start;

      // Track the last valid symbol at the error stage
      if (stage_valid[8]) begin
        last_error_stage <= stage_samples[8];
      end

      if (!busy) begin
        // Start a window in cycle 0
        if (capture_start_q) begin
          busy <= 1'b1;
          cycle_c <= 1;
          written <= 0;
          for (int j = 0; j < 16; j++) begin
            gradient_re[j] <= 0;
            gradient_im[j] <= 0;
          end
        end
      end else begin
        cycle_c <= (cycle_c == 194) ? 0 : cycle_c + 1;
        if (cycle_c == 194) begin
          busy <= 1'b0;
        end

        // Write up to 64 valid symbols in cycles 1 to 96
        if (cycle_c >= 1 && cycle_c <= 96 && stage_valid[8] && written < 64) begin
          capture_word[written] <= {stage8_signs, stage_samples[8]};
          if (written == 0) begin
            capture_history <= last_error_stage;
          end
          written <= written + 1;
        end
        if (cycle_c == 96) begin
          capture_short <= ((written + ((stage_valid[8] && written < 64) ? 1 : 0)) < 64);
        end
        if (cycle_c == 97) begin
          capture_short <= 1'b0;
        end

        // Read back and accumulate the written words
        if (cycle_c >= 97 && cycle_c <= 160 && (cycle_c - 97) < written) begin
          int address, xr, xi, si, sq, p, q, n;
          logic [47:0] current;
          logic [47:0] previous;
          logic [3:0] signs;
          address = cycle_c - 97;
          current = capture_word[address][47:0];
          signs = capture_word[address][51:48];
          previous = (address == 0) ? capture_history : capture_word[address-1][47:0];
          for (int j = 0; j < 16; j++) begin
            p = j / 8;
            q = (j / 4) % 2;
            n = j % 4;
            filter_input(current, previous, q, n, xr, xi);
            si = signs[2*p] ? -1 : 1;
            sq = signs[2*p+1] ? -1 : 1;
            if (tap_used(j)) begin
              gradient_re[j] <= gradient_re[j] + si * xr + sq * xi;
              gradient_im[j] <= gradient_im[j] + sq * xr - si * xi;
            end
          end
        end

        // Return gradient j in cycle 164 + 2j
        gradient_valid <= 1'b0;
        if (cycle_c >= 163 && cycle_c <= 193 && (cycle_c % 2) == 1) begin
          int j;
          j = (cycle_c - 163) / 2;
          gradient_valid <= 1'b1;
          gradient_index <= 4'(j);
          gradient_real <= 14'(gradient_re[j]);
          gradient_imag <= 14'(gradient_im[j]);
        end
      end
    end
  end

endmodule
