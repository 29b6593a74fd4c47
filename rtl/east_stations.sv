// East registers and stations

module east_stations (
  input  logic             clk,
  input  logic             rst_n,

  // Symbols from the partitions, to the pins
  input  logic [3:0][31:0] partition_symbol_data,
  input  logic [3:0]       partition_symbol_valid,
  output logic [3:0][31:0] symbol_data,
  output logic [3:0]       symbol_valid,

  // Phases from the pins, to the partitions
  input  logic [3:0][9:0]  phase_data,
  input  logic [3:0]       phase_valid,
  output logic [3:0][9:0]  partition_phase_data,
  output logic [3:0]       partition_phase_valid
);

  logic [1:0][31:0] station_symbol_data;
  logic [1:0]       station_symbol_valid;
  logic [3:0][31:0] east_symbol_data;
  logic [3:0]       east_symbol_valid;
  logic [3:0][9:0]  east_phase_data;
  logic [3:0]       east_phase_valid;

  // Symbol stations for the west column
  always_ff @(posedge clk) begin
    station_symbol_valid <= partition_symbol_valid[1:0];
  end

  for (genvar k = 0; k < 2; k++) begin : g_symbol_station
    always_ff @(posedge clk) begin
      if (partition_symbol_valid[k]) begin
        station_symbol_data[k] <= partition_symbol_data[k];
      end
    end
  end

  // East symbol registers
  for (genvar k = 0; k < 4; k++) begin : g_symbol_east
    logic        source_valid;
    logic [31:0] source_data;

    if (k < 2) begin : g_west
      assign source_valid = station_symbol_valid[k];
      assign source_data = station_symbol_data[k];
    end else begin : g_east
      assign source_valid = partition_symbol_valid[k];
      assign source_data = partition_symbol_data[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_symbol_valid[k] <= 1'b0;
      end else begin
        east_symbol_valid[k] <= source_valid;
      end
    end

    // Clear the data in reset, so the pins read 0 until the first symbol
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_symbol_data[k] <= 32'd0;
      end else if (source_valid) begin
        east_symbol_data[k] <= source_data;
      end
    end
  end

  assign symbol_data = east_symbol_data;
  assign symbol_valid = east_symbol_valid;

  // East phase registers; nothing is accepted before the logic leaves reset
  always_ff @(posedge clk) begin
    east_phase_valid <= {4{rst_n}} & phase_valid;
  end

  always_ff @(posedge clk) begin
    east_phase_data <= phase_data;
  end

  // Phase stations beside the east registers
  always_ff @(posedge clk) begin
    partition_phase_valid <= east_phase_valid;
  end

  for (genvar k = 0; k < 4; k++) begin : g_phase_station
    always_ff @(posedge clk) begin
      if (east_phase_valid[k]) begin
        partition_phase_data[k] <= east_phase_data[k];
      end
    end
  end

endmodule
