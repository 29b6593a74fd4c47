# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump map
# The map is the sign-off command's list of source points, written by
# scripts/bump_map.py. The M9 straps are laid under those points.
set bump_file [file join $flow_dir .. $bump_map]
set source [open $bump_file]
set bump_text [read $source]
close $source
set points [dict create VDD {} VSS {}]
set net ""
foreach line [split $bump_text \n] {
  if {[regexp {^sources\.(\w+)} $line -> net]} continue
  if {[regexp {^\s*\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y] && [dict exists $points $net]} {
    dict lappend points $net [list $x $y]
  }
}
foreach net {VDD VSS} {
  if {![llength [dict get $points $net]]} {
    error "pdn: no M9 points for $net in $bump_file"
  }
}
if {[regexp {die ([0-9.]+) x ([0-9.]+) um} $bump_text -> map_width map_height]
    && (abs($map_width - $die_width) > 0.001 || abs($map_height - $die_height) > 0.001)} {
  puts [format "pdn: the bump map was made for a die of %.3f x %.3f um, not %.3f x %.3f: run scripts/bump_map.py again" \
    $map_width $map_height $die_width $die_height]
}

# Derive the M9 straps from the points
# The points of one net lie on straps of one pitch, and the two nets' straps
# interleave. Each strap is as wide as the deck's 1 um spacing of wide M9
# allows at that pitch, and at most 2 um. Strap offsets count to the centre
# of the first strap.
proc strap_lattice {xs} {
  set xs [lsort -real -unique $xs]
  set pitch 1e9
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    if {$b - $a > 0.001} {
      set pitch [expr {min($pitch, $b - $a)}]
    }
  }
  set first [lindex $xs 0]
  foreach x $xs {
    set steps [expr {($x - $first) / $pitch}]
    if {abs($steps - round($steps)) > 0.001} {
      error "pdn: the point at x = $x is off the strap pitch of $pitch um"
    }
  }
  return [list $pitch [expr {fmod($first, $pitch)}]]
}
lassign [strap_lattice [lmap point [dict get $points VDD] {lindex $point 0}]] m9_pitch vdd_centre
lassign [strap_lattice [lmap point [dict get $points VSS] {lindex $point 0}]] vss_pitch vss_centre
if {abs($m9_pitch - $vss_pitch) > 0.001} {
  error "pdn: VDD straps every $m9_pitch um and VSS straps every $vss_pitch um"
}
set m9_gap [expr {fmod($vss_centre - $vdd_centre + $m9_pitch, $m9_pitch)}]
set m9_width [expr {min(2.0, min($m9_gap, $m9_pitch - $m9_gap) - 1.0)}]
if {$m9_width < 0.5} {
  error "pdn: M9 straps $m9_gap um apart leave no room for the width"
}
set m9_offset $vdd_centre
set m9_spacing [expr {$m9_gap - $m9_width}]
puts [format "pdn: M9 straps %.3f um wide, every %.3f um, VDD at %.3f um and VSS %.3f um further" \
  $m9_width $m9_pitch $vdd_centre $m9_gap]

# Find the row channel
set partitions [instances_of subcarrier_eq]
set middle [expr {$die_height / 2}]
set channel_bottom 0.0
set channel_top $die_height
foreach inst $partitions {
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$high <= $middle} { set channel_bottom [expr {max($channel_bottom, $high)}] }
  if {$low >= $middle} { set channel_top [expr {min($channel_top, $low)}] }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Find each partition's supply pins
# The M6 pins of the master are turned into die coordinates for every copy,
# so that R0 and MX copies both count.
proc pin_bands {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  set bands {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set y1 [expr {[$shape yMin] / double($dbu)}]
        set y2 [expr {[$shape yMax] / double($dbu)}]
        if {$mirrored} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend bands [list [expr {$bottom + $y1}] [expr {$bottom + $y2}]]
      }
    }
  }
  return [lsort -real -index 0 $bands]
}

# Widest free stretch between pin pairs
# The bands are folded onto the pin pitch, and the centre and width of the
# widest gap are returned.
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

# Place the partitions' M8 straps
# Over a partition one M8 strap, of alternate nets, sits in each gap between
# its pin pairs (Join the partitions below). Their centres are found here,
# so that the channels' straps can be laid to meet them.
set pin_pitch 5.4
set partition_m8_width 1.9
proc partition_m8_centres {inst pin_pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  lassign [widest_gap [pin_bands $inst] $pin_pitch] centre gap
  set offset [expr {fmod($centre - $bottom + 100 * $pin_pitch, 2 * $pin_pitch)}]
  set centres {}
  for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pin_pitch}]} {
    lappend centres $y [expr {(round(($y - $bottom - $offset) / $pin_pitch)) % 2 ? "VSS" : "VDD"}]
  }
  return $centres
}

# Set the M8 straps
# Outside the partitions M8 is as dense as its 2 um width limit and 1 um
# wide spacing allow, with one pair about the middle of the row channel,
# which carries the tap store RAMs. A channel strap joins a partition's strap
# of its net across the gap between the grids only where the two overlap by
# 0.2 um (Bridge the M8 straps below), and the two pitches (6 and 10.8 um)
# meet at few places. On the three-tap top, with the pair centred, the
# south half of the vertical channel had a single VSS bridge, and the
# sign-off drop there reached 3.6%. The lattice therefore moves by up to
# m8_shift_limit (flow/cursa_eq/setup*.tcl), in steps of the M5 track
# pitch, to the place that bridges the most straps on the weaker net, then
# on both, then nearest the centre.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set m8_shift_step 0.048
set m8_pair_centre [expr {($channel_bottom + $channel_top) / 2}]
set partition_straps {}
foreach inst $partitions {
  lappend partition_straps {*}[partition_m8_centres $inst $pin_pitch]
}
set best_score -1e9
for {set shift [expr {-$m8_shift_limit}]} {$shift <= $m8_shift_limit + 1e-6} {set shift [expr {$shift + $m8_shift_step}]} {
  set first [expr {$m8_pair_centre - ($m8_width + $m8_spacing) / 2 + $shift}]
  set bridges {VDD 0 VSS 0}
  foreach {centre net} $partition_straps {
    set phase [expr {$net eq "VDD" ? $first : $first + $m8_width + $m8_spacing}]
    set nearest [expr {$phase + round(($centre - $phase) / $m8_pitch) * $m8_pitch}]
    set overlap [expr {($m8_width + $partition_m8_width) / 2 - abs($centre - $nearest)}]
    if {$overlap >= 0.2} {
      dict incr bridges $net
    }
  }
  set weaker [tcl::mathfunc::min {*}[dict values $bridges]]
  set score [expr {$weaker * 1e4 + [dict get $bridges VDD] * 10 + [dict get $bridges VSS] * 10 - abs($shift)}]
  if {$score > $best_score} {
    set best_score $score
    set m8_shift $shift
    set m8_bridges $bridges
  }
}
puts [format "pdn: M8 lattice %.3f um off the row channel's middle, bridging %d VDD and %d VSS partition straps" \
  $m8_shift [dict get $m8_bridges VDD] [dict get $m8_bridges VSS]]
set m8_offset [expr {fmod($m8_pair_centre - ($m8_width + $m8_spacing) / 2 + $m8_shift - $core_bottom + 100 * $m8_pitch, $m8_pitch)}]

# Set the M5 straps
set m5_width 0.12
set m5_pitch 5.4

# Place the M5 pairs
# The top's M8 stops 1 um short of each partition, a wide spacing from the
# partition's own M8, so an M5 strap in that last micron of a channel gets
# no stack to M8. Where a register file stands within a pitch of a
# partition, the rows between them are cut off from the rest of the channel
# and need a pair of their own, or the grid builder adds one in the middle
# of the strip, which reaches into that last micron. The pins stand on M4
# at the die's east and west edges, so no strap comes within 1 um of them,
# where its stacks from the rails would touch the pins' wires. The pairs
# are moved along the M5 tracks, and drawn closer together where that
# alone does it, until both rules hold, and then as far as they go from the
# ends of the top's M8.
set ram_halo 0.2
set m8_reach [expr {$m8_spacing + 0.05}]
set die_margin 1.0
set edges {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] -1] [list [expr {[$box xMax] / double($dbu)}] 1]
}
set strips {}
foreach inst [instances_of fakeregfile_128x64] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  foreach edge $edges {
    lassign $edge edge_x side
    if {$side < 0 && $edge_x > $right && $edge_x - $right < $m5_pitch} {
      lappend strips [list [expr {$right + $ram_halo}] [expr {$edge_x - $m8_reach}]]
    } elseif {$side > 0 && $edge_x < $left && $left - $edge_x < $m5_pitch} {
      lappend strips [list [expr {$edge_x + $m8_reach}] [expr {$left - $ram_halo}]]
    }
  }
}
set spacings {0.96 0.72 0.48 0.288}
set narrowest [expr {2 * $m5_width + [lindex $spacings end]}]
set strips [lsort -unique [lmap strip $strips {
  if {[lindex $strip 1] - [lindex $strip 0] < $narrowest} continue
  set strip
}]]
set best_score -1e9
foreach spacing $spacings {
  set pair [expr {2 * $m5_width + $spacing}]
  for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + 0.048}]} {
    set clearance 10.0
    set filled 0
    set clear 1
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
      if {($x < $die_margin && $x + $pair > 0) || ($x + $pair > $die_width - $die_margin && $x < $die_width)} {
        set clear 0
      }
      foreach strip $strips {
        if {$x >= [lindex $strip 0] && $x + $pair <= [lindex $strip 1]} {
          incr filled
        }
      }
      foreach low [list $x [expr {$x + $m5_width + $spacing}]] {
        foreach edge $edges {
          lassign $edge edge_x side
          set outside [expr {$side > 0 ? $low - $edge_x : $edge_x - $low - $m5_width}]
          if {$outside > -$m5_width && $outside < $m5_pitch} {
            set clearance [expr {min($clearance, $outside - $m8_reach)}]
          }
        }
      }
    }
    set score [expr {$clear * 1e6 + $filled * 1e3 + $clearance}]
    if {$score > $best_score} {
      set best_score $score
      set best [list $clear $filled $clearance]
      set m5_offset [expr {$offset + $m5_width / 2}]
      set m5_spacing $spacing
    }
  }
}
lassign $best clear filled clearance
if {!$clear || $filled < [llength $strips]} {
  error "pdn: no M5 pitch offset keeps 1 um from the die's edges and fills the strips beside the register files"
}
puts [format "pdn: M5 pairs from %.3f um, %.3f um apart, %d strips beside the register files filled, %.3f um clear of the top's M8 ends" \
  $m5_offset $m5_spacing $filled $clearance]

# Build the top grid
# The channels get M1 and M2 rails and thin M5 straps, and no M6 or M7, so
# that the channels keep those layers for signals. Stacks from M5 to M8
# keep to seven rows of cuts, which holds their M6 and M7 pads under the
# deck's 0.64 um limit and leaves most of the channel's tracks free.
set stack_rows 7
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions
# Over a partition one M8 strap, of alternate nets, sits in each gap between
# its pin pairs, 1 um clear of the pin stacks of the other net, as wide M8
# wants. The stacks from the M6 pins to M9 take plain square cuts, since
# the kit's wide V6 bars stand 34 nm apart where the deck wants 45, and five
# columns keep their M7 pads under 0.64 um, so that M7 stays open for the
# top's wires over the partition. The top's rails and M5 straps stop half a
# micron short of the partitions' north and south edges.
set pin_clearance 1.0
set pin_stack_columns 5
set partition_halo {0.0 0.5 0.0 0.5}
foreach inst $partitions {
  set name [$inst getName]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  lassign [widest_gap [pin_bands $inst] $pin_pitch] centre gap
  if {$gap < $partition_m8_width + 2 * $pin_clearance} {
    error "pdn: the pins of $name leave $gap um between them, too little for M8"
  }
  set offset [expr {fmod($centre - $bottom + 100 * $pin_pitch, 2 * $pin_pitch)}]
  puts [format "pdn: %s M8 straps in a gap of %.3f um" $name $gap]
  define_pdn_grid -name grid_$name -macro -instances $name -voltage_domains CORE \
    -grid_over_boundary -halo $partition_halo
  add_pdn_stripe -grid grid_$name -layer M8 -width $partition_m8_width \
    -spacing [expr {$pin_pitch - $partition_m8_width}] -pitch [expr {2 * $pin_pitch}] -offset $offset \
    -starts_with POWER
  add_pdn_connect -grid grid_$name -layers {M6 M9} -cut_pitch 0.114 \
    -dont_use_vias {M7_M6wide.*} -max_columns $pin_stack_columns
  add_pdn_connect -grid grid_$name -layers {M8 M9} -cut_pitch 0.114
}

# Join the register files and the tap store RAMs
# Their supply bars lie on M4 across the whole macro, so wide M5 straps
# every 1.35 um take the current off the bars at short distances and carry
# it up to the M8 straps above. The top's thin M5 straps would leave up to
# 3 um of bar and a single cut to each crossing.
set ram_m5_width 0.408
set ram_m5_pitch 2.7
set ram_m5_spacing [expr {$ram_m5_pitch / 2 - $ram_m5_width}]
set ram_m5_offset 0.75
foreach master {fakeregfile_128x64 fakeram7_64x28} {
  if {![llength [instances_of $master]]} continue
  set width [ord::dbu_to_microns [[[lindex [instances_of $master] 0] getMaster] getWidth]]
  set sets [expr {int(($width - $ram_m5_offset - 2 * $ram_m5_width - $ram_m5_spacing) / $ram_m5_pitch) + 1}]
  define_pdn_grid -name grid_$master -macro -cells $master -voltage_domains CORE \
    -grid_over_boundary -halo [list $ram_halo $ram_halo $ram_halo $ram_halo]
  add_pdn_stripe -grid grid_$master -layer M5 -width $ram_m5_width -spacing $ram_m5_spacing \
    -pitch $ram_m5_pitch -offset $ram_m5_offset -number_of_straps $sets
  add_pdn_connect -grid grid_$master -layers {M4 M5}
  add_pdn_connect -grid grid_$master -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
  puts "pdn: $master gets $sets pairs of M5 straps"
}

# Keep every strap to its full length, so that the top's straps and those
# of the block grids meet at the block edges.
pdngen -skip_trim -failed_via_report $build_dir/floorplan_pdn_vias.rpt
source $flow_dir/common/bar_vias.tcl
trim_bar_vias {fakeram7_64x28 fakeregfile_128x64}

# Remove the narrow M8 straps beside the tap store RAMs
# The grid builder joins the short M5 pieces between a RAM's grid and a
# partition's halo with narrow M8 straps of both nets 0.3 um apart, where
# the deck wants 0.5 um beside M8 that wide. Those pieces also reach the
# grid over their rails, so each such strap goes, with the stacks on it.
set m8 [[ord::get_db_tech] findLayer M8]
set narrow [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8 || [$wire getDY] >= $dbu || [$wire getDX] < $dbu} continue
      dict lappend narrow $net $wire
    }
  }
}
set removed 0
foreach net {VDD VSS} other {VSS VDD} {
  foreach wire [dict get $narrow $net] {
    set crowded 0
    foreach neighbour [dict get $narrow $other] {
      set gap [expr {max([$neighbour yMin] - [$wire yMax], [$wire yMin] - [$neighbour yMax])}]
      set wide [expr {max([$wire getDY], [$neighbour getDY]) >= $dbu / 2}]
      if {$wide && $gap < $dbu / 2 && [$neighbour xMin] < [$wire xMax] && [$neighbour xMax] > [$wire xMin]} {
        set crowded 1
      }
    }
    if {!$crowded} continue
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {$shape eq $wire || [$shape xMin] < [$wire xMin] || [$shape xMax] > [$wire xMax]
            || [$shape yMin] < [$wire yMin] || [$shape yMax] > [$wire yMax]} continue
        odb::dbSBox_destroy $shape
      }
    }
    lappend doomed $wire
    incr removed
  }
}
if {[info exists doomed]} {
  foreach wire $doomed {
    odb::dbSBox_destroy $wire
  }
}
puts "pdn: $removed narrow M8 straps removed beside the tap store RAMs"

# Bridge the M8 straps between grids
# The grid builder keeps each grid's straps a spacing away from the next
# grid, even on the same net, so every M8 strap stops short of the
# partitions' edges and the columns' current would have no M8 path into
# the rows. Each gap of up to 2 um between the end of one strap and the
# start of the next of the same net is filled, as high as the two overlap,
# where they overlap by at least 0.2 um.
set bridge_limit [expr {round(2.0 * $dbu)}]
set bridge_overlap [expr {round(0.2 * $dbu)}]
foreach net {VDD VSS} {
  set straps {}
  set swires [[$block findNet $net] getSWires]
  foreach swire $swires {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8} continue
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
      if {$gap <= 0 || $gap > $bridge_limit || $high - $low < $bridge_overlap} continue
      odb::dbSBox_create [lindex $swires 0] $m8 $west_end $low $east_start $high STRIPE
      incr bridges
    }
  }
  puts "pdn: $bridges M8 gaps bridged on $net"
}

# Check the bump points
# Every point of the map must land on an M9 strap of its own net, or the
# sign-off command would feed the grid from nowhere.
set m9 [[ord::get_db_tech] findLayer M9]
set missed 0
set inset [expr {round($m9_width / 4 * $dbu)}]
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  foreach point [dict get $points $net] {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set hit 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x - $x1 >= $inset && $x2 - $x >= $inset && $y >= $y1 && $y <= $y2} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      puts "pdn: $net point ([lindex $point 0], [lindex $point 1]) is on no $net M9 strap"
      incr missed
    }
  }
  puts "pdn: $net [llength [dict get $points $net]] bump points on [llength $boxes] M9 straps"
}
if {$missed} {
  error "pdn: $missed bump points miss their M9 straps"
}

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/floorplan_grid_$net.rpt
}
