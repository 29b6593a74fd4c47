# Enable the RAM clock gate one cycle late
s/^  logic ram_clk;$/  logic ram_clk;\n  logic enable_late;\n\n  always_ff @(posedge clk) begin\n    enable_late <= enable;\n  end/
s/^    \.enable      (enable),$/    .enable      (enable_late),/
