# CURSA-EQ partition, 1.2 GHz speed grade: one subcarrier's equalizer, placed four times in the top
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 27,000 cells
cells = 54000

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
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]
