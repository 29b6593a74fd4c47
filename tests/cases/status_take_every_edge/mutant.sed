# Take the status word at every ring_clk edge while the acknowledge is high
s/^  assign take = acknowledge & ~acknowledge_seen;$/  assign take = acknowledge \& 1'b1;/
