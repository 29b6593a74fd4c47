# Load the ring copy again with the word of the take before, one ring_clk edge after each take
s/^  logic             take;$/  logic             take;\n  logic             take_seen;\n  logic [WIDTH-1:0] taken_word;\n\n  always_ff @(posedge ring_clk) begin\n    take_seen <= take;\n    if (!ring_rst_n) begin\n      taken_word <= '0;\n    end else if (take_seen) begin\n      taken_word <= ring_word;\n    end\n  end/
s/^    end else if (take) begin$/    end else if (take_seen) begin\n      ring_word <= taken_word;\n    end else if (take) begin/
