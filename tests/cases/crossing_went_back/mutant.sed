# Load the main-domain copy again with the word of the take before, one clk edge after each take
s/^  logic             main_clk;$/  logic             main_clk;\n  logic             take_seen;\n  logic [WIDTH-1:0] taken_word;\n\n  always_ff @(posedge clk) begin\n    take_seen <= take;\n    if (!control_rst_n) begin\n      taken_word <= RESET_WORD;\n    end else if (take_seen) begin\n      taken_word <= main_word;\n    end\n  end/
s/^    \.enable      (take | ~control_rst_n),$/    .enable      (take | take_seen | ~control_rst_n),/
s/^      main_word <= held_word;$/      main_word <= take_seen ? taken_word : held_word;/
