# Delay the main side's request by 9 clk cycles, the smallest delay that breaks 8 ring_clk periods at 0.889 ns
s/^    \.sync_out (main_request)$/    .sync_out (request_early)/
s/^  logic             main_clk;$/  logic             main_clk;\n  logic             request_early;\n  logic [8:0]       request_delay;\n\n  always_ff @(posedge clk) begin\n    if (!control_rst_n) begin\n      request_delay <= '0;\n    end else begin\n      request_delay <= {request_delay[7:0], request_early};\n    end\n  end\n\n  assign main_request = request_delay[8];/
