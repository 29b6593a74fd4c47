include = ["signoff/cursa_eq_1g2.limits.toml", "signoff/cursa_eq.bumps.toml"]
design = "designs/cursa_eq_1g2.json"

# The 1.2 GHz grade lays out the 1.125 GHz grade's netlist.
[files]
synth = "build/cursa_eq/synth.v"
def = "build/cursa_eq_1g2/final.def"
gds = "build/cursa_eq_1g2/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1g2.sdc", "constraints/cursa_eq.func.sdc"]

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

# The partition of the same grade, with its own sign-off run
[[macro]]
name = "subcarrier_eq"
lef = "build/subcarrier_eq_1g2/subcarrier_eq.lef"
gds = "build/subcarrier_eq_1g2/final.gds"
lib = { SS = "build/subcarrier_eq_1g2/subcarrier_eq_SS.lib", TT = "build/subcarrier_eq_1g2/subcarrier_eq_TT.lib", FF = "build/subcarrier_eq_1g2/subcarrier_eq_FF.lib" }
report = "build/signoff/subcarrier_eq_1g2/report.json"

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
scheme = "qualified"
from = ["spare_c09_flop1", "spare_c24_flop1", "spare_c24_flop0", "spare_c11_flop0", "spare_c11_flop1"]
reason = "bit 30 of the held control word (phase hold) and bits 137 to 140 of the held status word (phase missing), spare flops of the change in metal only, in that order, loaded and sampled by the same handshakes as the rest of their words"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power
# The bump map, the sources of the ir check, is in signoff/cursa_eq.bumps.toml,
# which scripts/bump_map.py writes from the die size.

# Power of the 1.2 GHz grade: at most 5% above release 1.3's 98.456 mW (run 27)
# with all but the 14.0 mW of macro power scaled by 889/833, on the same
# workload, corner and macro power
[[goal]]
figure = "power_mw"
max = 109.34

# Change in metal only of release 1.5
# The top is release 1.4.1's layout (commit ccb96b9, run 34) with the spares
# of the patch connected. Every cell of the base, fill included, keeps its
# place and master, and the change may use M1 to M7 with V1 to V6 alone: the
# layers that reach the spares and those of the touched nets' own wiring.
# Each spare flop listed under except is clocked now, so it is a new sink of
# the clock tree, on the leaf net of its neighbour in the scan chain.
[frozen]
start = "build/base/src/build/cursa_eq_1g2/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # u_register_ring.control[6], a new register, clocked from clknet_leaf_5_ring_clk beside its scan neighbour
  "spare_c04_flop0",
  # u_status_crossing.ring_word[137], a new register, clocked from clknet_leaf_5_ring_clk beside its scan neighbour
  "spare_c04_flop1",
  # u_status_crossing.ring_word[140], a new register, clocked from clknet_leaf_2_ring_clk beside its scan neighbour
  "spare_c09_flop0",
  # u_control_crossing.held_word[30], a new register, clocked from clknet_leaf_2_ring_clk beside its scan neighbour
  "spare_c09_flop1",
  # u_adapt_sequencer.slot, a new register, clocked from clknet_leaf_24_clk beside its scan neighbour
  "spare_c10_flop0",
  # u_control_crossing.main_word[30], a new register, clocked from clknet_leaf_3__02311_ beside its scan neighbour
  "spare_c10_flop1",
  # u_status_crossing.held_word[139], a new register, clocked from clknet_leaf_5__02306_ beside its scan neighbour
  "spare_c11_flop0",
  # u_status_crossing.held_word[140], a new register, clocked from clknet_leaf_5__02306_ beside its scan neighbour
  "spare_c11_flop1",
  # u_status_crossing.ring_word[138], a new register, clocked from clknet_leaf_10_ring_clk beside its scan neighbour
  "spare_c16_flop0",
  # u_status_crossing.ring_word[139], a new register, clocked from clknet_leaf_10_ring_clk beside its scan neighbour
  "spare_c16_flop1",
  # u_adapt_sequencer.phase_seen[1], a new register, clocked from clknet_leaf_20_clk beside its scan neighbour
  "spare_c17_flop0",
  # u_adapt_sequencer.phase_seen[0], a new register, clocked from clknet_leaf_20_clk beside its scan neighbour
  "spare_c17_flop1",
  # u_adapt_monitor.phase_flags[1], a new register, clocked from clknet_leaf_36_clk beside its scan neighbour
  "spare_c18_flop0",
  # u_adapt_monitor.phase_flags[2], a new register, clocked from clknet_leaf_36_clk beside its scan neighbour
  "spare_c18_flop1",
  # u_adapt_sequencer.phase_seen[2], a new register, clocked from clknet_leaf_24_clk beside its scan neighbour
  "spare_c22_flop0",
  # u_adapt_sequencer.phase_seen[3], a new register, clocked from clknet_leaf_24_clk beside its scan neighbour
  "spare_c22_flop1",
  # u_status_crossing.held_word[138], a new register, clocked from clknet_leaf_0__02306_ beside its scan neighbour
  "spare_c24_flop0",
  # u_status_crossing.held_word[137], a new register, clocked from clknet_leaf_0__02306_ beside its scan neighbour
  "spare_c24_flop1",
  # u_adapt_monitor.phase_flags[3], a new register, clocked from clknet_leaf_28_clk beside its scan neighbour
  "spare_c26_flop0",
  # u_adapt_monitor.phase_flags[0], a new register, clocked from clknet_leaf_28_clk beside its scan neighbour
  "spare_c26_flop1",
]
reason = "change in metal only on release 1.4.1 (commit ccb96b9): the base's cells, pins, outline and clock tree stay, and V7 to M9 are the base's"
