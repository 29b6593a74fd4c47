# 1.2 GHz speed grade

# Set the grade's clk period and carrier-recovery budget. Read this file
# ahead of a level's function constraints, which fall back to the 1.125 GHz
# grade's values without it.
set grade_clk_period 833
set grade_carrier_budget 542
