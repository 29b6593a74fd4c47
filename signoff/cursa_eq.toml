include = ["signoff/cursa_eq.limits.toml", "signoff/cursa_eq.bumps.toml"]
design = "designs/cursa_eq.json"

[files]
synth = "build/cursa_eq/synth.v"
def = "build/cursa_eq/final.def"
gds = "build/cursa_eq/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cursa_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cursa_eq.shift.sdc"]

# Ports the specification leaves to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Macros
[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "subcarrier_eq"
lef = "build/subcarrier_eq/subcarrier_eq.lef"
gds = "build/subcarrier_eq/final.gds"
lib = { SS = "build/subcarrier_eq/subcarrier_eq_SS.lib", TT = "build/subcarrier_eq/subcarrier_eq_TT.lib", FF = "build/subcarrier_eq/subcarrier_eq_FF.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_tree.u_ring_sync.u_sync.stage2*"]
reason = "the synchronized ring reset enters clk through its own reset synchronizer to reset the main-domain control copies"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.request*", "u_control_crossing.acknowledge*", "u_status_crossing.request*", "u_status_crossing.u_request_sync.stage2*"]
reason = "request and acknowledge of the four-phase control and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.held_word*", "u_status_crossing.held_word*"]
reason = "held control and status words, stable from before each request until its acknowledge, loaded only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_tree.main_rst_n*"]
reason = "the main reset's root register enters ring_clk through a two-flop synchronizer, which lets the ring copy of the status word clear only while both domains are in reset"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power
# The bump map, the sources of the ir check, is in signoff/cursa_eq.bumps.toml,
# which scripts/bump_map.py writes from the die size.

# Power recovery of release 1.3: at least 10% below release 1.2's 114.16 mW
# (run 22), on the same workload, corner and macro power
[[goal]]
figure = "power_mw"
max = 102.74

# Drop-in layout
# The top is laid out afresh on every layer, and keeps release 1.2's die,
# rows, pin shapes and order, the four partition places and the RAM places.
# signoff/cursa_eq.frozen.def holds them, written by
# scripts/frozen_reference.py from release 1.2's final.def.
[frozen]
start = "signoff/cursa_eq.frozen.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "full-layer respin of release 1.2 (commit ca0b555): the die (246.9 x 123.9 um), rows, pin shapes and order, the four partition places and the RAM places stay as handed off"
