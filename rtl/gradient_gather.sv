// Gradient gather

module gradient_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Gradients from the partitions
  input  logic [3:0]       gradient_valid,
  input  logic [3:0][3:0]  gradient_index,
  input  logic [3:0][13:0] gradient_real,
  input  logic [3:0][13:0] gradient_imag,

  // Initialization from the sequencer
  input  logic             init_write,
  input  logic [5:0]       init_address,

  // Step control
  input  logic [3:0]       acquisition_shift,
  input  logic [3:0]       tracking_shift,
  input  logic [7:0]       acquisition_blocks,

  // Tap store
  output logic             store_enable,
  output logic             store_write,
  output logic [5:0]       store_address,
  output logic [27:0]      store_write_real,
  output logic [27:0]      store_write_imag,
  input  logic [27:0]      store_read_real,
  input  logic [27:0]      store_read_imag,

  // Written taps to the broadcast
  output logic             update_valid,
  output logic [1:0]       update_subcarrier,
  output logic [3:0]       update_index,
  output logic [7:0]       update_real,
  output logic [7:0]       update_imag
);

  localparam logic [27:0] UNITY_TAP = 28'h4000000;
  localparam logic [27:0] MOST_POSITIVE = 28'h7ffffff;
  localparam logic [27:0] MOST_NEGATIVE = 28'h8000000;

  logic [3:0]       input_valid;
  logic [3:0][3:0]  input_index;
  logic [3:0][13:0] input_real;
  logic [3:0][13:0] input_imag;
  logic [3:0]       input_clk;

  logic             any_valid;
  logic [1:0]       selected;
  logic [5:0]       read_address;

  logic             update_clk;
  logic             rmw_valid;
  logic [5:0]       rmw_address;
  logic [13:0]      rmw_gradient_real;
  logic [13:0]      rmw_gradient_imag;

  logic [3:0][7:0]  block_count;
  logic [7:0]       rmw_block_count;
  logic             acquiring;
  logic [3:0]       shift;
  logic [29:0]      step_real;
  logic [29:0]      step_imag;
  logic [29:0]      sum_real;
  logic [29:0]      sum_imag;
  logic [27:0]      new_real;
  logic [27:0]      new_imag;
  logic             init_unity;
  logic [5:0]       write_address;

  // Clip a 30-bit sum to 28 bits
  function automatic logic [27:0] saturate(input logic [29:0] sum);
    if (sum[29:27] == 3'b000 || sum[29:27] == 3'b111) begin
      saturate = sum[27:0];
    end else if (sum[29]) begin
      saturate = MOST_NEGATIVE;
    end else begin
      saturate = MOST_POSITIVE;
    end
  endfunction

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 4'd0;
    end else begin
      input_valid <= gradient_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_input
    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (gradient_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (input_clk[k])
    );

    logic [3:0]  index_register;
    logic [13:0] real_register;
    logic [13:0] imag_register;

    always_ff @(posedge input_clk[k]) begin
      index_register <= gradient_index[k];
      real_register <= gradient_real[k];
      imag_register <= gradient_imag[k];
    end

    assign input_index[k] = index_register;
    assign input_real[k] = real_register;
    assign input_imag[k] = imag_register;
  end

  // Select the returning subcarrier; returns never overlap in the frame
  assign any_valid = |input_valid;

  always_comb begin
    selected = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (input_valid[k]) begin
        selected = 2'(k);
      end
    end
  end

  assign read_address = {selected, input_index[selected]};

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
    end else begin
      rmw_valid <= any_valid & ~init_write;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    rmw_address <= read_address;
    rmw_gradient_real <= input_real[selected];
    rmw_gradient_imag <= input_imag[selected];
    rmw_block_count <= block_count[selected];
  end

  // Blocks completed since reset, counted at the last write of each block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (rmw_valid && rmw_address[3:0] == 4'd15 && block_count[rmw_address[5:4]] != 8'hff) begin
      block_count[rmw_address[5:4]] <= block_count[rmw_address[5:4]] + 8'd1;
    end
  end

  // Write stage: choose the shift now, add exactly and clip. The block count
  // is taken in the read cycle, since only this write can change it.
  assign acquiring = rmw_block_count < acquisition_blocks;
  assign shift = acquiring ? acquisition_shift : tracking_shift;
  assign step_real = {{16{rmw_gradient_real[13]}}, rmw_gradient_real} << shift;
  assign step_imag = {{16{rmw_gradient_imag[13]}}, rmw_gradient_imag} << shift;
  assign sum_real = {{2{store_read_real[27]}}, store_read_real} + step_real;
  assign sum_imag = {{2{store_read_imag[27]}}, store_read_imag} + step_imag;
  assign new_real = saturate(sum_real);
  assign new_imag = saturate(sum_imag);

  // Initial accumulators: unity on the real part of h_xx[1] and h_yy[1]
  assign init_unity = (init_address[3:0] == 4'd1) | (init_address[3:0] == 4'd13);

  // Tap store port
  assign write_address = init_write ? init_address : rmw_address;
  assign store_enable = init_write | rmw_valid | any_valid;
  assign store_write = init_write | rmw_valid;
  assign store_address = store_write ? write_address : read_address;
  assign store_write_real = init_write ? (init_unity ? UNITY_TAP : 28'd0) : new_real;
  assign store_write_imag = init_write ? 28'd0 : new_imag;

  // Written taps
  assign update_valid = store_write;
  assign update_subcarrier = write_address[5:4];
  assign update_index = write_address[3:0];
  assign update_real = store_write_real[27:20];
  assign update_imag = store_write_imag[27:20];

endmodule
