# Top settings

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/report.tcl

set design cursa_eq
set macros {fakeregfile_128x64 fakeram7_64x28}
set blocks subcarrier_eq

# Partition views from elsewhere
# PARTITION_VIEWS may name another folder of the partition's views.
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

# Pin order
# A level without a frozen reference may take its pin order from another
# level's reference (from the project's root).
set pin_order_reference ""

# Bump map
# The sign-off command's power sources, from the project's root.
set bump_map signoff/cursa_eq.bumps.toml

# Fences
# A sample buffer's logic reaches buffer_reach past its register file in
# the vertical channel. Placement keeps the row channel sparse within
# crossing_reach of the vertical channel, and the ring's fence starts
# ring_offset east of it.
set buffer_reach 8.0
set crossing_reach 40.0
set ring_offset 42.0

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

# Spare cells
# The reach sets the count here. The top's registers lie along about 600 um
# of channels 12 um wide, and at least 28 clusters of 16 keep every one of
# them within 18 um of a cluster, which leaves 2 um for later moves. Clusters
# are added beyond the count until the reach holds (29 in release 1.3). That
# is about 4% of the top's own cells and 2.3% of all cells with the
# partitions.
set spare_clusters 28
set spare_reach 18.0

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
  puts "fence: $added new cells fenced"
}

# Repair
# Sessions that repair timing load both corners: setup binds at SS and hold
# at FF.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 6
set hold_delay_cells {HB*xp67_ASAP7_75t_L}

# Clock tree
# The sample buffers are clocked one tree level ahead of their registers,
# because every one of their inputs asks for 50 ps of hold. A skew limit
# under what the tree builder keeps back for routing (about 45 ps) gave the
# evener tree on this die.
set clock_skew_limit 20
set gate_balance_limit 15
set gate_balance_steps 3
set partition_shift_step 12
set ram_clock_lead {fakeregfile_128x64 1 fakeram7_64x28 0}
# A RAM's own clock gate is about 45 ps slower than the buffer that it
# replaces (RAM clocks 350 to 417 ps against registers up to 352 ps at SS in
# the first layout of release 1.3), so it joins the tree one level further up.
set ram_gate_lead 1

# Routing
# Global routing keeps no capacity back. The row channel and the edge rows
# are the only ways across the partitions on M2 to M6, and their wires need
# every track there.
set routing_adjustment {M2-M7 0.0}

# Timing ECO
# Input ports keep 20 ps of hold at the top, which covers what flat timing
# loses against the top's own (about 10 ps).
set eco_rounds 2
set eco_setup_margin 5
set eco_hold_margin 3
set port_hold_margin 20

# M8 lattice
# The channels' M8 straps stay centred on the row channel. Moved by a step
# of 48 nm, their ends stop 11 nm off the ends of the partitions' straps at
# the four-tap top's partition edges, and the router leaves 8 M8 minimum
# step faults there.
set m8_shift_limit 0.0

# East-edge arrival
# Carrier recovery is timed to the clock's arrival at the east-edge
# registers, 285.4 ps at SS and 165.8 ps at FF in release 1.3's sign-off.
# The ECO stage brings the mean arrival there within the tolerance of each
# target: an early tree gets clock buffers ahead of its root, and a late one
# has its buffers swapped to SLVT from the root down. The port budgets count
# from the mean register arrival, so this moves no slack.
# The lead cells are the kit's smaller buffers, because a stage of the
# tree's own buffers moved SS and FF by about 24.5 and 14.3 ps on the
# derivative, which leaves FF near the tolerance.
set east_arrival_target {SS 285.4 FF 165.8}
set east_arrival_tolerance 5.0
set east_arrival_stages 8
set east_arrival_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Rising clk edge at a pin in one scene
# Returns the early and the late arrival in ps, or nothing if no clk edge
# reaches the pin.
proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene $pin
  }
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Insertion of the partition's own tree
# The partition's timing view gives its earliest and latest clock pin as
# min_ and max_clock_tree_path on its clock pin, tabled by the slew at that
# pin. The entry for 20 ps is taken, near what the top's tree delivers.
proc partition_insertion {scene} {
  global build_dir grade_suffix
  set folder [expr {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""
    ? $::env(PARTITION_VIEWS) : "$build_dir/../subcarrier_eq$grade_suffix"}]
  set source [open $folder/subcarrier_eq_$scene.lib]
  set text [read $source]
  close $source
  set insertion {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $kind]
    if {[regexp $pattern $text -> values]} {
      set values [split $values ,]
      lappend insertion [lindex $values [expr {min(3, [llength $values] - 1)}]]
    } else {
      lappend insertion 0.0
    }
  }
  return $insertion
}

# Channel that holds a cell
# The channels follow from the partitions' outlines, since the fences are
# lifted once the cells are placed.
proc channel_of {inst} {
  set boxes [lmap partition [instances_of subcarrier_eq] {$partition getBBox}]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set lows [lsort -integer -unique [lmap box $boxes {$box yMin}]]
  set highs [lsort -integer -unique [lmap box $boxes {$box yMax}]]
  set lefts [lsort -integer -unique [lmap box $boxes {$box xMin}]]
  set rights [lsort -integer -unique [lmap box $boxes {$box xMax}]]
  lassign [$inst getLocation] x y
  if {$x < $west} {
    return west_column
  } elseif {$x >= $east} {
    return east_column
  } elseif {$y >= [lindex $highs 0] && $y < [lindex $lows end]} {
    return row_channel
  } elseif {$x >= [lindex $rights 0] && $x < [lindex $lefts end]} {
    return vertical_channel
  } elseif {$y < $bottom || $y >= $top} {
    return edge_rows
  }
  return inside_partition
}

# Report the clk arrival by sink group
# Registers count by the channel that holds them, and the RAM and
# partition clock pins apart. The partitions' registers are their pins'
# arrival plus the insertion that their views give. Arrival is the midpoint
# of the early and late edge, as in the flat clock report, and insertion the
# latest late edge.
proc report_clock_groups {stage} {
  global build_dir
  set report [open $build_dir/$stage.clock_groups.rpt w]
  set pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend pins "registers, [channel_of $inst]" $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set group [dict get {subcarrier_eq "partition pins" fakeregfile_128x64 "sample buffer RAMs"
      fakeram7_64x28 "tap store RAMs"} $master]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      dict lappend pins $group $pin
    }
  }
  dict set pins "partition registers" [dict get $pins "partition pins"]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set view_corner [expr {$name in {SS FF TT} ? $name : $::corner}]
    lassign [partition_insertion $view_corner] insertion_min insertion_max
    puts $report [format "clk at %s, partition insertion %.1f to %.1f ps from the view" $view_corner \
      $insertion_min $insertion_max]
    puts $report [format "%-30s %6s %8s %8s %8s %8s %9s" group pins mean earliest latest spread insertion]
    set all_low 1e30
    set all_high -1e30
    set all_late -1e30
    foreach group [lsort [dict keys $pins]] {
      set inside [expr {$group eq "partition registers"}]
      set low 1e30
      set high -1e30
      set late_max -1e30
      set total 0.0
      set count 0
      foreach pin [dict get $pins $group] {
        set times [clock_arrival $pin $name]
        if {$times eq {}} continue
        lassign $times early late
        set middle [expr {($early + $late) / 2.0}]
        if {$inside} {
          set low [expr {min($low, $middle + $insertion_min)}]
          set high [expr {max($high, $middle + $insertion_max)}]
          set late_max [expr {max($late_max, $late + $insertion_max)}]
          set middle [expr {$middle + ($insertion_min + $insertion_max) / 2.0}]
        } else {
          set low [expr {min($low, $middle)}]
          set high [expr {max($high, $middle)}]
          set late_max [expr {max($late_max, $late)}]
        }
        set total [expr {$total + $middle}]
        incr count
      }
      if {!$count} continue
      if {$group ne "partition pins"} {
        set all_low [expr {min($all_low, $low)}]
        set all_high [expr {max($all_high, $high)}]
        set all_late [expr {max($all_late, $late_max)}]
      }
      puts $report [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $group $count \
        [expr {$total / $count}] $low $high [expr {$high - $low}] $late_max]
    }
    puts $report [format "%-30s %6s %8s %8.1f %8.1f %8.1f %9.1f" "domain" "" "" $all_low $all_high \
      [expr {$all_high - $all_low}] $all_late]
    puts $report ""
  }
  close $report
  set summary [open $build_dir/$stage.clock_groups.rpt]
  puts -nonewline [read $summary]
  close $summary
}

# Speed grade
if {$grade ne ""} {
    source [file dirname [info script]]/setup_$grade.tcl
}
