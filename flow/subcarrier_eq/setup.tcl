# Partition settings

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/report.tcl

set design subcarrier_eq
set macros fakeram7_64x28

# Routing layers
# The partition keeps to M6, so that the top can route M7 over it. Clock
# estimates take M5, where the tree is routed.
set signal_layers M2-M6
set clock_layers M4-M6
set clock_layer M5

# Scan
set scan_chain_count 2
set scan_end_avoid {}
