include = "signoff/subcarrier_eq.limits.toml"
design = "designs/subcarrier_eq.json"

[files]
synth = "build/subcarrier_eq/synth.v"
def = "build/subcarrier_eq/final.def"
gds = "build/subcarrier_eq/final.gds"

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

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
