# Top placement

source [file dirname [info script]]/setup.tcl
load_stage floorplan
load_constraints
set_power_layer_rc

set block [ord::get_db_block]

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
# The cells of the row channel get two sites of room on each side. The channel
# carries most of the wires between the halves of the die and the pins of all
# four partitions, so a dense clump of cells there leaves the router too few
# ways into their pins.
set row_channel_cells [lmap inst [[[$block findRegion row_channel] getGroups] getInsts] {$inst getName}]
set_placement_padding -instances $row_channel_cells -left 2 -right 2

# Thin out the channel crossing
# The wires between the halves of the die, the vertical channel's and the
# clock's all meet where the channels cross, so the row channel there and
# crossing_reach either side are held to 25% while the cells spread. The
# blockage is removed again, because a DEF can't carry a partial one.
set boxes [lmap inst [instances_of subcarrier_eq] {$inst getBBox}]
set vertical_left [lindex [lsort -integer [lmap box $boxes {$box xMax}]] 0]
set vertical_right [lindex [lsort -integer [lmap box $boxes {$box xMin}]] end]
set row_bottom [lindex [lsort -integer [lmap box $boxes {$box yMax}]] 0]
set row_top [lindex [lsort -integer [lmap box $boxes {$box yMin}]] end]
set crossing [odb::dbBlockage_create $block \
  [expr {$vertical_left - [ord::microns_to_dbu $crossing_reach]}] $row_bottom \
  [expr {$vertical_right + [ord::microns_to_dbu $crossing_reach]}] $row_top]
$crossing setSoft
$crossing setMaxDensity 25

global_placement -timing_driven -density 0.6
odb::dbBlockage_destroy $crossing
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

# Lay down the spare cells
# They come after the stitch, so that no spare flop joins a chain, and each
# cluster joins the fence of the register that it stands on.
source $flow_dir/common/spares.tcl
place_spares $spare_clusters $spare_reach

# Buffer the inputs that reach logic
# An input that meets a gate directly gets a buffer of its own, so that the
# pin drives one known load. Inputs that end on register pins alone keep
# them, and dont_touch keeps repair from taking the new buffers out again.
set skipped [list scan_en test_mode {*}[lmap clock [all_clocks] {
  get_full_name [get_property $clock sources]
}]]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  set net [[$block findBTerm $name] getNet]
  set gates 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(SDFH|DFF)} [$master getName]]} {
      incr gates
    }
  }
  if {$gates == 0} continue
  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $kit_hold_buffer \
    -buffer_name ${stem}_input -net_name ${stem}_input]
  set_dont_touch $buffer
  puts "place: buffer [get_full_name $buffer] behind input $name"
}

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
