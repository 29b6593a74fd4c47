# Add a third flop to the ring side's synchronizer of the request, so every status transfer takes two ring_clk periods more
s/^    \.sync_out (acknowledge)$/    .sync_out (acknowledge_early)/
s/^  logic             take;$/  logic             take;\n  logic             acknowledge_early;\n\n  always_ff @(posedge ring_clk) begin\n    acknowledge <= acknowledge_early;\n  end/
