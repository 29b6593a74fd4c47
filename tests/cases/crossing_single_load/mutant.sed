# Load the held word only at the first request after a ring reset
s/^  \/\/ Held word changes only when a request starts, so it has no reset$/  logic loaded;\n\n  always_ff @(posedge ring_clk) begin\n    if (!ring_rst_n) begin\n      loaded <= 1'b0;\n    end else if (start) begin\n      loaded <= 1'b1;\n    end\n  end\n\n&/
/^  always_ff @(posedge ring_clk) begin$/{
N
s/^  always_ff @(posedge ring_clk) begin\n    if (start) begin$/  always_ff @(posedge ring_clk) begin\n    if (start \&\& !loaded) begin/
}
