# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump map
# Two interleaved square arrays on M9, VDD from (25, 25) and VSS offset by
# half a pitch in both directions, each pad 16 um square.
set bump_pitch 50.0
set bump_first {25.0 25.0}
set bump_offset 25.0
set bump_pad 16.0

# Find the partition's supply pins
# Each M6 pin of the master is turned into die coordinates for every copy, so
# R0 and MX copies both count. Their pitch sets the pitch of the M8 straps.
set pin_bands {}
set inst_bands [dict create]
set pin_pitch {}
foreach inst [instances_of subcarrier_eq] {
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set lows {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set y1 [expr {[$shape yMin] / double($dbu)}]
        set y2 [expr {[$shape yMax] / double($dbu)}]
        if {$mirrored} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend pin_bands [list [expr {$bottom + $y1}] [expr {$bottom + $y2}]]
        dict lappend inst_bands [$inst getName] [list [expr {$bottom + $y1}] [expr {$bottom + $y2}]]
        lappend lows $y1
      }
    }
    set lows [lsort -real -unique $lows]
    if {$pin_pitch eq "" && [llength $lows] > 1} {
      set pin_pitch [expr {[lindex $lows 1] - [lindex $lows 0]}]
    }
  }
}
if {$pin_pitch eq ""} {
  error "pdn: no M6 supply pins on subcarrier_eq"
}

# Set the M8 straps between the pin pairs
# One strap of alternate nets sits in every gap between the partitions'
# pin pairs, so that no stacked via from a pin to M9 meets an M8 strap of
# the other net. The pin bands are folded onto one pitch and the strap goes
# in the middle of the widest free stretch.
proc widest_gap {bands pitch} {
  set folded {}
  foreach band $bands {
    lassign $band y1 y2
    set start [expr {fmod($y1, $pitch)}]
    lappend folded [list $start [expr {$start + $y2 - $y1}]]
    lappend folded [list [expr {$start - $pitch}] [expr {$start - $pitch + $y2 - $y1}]]
  }
  set folded [lsort -real -index 0 $folded]
  set best_gap 0.0
  set best_start 0.0
  set reach [lindex $folded 0 1]
  foreach band [lrange $folded 1 end] {
    lassign $band y1 y2
    if {$y1 - $reach > $best_gap} {
      set best_gap [expr {$y1 - $reach}]
      set best_start $reach
    }
    set reach [expr {max($reach, $y2)}]
  }
  return [list [expr {fmod($best_start + $best_gap / 2.0 + $pitch, $pitch)}] $best_gap]
}

# The top's straps sit in the gap that all copies share, under 1 um wide,
# whose spacing of 0.5 um fits that gap. Over each partition the straps
# follow that copy's own gap, which is 4.7 um against 2.9 for all copies
# together, so they can be nearly as wide as M8 may be (2 um) and keep the
# 1 um that wide M8 wants from the other net's pin stacks. They carry the
# west column's current across the partitions to the bumps.
set m8_width 0.96
set m8_partition_width 1.9
set m8_clearance 1.0
set m8_pitch [expr {2 * $pin_pitch}]
lassign [widest_gap $pin_bands $pin_pitch] m8_centre best_gap
set m8_spacing [expr {$pin_pitch - $m8_width}]
set m8_partition_spacing [expr {$pin_pitch - $m8_partition_width}]
puts [format "pdn: partition pins every %.3f um, M8 straps every %.3f um from %.3f um in a gap of %.3f um" \
  $pin_pitch $pin_pitch $m8_centre $best_gap]

# Offset of a strap set in a grid that starts at low
# Strap offsets count to the centre of the first strap.
proc strap_offset {centre low pitch} {
  return [expr {fmod($centre - $low + 100 * $pitch, $pitch)}]
}

# Set the M9 straps under the bumps
# A pitch of a tenth of the bump pitch puts three VDD straps under every
# VDD pad and four VSS straps, half a pitch over, under every VSS pad. The
# straps are as wide as the spacing of wide M9 wires allows at that pitch.
set m9_width 1.5
set m9_pitch [expr {$bump_pitch / 10}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_first [expr {fmod([lindex $bump_first 0], $m9_pitch) + $m9_pitch / 2}]

# M5 straps
# The pairs are centred on the die, and kept at least 1 um from its edges,
# where the pins stand on M4.
set m5_width 0.12
set m5_spacing 0.96
set m5_pitch 5.4
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_offset [expr {fmod([[$block getDieArea] dx] / double($dbu) - $m5_pair, $m5_pitch) / 2}]
if {$m5_offset < 1.0} {
  set m5_offset [expr {$m5_offset + $m5_pitch / 2}]
}

# Build the top grid
# The channels get M1 and M2 rails and M5 straps, and no M6, so that nothing
# of the other net stands in the way of the stacked vias from M5 to M8. The
# M5 straps keep the partitions' pitch of 5.4 um, because every crossing with
# a rail stacks pads on M3 and M4, and the channels need those layers for the
# wires between the halves of the die.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_centre -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_first -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The cut pitches keep the V6 and V8 arrays at the spacing of the kit's deck.
# Stacks from M5 to M8 keep to seven rows of cuts, which holds their M6 pads
# under the deck's 0.64 um limit across M6 beneath the wider M8 straps.
set m5_m8_rows 7
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $m5_m8_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions
# The top's rails and M5 straps stop half a micron short of the partitions'
# control edges, so that no strap ends under one of their M5 pins.
set partition_halo {0.0 0.5 0.0 0.5}
# The stacks from the M6 pins to M9 take plain square cuts, since the kit's
# wide V6 bars stand 34 nm apart where the deck wants 45. Five columns keep
# the M7 pad under the deck's 0.64 um limit across M7.
set pin_stack_columns 5
set row_centres {}
# The grid of each copy replaces the top's M8 over it with straps in the
# copy's own gap, and stacked vias join its M6 pins to the M9 straps.
foreach inst [instances_of subcarrier_eq] {
  set name [$inst getName]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  lassign [widest_gap [dict get $inst_bands $name] $pin_pitch] centre gap
  if {$gap < $m8_partition_width + 2 * $m8_clearance} {
    error "pdn: the pins of $name leave $gap um between them, too little for M8"
  }
  # Each strap keeps the net of the top's strap nearest to it.
  set centre [expr {$centre + round(($m8_centre - $centre) / $pin_pitch) * $pin_pitch}]
  puts [format "pdn: %s M8 straps from %.3f um in a gap of %.3f um" $name $centre $gap]
  lappend row_centres [list $bottom [expr {[[$inst getBBox] yMax] / double($dbu)}] $centre]
  define_pdn_grid -name grid_$name -macro -instances $name -voltage_domains CORE \
    -grid_over_boundary -halo $partition_halo
  add_pdn_stripe -grid grid_$name -layer M8 -width $m8_partition_width \
    -spacing $m8_partition_spacing -pitch $m8_pitch -offset [strap_offset $centre $bottom $m8_pitch] \
    -starts_with POWER
  add_pdn_connect -grid grid_$name -layers {M6 M9} -cut_pitch 0.114 \
    -dont_use_vias {M7_M6wide.*} -max_columns $pin_stack_columns
  add_pdn_connect -grid grid_$name -layers {M8 M9} -cut_pitch 0.114
}

# Thicken the grid over the sample buffers
# The west column carries the register files' power in a strip 12 um wide
# with no bump over it, so each buffer's grid doubles the M8 straps. The
# first set repeats the straps of the partition beside the buffer, so that
# they run on into it, and the second falls halfway between them, other net
# first. The grid replaces the top's M5 over the buffer too, so it has M5
# straps of its own: three wide pairs over the 8.36 um of the RAM's supply
# bars, which carry the bars' current to the M8 stacks. Two narrow pairs
# dropped 9% of the supply there.
set buffer_m5_width 0.408
set buffer_m5_pitch 2.7
set buffer_m5_spacing [expr {$buffer_m5_pitch / 2 - $buffer_m5_width}]
set buffer_m5_offset 0.75
# The second set keeps 1 um from the first.
set buffer_m8_widths [list $m8_partition_width \
  [expr {2 * ($pin_pitch / 2 - $m8_clearance) - $m8_partition_width}]]
foreach inst [instances_of fakeregfile_128x64] {
  set name [$inst getName]
  set grid grid_[string map {/ _ . _ \\ {} [ _ ] _} $name]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  # The grid takes a regular expression, which the escaped brackets of the
  # name would spoil, so each run of them stands as a wildcard.
  regsub -all {[][\\]+} $name {.*} pattern
  if {[llength [lsearch -all -regexp [lmap other [$block getInsts] {$other getName}] $pattern]] != 1} {
    error "pdn: $pattern does not name exactly one instance"
  }
  define_pdn_grid -name $grid -macro -instances $pattern -voltage_domains CORE \
    -grid_over_boundary
  set middle [expr {$bottom + [[$inst getBBox] dy] / 2.0 / $dbu}]
  set centre $m8_centre
  foreach row $row_centres {
    lassign $row low high row_centre
    if {$middle >= $low && $middle <= $high} {
      set centre $row_centre
    }
  }
  foreach shift [list 0.0 [expr {$m8_pitch / 4}]] net {POWER GROUND} width $buffer_m8_widths {
    add_pdn_stripe -grid $grid -layer M8 -width $width -spacing [expr {$pin_pitch - $width}] \
      -pitch $m8_pitch -offset [strap_offset [expr {$centre + $shift}] $bottom $m8_pitch] \
      -starts_with $net
  }
  add_pdn_stripe -grid $grid -layer M5 -width $buffer_m5_width -spacing $buffer_m5_spacing \
    -pitch $buffer_m5_pitch -offset $buffer_m5_offset -number_of_straps 3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows $m5_m8_rows
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Join the tap store RAMs
# Their supply bars lie on M4 under the top's M5 straps.
define_pdn_grid -name tap_store -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tap_store -layers {M4 M5}

# Keep every strap to its full length, so that the top's straps and those
# of the block grids meet at the block edges.
pdngen -skip_trim -failed_via_report $build_dir/floorplan_pdn_vias.rpt

# Bridge the M8 straps between grids
# The grid builder keeps each grid's straps a spacing away from the next
# grid, even on the same net, which left every M8 strap cut at the edges of
# the partitions and the sample buffers. The column's current then had no
# M8 path east and climbed to M9 to reach the row channel. Each gap between
# the end of one strap and the start of the next of the same net is filled,
# as high as the two overlap, where they overlap by a fifth of a micron.
set m8_bridge_limit 2.0
set m8_bridge_overlap 0.2
set m8_layer [[ord::get_db_tech] findLayer M8]
foreach net {VDD VSS} {
  set straps {}
  set swires [[$block findNet $net] getSWires]
  foreach swire $swires {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8_layer} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  set bridges 0
  foreach west $straps {
    lassign $west - west_low west_end west_high
    foreach east $straps {
      lassign $east east_start east_low - east_high
      set gap [expr {$east_start - $west_end}]
      set low [expr {max($west_low, $east_low)}]
      set high [expr {min($west_high, $east_high)}]
      if {$gap <= 0 || $gap > $m8_bridge_limit * $dbu || $high - $low < $m8_bridge_overlap * $dbu} continue
      odb::dbSBox_create [lindex $swires 0] $m8_layer $west_end $low $east_start $high STRIPE
      incr bridges
    }
  }
  puts "pdn: $bridges M8 gaps bridged on $net"
}

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/floorplan_grid_$net.rpt
}

# Write the bump sources
# Each pad is fed at points 4 um apart along every M9 strap of its net that
# passes under it, not at one point, because M9 is thin.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set half_pad [expr {$bump_pad / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach net {VDD VSS} shift [list 0.0 $bump_offset] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  for {set x [expr {[lindex $bump_first 0] + $shift}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {[lindex $bump_first 1] + $shift}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set points 0
      foreach strap $straps {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $half_pad} continue
        for {set point_y [expr {$y - $half_pad + 2.0}]} {$point_y < $y + $half_pad} {set point_y [expr {$point_y + 4.0}]} {
          if {$point_y < $strap_low || $point_y > $strap_high} continue
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr points
        }
      }
      if {$points == 0} {
        error "pdn: no $net strap under the bump at ($x, $y)"
      }
      dict incr bumps $net
    }
  }
}
set source_file $build_dir/power_sources.toml
set out [open $source_file w]
puts $out "# Generated by flow/cursa_eq/pdn.tcl from the bump map and the M9 straps"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join [dict get $sources $net] ",\n  "]"
  puts $out "\]"
}
close $out
foreach net {VDD VSS} {
  puts "pdn: $net [dict get $bumps $net] bumps, [llength [dict get $sources $net]] source points"
}
puts "pdn: wrote $source_file"
