# Partition settings

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/report.tcl

set design subcarrier_eq
set macros fakeram7_64x28

# Outline
# Clock tree, repair and hold buffers added 8.3% to the scan netlist of the
# first routed partition (2,579 um2 to 2,793 um2), so its core was sized for
# 9% growth, at 200 rows (54 um). The released outline is kept since.
set outline_growth 1.09
set outline_rows 200

# Pin order
# A level without a frozen reference may take its pin order from another
# level's reference (from the project's root).
set pin_order_reference ""

# East pins
# The west partitions' symbol and phase pins stay within this distance of
# the row channel, beside the register file in the vertical channel.
set facing_edge 20.5

# Routing layers
# The partition keeps to M6, so that the top can route M7 over it. Clock
# estimates take M5, where the tree is routed.
set signal_layers M2-M6
set clock_layers M4-M6
set clock_layer M5

# Scan
set scan_chain_count 2
set scan_end_avoid {}

# Spare cells
# About 2% of the level's cells in clusters of 16, and no register farther
# than 18 um from a cluster, which leaves 2 um for later moves.
set spare_clusters 24
set spare_reach 18.0

# Repair
# Sessions that repair timing load both corners: setup binds at SS and hold
# at FF.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 6

# Clock tree
# A grade may add options of the tree builder in clock_tree_options.
set clock_skew_limit 30
set clock_tree_options {}

# Routing
set routing_adjustment 0.25
set route_slack_limit 20

# Timing ECO
set eco_rounds 2
set eco_setup_margin 5
set eco_hold_margin 3

# Repair hold in both modes
# Function mode holds scan_en at 0, which leaves the scan links of shift mode
# untimed. Hold is repaired and judged with scan_en free, so that those links
# get their delay cells too. test_mode stays at 0, because freeing it times
# the reset bypass from rst_n to every register against the function period,
# and setup repair then spends itself on paths that only shift mode has.
set test_ports {scan_en}
proc repair_hold {margin} {
    global test_ports
    unset_case_analysis [get_ports $test_ports]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports $test_ports]
}
proc worst_hold_slack {} {
    global test_ports
    unset_case_analysis [get_ports $test_ports]
    set slack [sta::worst_slack -min]
    set_case_analysis 0 [get_ports $test_ports]
    return $slack
}

# Speed grade
if {$grade ne ""} {
    source [file dirname [info script]]/setup_$grade.tcl
}
