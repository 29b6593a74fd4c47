# CURSA-EQ partition, three-tap derivative: one subcarrier's equalizer with three taps a filter, placed four times in the top
kind = "block"
kit = "asap7"

# planned size ceiling: twice an estimate of 22,000 cells at three taps a filter
cells = 44000

[limits]
# static drop: 0.5% of the 3% per rail inside the partition, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# the benches print this only when built for three taps a filter
[[goal]]
figure = "bench_taps_per_filter"
min = 3
max = 3
