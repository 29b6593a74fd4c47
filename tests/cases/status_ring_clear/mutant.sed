# Clear the ring copy under the ring reset alone, so that a read right after a ring reset returns 0
s/^  assign clear = ~ring_rst_n & ~ring_main_rst_n;$/  assign clear = ~ring_rst_n;/
