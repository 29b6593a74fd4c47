# Top placement

source [file dirname [info script]]/setup.tcl
load_stage floorplan
load_constraints
set_power_layer_rc

set block [ord::get_db_block]

# Fence new cells
# Buffers that repair and the tree add join no group, so each joins the
# region that holds its place, or the nearest one.
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach region $regions {
      foreach box [$region getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx + $dy < $best_distance} {
          set best_distance [expr {$dx + $dy}]
          set best $region
        }
      }
    }
    [lindex [$best getGroups] 0] addInst $inst
    incr added
  }
  puts "place: $added new cells fenced"
}

# Check the partition chains
# Chain j of subcarrier k runs from scan_in[2k+j] to scan_out[2k+j] through
# the partition's own scan ports, as the RTL connects them. The check
# comes ahead of placement, which may buffer the ports.
foreach inst [instances_of subcarrier_eq] {
  regexp {([0-9]+)$} [$inst getName] -> index
  for {set chain 0} {$chain < $scan_partition_chains} {incr chain} {
    set port [expr {$scan_partition_chains * $index + $chain}]
    foreach {pin top} [list scan_in scan_in scan_out scan_out] {
      set net [[$inst findITerm "$pin\[$chain\]"] getNet]
      set port_net [[$block findBTerm "$top\[$port\]"] getNet]
      if {$net eq "NULL" || $net ne $port_net} {
        error "place: [$inst getName]/$pin\[$chain\] is not on $top\[$port\]"
      }
    }
  }
}
puts "place: [expr {4 * $scan_partition_chains}] partition chains pass through their scan ports"

# Place globally
global_placement -timing_driven -density 0.6
source $flow_dir/common/scan_stitch.tcl

# Stitch the top's chains by location
# Chain 8 holds the clk registers and chain 9 the ring_clk registers, so no
# chain mixes clocks. The timer names cells without the database's escapes.
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [get_full_name $cell] 1
}
set clk_members {}
set ring_members {}
foreach inst [scan_flops] {
  if {[dict exists $ring_flops [string map {\\ {}} [$inst getName]]]} {
    lappend ring_members $inst
  } else {
    lappend clk_members $inst
  }
}
scan_stitch_chain "scan_in\[$scan_clk_chain\]" "scan_out\[$scan_clk_chain\]" \
  [scan_avoid_end [scan_order $clk_members] $scan_end_avoid]
scan_stitch_chain "scan_in\[$scan_ring_chain\]" "scan_out\[$scan_ring_chain\]" \
  [scan_avoid_end [scan_order $ring_members] $scan_end_avoid]

# Buffer scan_en
# The function mode holds scan_en at 0, which leaves its net untimed and
# unbuffered. The case is lifted for repair_design alone, so the net gets a
# tree that meets the slew limit in shift mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair against the slow corner
repair_design
repair_timing -setup
fence_new_cells
detailed_placement
check_placement

# Check the fences
set outside 0
set counts [dict create]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL"} continue
  set box [$inst getBBox]
  set inside 0
  foreach region_box [[$group getRegion] getBoundaries] {
    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
        && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    incr outside
  }
  dict incr counts [$group getName]
}
dict for {name count} $counts {
  puts "place: $count cells in $name"
}
if {$outside} {
  error "place: $outside cells lie outside their regions"
}

# Report the timing at SS
estimate_parasitics -placement
report_stage place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build_dir/place.worst.rpt
report_checks -path_delay max -group_path_count 5 -format end
save_stage place
