include = "signoff/cursa_eq.limits.toml"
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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the tester controls the resets during scan"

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

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power
# Bumps from the specification's map on the 299.7 x 153.9 um floorplan, five
# points on each 16 um pad, until the layout writes the points on its straps.
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 19.0, 19.0], ["M9", 31.0, 19.0], ["M9", 19.0, 31.0], ["M9", 31.0, 31.0],
  ["M9", 25.0, 75.0], ["M9", 19.0, 69.0], ["M9", 31.0, 69.0], ["M9", 19.0, 81.0], ["M9", 31.0, 81.0],
  ["M9", 25.0, 125.0], ["M9", 19.0, 119.0], ["M9", 31.0, 119.0], ["M9", 19.0, 131.0], ["M9", 31.0, 131.0],
  ["M9", 75.0, 25.0], ["M9", 69.0, 19.0], ["M9", 81.0, 19.0], ["M9", 69.0, 31.0], ["M9", 81.0, 31.0],
  ["M9", 75.0, 75.0], ["M9", 69.0, 69.0], ["M9", 81.0, 69.0], ["M9", 69.0, 81.0], ["M9", 81.0, 81.0],
  ["M9", 75.0, 125.0], ["M9", 69.0, 119.0], ["M9", 81.0, 119.0], ["M9", 69.0, 131.0], ["M9", 81.0, 131.0],
  ["M9", 125.0, 25.0], ["M9", 119.0, 19.0], ["M9", 131.0, 19.0], ["M9", 119.0, 31.0], ["M9", 131.0, 31.0],
  ["M9", 125.0, 75.0], ["M9", 119.0, 69.0], ["M9", 131.0, 69.0], ["M9", 119.0, 81.0], ["M9", 131.0, 81.0],
  ["M9", 125.0, 125.0], ["M9", 119.0, 119.0], ["M9", 131.0, 119.0], ["M9", 119.0, 131.0], ["M9", 131.0, 131.0],
  ["M9", 175.0, 25.0], ["M9", 169.0, 19.0], ["M9", 181.0, 19.0], ["M9", 169.0, 31.0], ["M9", 181.0, 31.0],
  ["M9", 175.0, 75.0], ["M9", 169.0, 69.0], ["M9", 181.0, 69.0], ["M9", 169.0, 81.0], ["M9", 181.0, 81.0],
  ["M9", 175.0, 125.0], ["M9", 169.0, 119.0], ["M9", 181.0, 119.0], ["M9", 169.0, 131.0], ["M9", 181.0, 131.0],
  ["M9", 225.0, 25.0], ["M9", 219.0, 19.0], ["M9", 231.0, 19.0], ["M9", 219.0, 31.0], ["M9", 231.0, 31.0],
  ["M9", 225.0, 75.0], ["M9", 219.0, 69.0], ["M9", 231.0, 69.0], ["M9", 219.0, 81.0], ["M9", 231.0, 81.0],
  ["M9", 225.0, 125.0], ["M9", 219.0, 119.0], ["M9", 231.0, 119.0], ["M9", 219.0, 131.0], ["M9", 231.0, 131.0],
  ["M9", 275.0, 25.0], ["M9", 269.0, 19.0], ["M9", 281.0, 19.0], ["M9", 269.0, 31.0], ["M9", 281.0, 31.0],
  ["M9", 275.0, 75.0], ["M9", 269.0, 69.0], ["M9", 281.0, 69.0], ["M9", 269.0, 81.0], ["M9", 281.0, 81.0],
  ["M9", 275.0, 125.0], ["M9", 269.0, 119.0], ["M9", 281.0, 119.0], ["M9", 269.0, 131.0], ["M9", 281.0, 131.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 44.0, 44.0], ["M9", 56.0, 44.0], ["M9", 44.0, 56.0], ["M9", 56.0, 56.0],
  ["M9", 50.0, 100.0], ["M9", 44.0, 94.0], ["M9", 56.0, 94.0], ["M9", 44.0, 106.0], ["M9", 56.0, 106.0],
  ["M9", 100.0, 50.0], ["M9", 94.0, 44.0], ["M9", 106.0, 44.0], ["M9", 94.0, 56.0], ["M9", 106.0, 56.0],
  ["M9", 100.0, 100.0], ["M9", 94.0, 94.0], ["M9", 106.0, 94.0], ["M9", 94.0, 106.0], ["M9", 106.0, 106.0],
  ["M9", 150.0, 50.0], ["M9", 144.0, 44.0], ["M9", 156.0, 44.0], ["M9", 144.0, 56.0], ["M9", 156.0, 56.0],
  ["M9", 150.0, 100.0], ["M9", 144.0, 94.0], ["M9", 156.0, 94.0], ["M9", 144.0, 106.0], ["M9", 156.0, 106.0],
  ["M9", 200.0, 50.0], ["M9", 194.0, 44.0], ["M9", 206.0, 44.0], ["M9", 194.0, 56.0], ["M9", 206.0, 56.0],
  ["M9", 200.0, 100.0], ["M9", 194.0, 94.0], ["M9", 206.0, 94.0], ["M9", 194.0, 106.0], ["M9", 206.0, 106.0],
  ["M9", 250.0, 50.0], ["M9", 244.0, 44.0], ["M9", 256.0, 44.0], ["M9", 244.0, 56.0], ["M9", 256.0, 56.0],
  ["M9", 250.0, 100.0], ["M9", 244.0, 94.0], ["M9", 256.0, 94.0], ["M9", 244.0, 106.0], ["M9", 256.0, 106.0],
]
