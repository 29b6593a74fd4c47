// Sample buffer

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  start_threshold,
  input  logic        flag_clear,

  input  logic [47:0] pin_data,
  input  logic        pin_valid,

  output logic [47:0] read_data,
  output logic        read_valid,
  output logic        overflow
);

  logic [47:0] input_data;
  logic        input_valid;
  logic [7:0]  fill;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        started;
  logic        full;
  logic        write;
  logic        read;
  logic [7:0]  first_threshold;
  logic        ram_valid;
  logic [63:0] ram_data;
  logic        read_clk;

  // Register the pins; nothing is accepted before the logic leaves reset
  always_ff @(posedge clk) begin
    input_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    input_valid <= rst_n & pin_valid;
  end

  // Decide on the fill at the start of the cycle
  assign full = fill[7];
  assign write = input_valid & ~full;
  // Take a threshold of 0 as 1, and one above 128 as 128 (start when full)
  assign first_threshold = (start_threshold == 8'd0) ? 8'd1 : (start_threshold > 8'd128) ? 8'd128 : start_threshold;
  assign read = started ? (fill != 8'd0) : (fill >= first_threshold);

  // Fill and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 8'd0;
    end else if (write && !read) begin
      fill <= fill + 8'd1;
    end else if (read && !write) begin
      fill <= fill - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
    end else if (read) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // Use the threshold for the first start only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (read) begin
      started <= 1'b1;
    end
  end

  // Sticky overflow on a write into a full buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (flag_clear) begin
      overflow <= 1'b0;
    end else if (input_valid && full) begin
      overflow <= 1'b1;
    end
  end

  // RAM
  sample_buffer_ram u_ram (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer),
    .write_data    ({16'd0, input_data}),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (ram_data)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
    end else begin
      ram_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ram_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_data[47:0];
  end

  // The RAM is wider than a sample
  logic unused_ram_data;

  assign unused_ram_data = ^ram_data[63:48];

endmodule
