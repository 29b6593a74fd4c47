include = "signoff/subcarrier_eq_t3.limits.toml"
design = "designs/subcarrier_eq_t3.json"

# The three-tap derivative: its own netlist, synthesized with CURSA_NUM_TAPS at 3,
# laid out afresh on an outline of its own

[files]
synth = "build/subcarrier_eq_t3/synth.v"
def = "build/subcarrier_eq_t3/final.def"
gds = "build/subcarrier_eq_t3/final.gds"

# Modes
# The drivers come first and stand apart, because the timing views are written without them.
[[mode]]
name = "func"
sdc = ["constraints/subcarrier_eq.drivers.sdc", "constraints/subcarrier_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subcarrier_eq.drivers.sdc", "constraints/subcarrier_eq.shift.sdc"]

# Port budgets: the top keeps 60% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Macros
[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

# Registers that the RTL check cannot pair
# Its RTL reader flattens these two-dimensional arrays (partial_imag[66] for
# partial_imag[3][14]), and the layout's timing repair rebuilds the adder
# cones behind them, so neither names nor random signatures pair them with
# the netlist. The equivalence check proves every one of them.
[[retimed]]
registers = ["u_butterfly_fir.partial_real", "u_butterfly_fir.partial_imag",
             "u_butterfly_fir.product_real", "u_butterfly_fir.product_imag", "u_slicer.reliability"]
reason = "the RTL reader flattens two-dimensional arrays, and timing repair rebuilds the adders behind them; the equivalence check proves them equal"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The partition alone against its model: starts while a window is busy, tap writes and commits
# in any order, and resets in mid-traffic, which the top never sends
[[extra_bench]]
top = "subcarrier_eq_tb"
files = ["model/subcarrier_eq_model.sv", "tb/subcarrier_eq_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4 +test_mode"]

# Power of the derivative: no more than the four-tap partition's 14.252 mW
# (release 1.5's sign-off), on the same workload, corner and macro power
[[goal]]
figure = "power_mw"
max = 14.252
