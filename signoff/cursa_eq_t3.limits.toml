# CURSA-EQ top, three-tap derivative: buffers, tap store, gather, broadcast, ring and four partitions
kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic: twice the estimate of 9,000 cells
cells = 18000

[limits]
# static drop: 2.5% of the 3% per rail at the top, 0.5% inside each partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x28 = 0.8

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# west edge: sample streams
[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 0.400]

# east edge: carrier recovery keeps 65% of the period on both sides
[[timing.port]]
name = "symbol*"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "phase*"
modes = ["func"]
input_ns = [0.0, 0.580]

# south edge: register ring
[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# throughput from the sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "bench_tap_refresh_cycles"
max = 512

# the benches print this only when built for three taps a filter
[[goal]]
figure = "bench_taps_per_filter"
min = 3
max = 3

# outline: the derivative's die, 226.644 by 117.420 um (two partitions of 95.472 um
# and three channels of 11.9 um across; two rows of 50.76 um, the row channel
# and two edge margins of 2.0 um down), sized from its partitions at 54%
[[goal]]
figure = "die_area_um2"
max = 26613
