// Capture window control

module capture_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       capture_start,
  input  logic       error_valid,
  output logic       window_start,
  output logic       history_load,
  output logic       ram_enable,
  output logic       ram_write,
  output logic [5:0] ram_address,
  output logic       read_valid,
  output logic       busy,
  output logic [7:0] cycle,
  output logic       capture_short
);

  localparam int WINDOW_WORDS = 64;
  localparam int WINDOW_END = 96;
  localparam int READ_FIRST = 97;
  localparam int READ_LAST = READ_FIRST + WINDOW_WORDS - 1;
  localparam int BUSY_LAST = 194;

  logic       start;
  logic       window;
  logic       reading;
  logic       write;
  logic [6:0] written;
  logic [6:0] written_next;
  logic [5:0] read_address;

  // Register the pin
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= capture_start;
    end
  end

  // Count the cycles of a capture, ignoring a start while busy
  assign window_start = start && !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (window_start) begin
      busy <= 1'b1;
      cycle <= 8'd1;
    end else if (busy) begin
      busy <= (cycle != 8'(BUSY_LAST));
      cycle <= cycle + 8'd1;
    end
  end

  // Decode the window and readback cycles one cycle ahead
  // The RAM address then switches on a register, not on the write decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      window <= 1'b0;
      reading <= 1'b0;
    end else begin
      window <= window_start || (window && (cycle != 8'(WINDOW_END)));
      reading <= (window && (cycle == 8'(WINDOW_END))) || (reading && (cycle != 8'(READ_LAST)));
    end
  end

  // Write up to 64 valid symbols in cycles 1 to 96
  assign write = window && error_valid && !written[6];
  assign history_load = write && (written == 7'd0);
  assign written_next = written + 7'(write);

  always_ff @(posedge clk) begin
    if (reset || window_start) begin
      written <= '0;
    end else begin
      written <= written_next;
    end
  end

  // Flag a window that closed short
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_short <= 1'b0;
    end else begin
      capture_short <= window && (cycle == 8'(WINDOW_END)) && !written_next[6];
    end
  end

  // Read back every address in cycles 97 to 160
  always_ff @(posedge clk) begin
    if (reset || window_start) begin
      read_address <= '0;
    end else if (reading) begin
      read_address <= read_address + 6'd1;
    end
  end

  // Mark read data that holds a written word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= reading && (7'(read_address) < written);
    end
  end

  assign ram_enable = write || reading;
  assign ram_write = write;
  assign ram_address = window ? written[5:0] : read_address;

endmodule
