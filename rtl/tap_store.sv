// Tap store

module tap_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_real,
  input  logic [27:0] write_imag,
  output logic [27:0] read_real,
  output logic [27:0] read_imag
);

  tap_store_ram u_ram_real (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_real),
    .read_data  (read_real)
  );

  tap_store_ram u_ram_imag (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_imag),
    .read_data  (read_imag)
  );

endmodule
