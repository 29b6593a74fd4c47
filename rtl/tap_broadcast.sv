// Tap broadcast

module tap_broadcast (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            update_valid,
  input  logic [1:0]      update_subcarrier,
  input  logic [3:0]      update_index,
  input  logic [7:0]      update_real,
  input  logic [7:0]      update_imag,

  output logic [3:0]      tap_valid,
  output logic [3:0][3:0] tap_index,
  output logic [3:0][7:0] tap_real,
  output logic [3:0][7:0] tap_imag,
  output logic [3:0]      tap_commit
);

  logic [3:0] select;
  logic [3:0] last_write;
  logic [3:0] tap_clk;

  for (genvar k = 0; k < 4; k++) begin : g_partition
    assign select[k] = update_valid & (update_subcarrier == 2'(k));

    // Tap word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_valid[k] <= 1'b0;
      end else begin
        tap_valid[k] <= select[k];
      end
    end

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (select[k]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[k])
    );

    logic [3:0] index_register;
    logic [7:0] real_register;
    logic [7:0] imag_register;

    always_ff @(posedge tap_clk[k]) begin
      index_register <= update_index;
      real_register <= update_real;
      imag_register <= update_imag;
    end

    assign tap_index[k] = index_register;
    assign tap_real[k] = real_register;
    assign tap_imag[k] = imag_register;

    // Commit one cycle after the last tap word of the set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_write[k] <= 1'b0;
      end else begin
        last_write[k] <= select[k] & (update_index == 4'd15);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_commit[k] <= 1'b0;
      end else begin
        tap_commit[k] <= last_write[k];
      end
    end
  end

endmodule
