# Top settings

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/report.tcl

set design cursa_eq
set macros {fakeregfile_128x64 fakeram7_64x28}
set blocks subcarrier_eq

# Stand-in partition views
# Until the partition has been placed, PARTITION_VIEWS names the folder of a
# port-only abstract of the same outline (make stub-cursa_eq).
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
  proc block_views {kind} {
    global blocks corner
    set folder $::env(PARTITION_VIEWS)
    lmap block $blocks {
      expr {$kind eq "lef" ? "$folder/$block.lef" : "$folder/${block}_$corner.lib"}
    }
  }
}

# Instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Routing layers
# The top routes signals to M7 over the partitions. M8 and M9 carry power
# alone. Clock estimates take M5, where the tree is routed.
set signal_layers M2-M7
set clock_layers M4-M7
set clock_layer M5

# Wire values above M7
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
# These are the values of the extraction rules, with M7's capacitance.
proc set_power_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Scan
# Chains 0 to 7 pass through the partitions, chain 8 holds the top's clk
# registers and chain 9 its ring_clk registers.
set scan_partition_chains 2
set scan_clk_chain 8
set scan_ring_chain 9
set scan_end_avoid {*stage1*}
