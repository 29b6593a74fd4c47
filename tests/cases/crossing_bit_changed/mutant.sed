# Invert bit 10 of the held word (acquisition shift bit 0) on its way
s/^      held_word <= ring_word;$/      held_word <= ring_word ^ (WIDTH'(1) << 10);/
