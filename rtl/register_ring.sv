// Register ring node

module register_ring (
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  input  logic [7:0]       rx_data,
  input  logic             rx_frame,
  output logic [7:0]       tx_data,
  output logic             tx_frame,

  // Ring copies of the control registers
  output logic [6:0]       control,
  output logic [7:0]       threshold,
  output logic [15:0]      step,
  output logic             control_load,

  // Status from the main domain
  input  logic [15:0]      status,
  input  logic [3:0][15:0] refresh_count,
  input  logic [3:0][15:0] refresh_max
);

  localparam logic [6:0] CONTROL_RESET = 7'b0000001;
  localparam logic [7:0] THRESHOLD_RESET = 8'd8;
  localparam logic [15:0] STEP_RESET = 16'h107b;

  localparam logic [1:0] BYTE_HEADER = 2'd0;
  localparam logic [1:0] BYTE_ADDRESS = 2'd1;
  localparam logic [1:0] BYTE_HIGH = 2'd2;
  localparam logic [1:0] BYTE_LOW = 2'd3;

  logic [7:0]  input_data;
  logic        input_frame;
  logic        in_frame;
  logic [1:0]  position;
  logic [1:0]  current;
  logic        active;
  logic        serve;
  logic        write;
  logic [7:0]  address;
  logic [7:0]  data_high;
  logic [7:0]  read_low;
  logic [15:0] read_value;
  logic [7:0]  output_data;
  logic        write_strobe;

  // Input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_data <= 8'd0;
      input_frame <= 1'b0;
    end else begin
      input_data <= rx_data;
      input_frame <= rx_frame;
    end
  end

  // Byte position; a frame strobe always starts a new frame
  assign active = input_frame | in_frame;
  assign current = input_frame ? BYTE_HEADER : position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
    end else if (input_frame) begin
      in_frame <= 1'b1;
    end else if (position == BYTE_LOW) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= BYTE_HEADER;
    end else if (active) begin
      position <= current + 2'd1;
    end
  end

  // Header: count down, or serve and mark done
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      serve <= 1'b0;
      write <= 1'b0;
    end else if (input_frame) begin
      serve <= ~input_data[6] & (input_data[5:0] == 6'd0);
      write <= input_data[7];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (active && current == BYTE_ADDRESS) begin
      address <= input_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (active && current == BYTE_HIGH) begin
      data_high <= input_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (active && current == BYTE_HIGH) begin
      read_low <= read_value[7:0];
    end
  end

  // Register map
  always_comb begin
    case (address)
      8'h00: read_value = {9'd0, control};
      8'h01: read_value = {8'd0, threshold};
      8'h02: read_value = step;
      8'h03: read_value = status;
      8'h04: read_value = refresh_count[0];
      8'h05: read_value = refresh_count[1];
      8'h06: read_value = refresh_count[2];
      8'h07: read_value = refresh_count[3];
      8'h08: read_value = refresh_max[0];
      8'h09: read_value = refresh_max[1];
      8'h0a: read_value = refresh_max[2];
      8'h0b: read_value = refresh_max[3];
      default: read_value = 16'd0;
    endcase
  end

  // Write when the low data byte arrives
  assign write_strobe = active & (current == BYTE_LOW) & serve & write;
  assign control_load = write_strobe & (address <= 8'h02);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= CONTROL_RESET;
    end else if (write_strobe && address == 8'h00) begin
      control <= input_data[6:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (write_strobe && address == 8'h01) begin
      threshold <= input_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      step <= STEP_RESET;
    end else if (write_strobe && address == 8'h02) begin
      step <= {data_high, input_data};
    end
  end

  // Forwarded byte
  always_comb begin
    output_data = input_data;
    if (input_frame && !input_data[6]) begin
      if (input_data[5:0] == 6'd0) begin
        output_data = {input_data[7], 1'b1, 6'd0};
      end else begin
        output_data = {input_data[7], 1'b0, input_data[5:0] - 6'd1};
      end
    end else if (active && serve && !write && current == BYTE_HIGH) begin
      output_data = read_value[15:8];
    end else if (active && serve && !write && current == BYTE_LOW) begin
      output_data = read_low;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tx_data <= 8'd0;
      tx_frame <= 1'b0;
    end else begin
      tx_data <= output_data;
      tx_frame <= input_frame;
    end
  end

endmodule
