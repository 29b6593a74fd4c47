# Top floorplan

source [file dirname [info script]]/setup.tcl
load_netlist $::env(NETLIST)
load_constraints
set_power_layer_rc

set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Find the blocks
set partitions [instances_of subcarrier_eq]
set buffers [instances_of fakeregfile_128x64]
set tap_rams [instances_of fakeram7_64x28]
if {[llength $partitions] != 4 || [llength $buffers] != 4 || [llength $tap_rams] != 2} {
  error "floorplan: expected 4 partitions, 4 buffers and 2 tap store RAMs, found\
    [llength $partitions], [llength $buffers] and [llength $tap_rams]"
}
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size [lindex $buffers 0]] buffer_width buffer_height
lassign [master_size [lindex $tap_rams 0]] ram_width ram_height
puts "floorplan: partition $partition_width x $partition_height um,\
  buffer $buffer_width x $buffer_height um, tap store RAM $ram_width x $ram_height um"

# Size the die
# The outline is fixed at two rows of two partitions with 11.9 um channels,
# so that a snap of a block onto its tracks can't take a channel over the
# 12 um limit. Each row holds one register file in its column and one in the
# vertical channel, 33.6 um tall in a 54 um row, and 2 um at the north and
# south edges leave room for the south pins to turn into the channels.
set channel_limit 12.0
set channel 11.9
set edge_margin 2.0
set row_height $partition_height
set die_width [expr {2 * $partition_width + 3 * $channel}]
set die_height [expr {2 * $row_height + $channel + 2 * $edge_margin}]
puts [format "floorplan: die %.3f x %.3f um, %.0f um2, %.2f to 1" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

# The core stops one row short of the north and south edges, so that no
# rail, strap end or via of the grid reaches the die's edge.
set edge_row 0.27
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $edge_row $die_width [expr {$die_height - $edge_row}]" -site $kit_site
source $kit_tracks
set_layers

source $flow_dir/common/scan_swap.tcl

# Mark out the columns and rows
set west_right $channel
set middle_left [expr {$channel + $partition_width}]
set middle_right [expr {$middle_left + $channel}]
set east_left [expr {$middle_right + $partition_width}]
set south_row_bottom $edge_margin
set channel_bottom [expr {$edge_margin + $row_height}]
set channel_top [expr {$channel_bottom + $channel}]
set north_row_top [expr {$channel_top + $row_height}]

# Snap a block onto the tracks
# Every signal pin of a block lies on its own tracks, so the block is moved
# by less than one pitch until a pin of each layer lies on the top's tracks
# as well. A horizontal layer sets the y of the block and a vertical one
# its x. Moves go towards the block's own row or column, never into a
# channel.
proc snap_to_tracks {inst orient x y x_sense y_sense} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set done {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] in $done} continue
        lappend done [$layer getName]
        set grid [$block findTrackGrid $layer]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MY R180}} { set pin_x [expr {$width - $pin_x}] }
        if {$orient in {MX R180}} { set pin_y [expr {$height - $pin_y}] }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin count step
          set miss [expr {(($y + $pin_y - $origin) % $step + $step) % $step}]
          set y [expr {$y_sense > 0 ? ($miss ? $y + $step - $miss : $y) : $y - $miss}]
        } else {
          lassign [$grid getGridPatternX 0] origin count step
          set miss [expr {(($x + $pin_x - $origin) % $step + $step) % $step}]
          set x [expr {$x_sense > 0 ? ($miss ? $x + $step - $miss : $x) : $x - $miss}]
        }
      }
    }
  }
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep the next layer's tracks off the pins
# A register file's M4 pins are 24 nm squares at its edge, and its M4
# supply bars end 48 nm inside. Where an M5 track crosses a pin, the router
# takes it by a via whose M4 pad reaches a bar (774 spacing faults beside
# the vertical channel's files of the three-tap top). The file moves by
# whole pitches of the layer below, towards its column, until no track of
# the layer above crosses a pin, so that its pins are reached on M4 or from
# below.
proc clear_upper_tracks {inst x_sense} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        set layer [$pin_box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
        set low [expr {$mirrored ? $width - [$pin_box xMax] : [$pin_box xMin]}]
        set high [expr {$mirrored ? $width - [$pin_box xMin] : [$pin_box xMax]}]
        lappend spans [list $layer [expr {[$box xMin] + $low}] [expr {[$box xMin] + $high}]]
      }
    }
  }
  if {![llength $spans]} return
  set layer [lindex $spans 0 0]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
  lassign [[$block findTrackGrid $above] getGridPatternX 0] origin count pitch
  lassign [[$block findTrackGrid $below] getGridPatternX 0] - - step
  for {set move 0} {$move < $pitch * $step} {incr move $step} {
    set crossed 0
    foreach span $spans {
      lassign $span - low high
      set low [expr {$low + $x_sense * $move}]
      set high [expr {$high + $x_sense * $move}]
      set track [expr {$origin + (($low - $origin + $pitch - 1) / $pitch) * $pitch}]
      if {$track <= $high} {
        set crossed 1
        break
      }
    }
    if {!$crossed} break
  }
  if {$crossed} {
    error "floorplan: no place of [$inst getName] keeps the [$above getName] tracks off its pins"
  }
  if {$move} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $x_sense * $move}] $y
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] moved [ord::dbu_to_microns $move] um to keep [$above getName] tracks off its pins"
  }
}

# Place the partitions
# The south row is mirrored, so that the control edge of every partition
# faces the row channel.
set partition_places {
  u_subcarrier0 west south MX
  u_subcarrier1 west north R0
  u_subcarrier2 east south MX
  u_subcarrier3 east north R0
}
foreach {name column row orient} $partition_places {
  set x [expr {$column eq "west" ? $west_right : $middle_right}]
  set y [expr {$row eq "south" ? $channel_bottom - $partition_height : $channel_top}]
  snap_to_tracks [$block findInst $name] $orient $x $y [expr {$column eq "west" ? -1 : 1}] \
    [expr {$row eq "south" ? -1 : 1}]
}

# Place the sample buffers
# One register file stands in each row of the west column and of the
# vertical channel, against the outer edge of its row, because the inner
# 20 um of each partition's east edge carries its symbol and phase pins.
# The west column's files face the sample pins at the die's west edge. The
# vertical channel's files are mirrored to face the sample edge of their
# east partition, and the samples of subcarriers 2 and 3 reach them along
# the row channel.
set buffer_gap 0.5
set buffer_places [list \
  0 [expr {$west_right - $buffer_gap - $buffer_width}] $south_row_bottom R0 \
  1 [expr {$west_right - $buffer_gap - $buffer_width}] [expr {$north_row_top - $buffer_height}] R0 \
  2 [expr {$middle_left + $buffer_gap}] $south_row_bottom MY \
  3 [expr {$middle_left + $buffer_gap}] [expr {$north_row_top - $buffer_height}] MY]
array set buffer_of {}
foreach inst $buffers {
  if {![regexp {buffer[^0-9/]*([0-3])} [$inst getName] -> index]} {
    error "floorplan: no subcarrier index in [$inst getName]"
  }
  set buffer_of($index) $inst
}
array set buffer_bottom {}
foreach {index x y orient} $buffer_places {
  set north [expr {$y > $channel_top}]
  snap_to_tracks $buffer_of($index) $orient $x $y 1 [expr {$north ? -1 : 1}]
  clear_upper_tracks $buffer_of($index) [expr {$orient eq "MY" ? 1 : -1}]
  set buffer_bottom($index) [ord::dbu_to_microns [[$buffer_of($index) getBBox] yMin]]
}

# Place the tap store
# The two RAMs sit at the ends of the row channel with their pin edges facing
# the middle. A RAM blocks M1 to M4 over half the channel's height, and at
# the crossing, where most nets pass between the two halves of the die, the
# channel could not carry them past it. At the ends only the nets to the
# columns and the samples of subcarriers 2 and 3 pass.
set tap_store_margin 1.0
set ram_y [expr {$channel_bottom + ($channel - $ram_height) / 2.0}]
snap_to_tracks [lindex $tap_rams 0] MY [expr {$west_right + $tap_store_margin}] $ram_y 1 1
snap_to_tracks [lindex $tap_rams 1] R0 [expr {$east_left - $tap_store_margin - $ram_width}] $ram_y -1 1

# Measure the channels
set boxes {}
foreach inst $partitions {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
}
proc box_of {boxes name} {
  return [dict get $boxes $name]
}
set widths [dict create \
  west_column [lindex [box_of $boxes u_subcarrier1] 0] \
  vertical_channel [expr {[lindex [box_of $boxes u_subcarrier3] 0] - [lindex [box_of $boxes u_subcarrier1] 2]}] \
  row_channel [expr {[lindex [box_of $boxes u_subcarrier1] 1] - [lindex [box_of $boxes u_subcarrier0] 3]}] \
  east_column [expr {$die_width - [lindex [box_of $boxes u_subcarrier3] 2]}]]
dict for {name width} $widths {
  puts [format "floorplan: %-16s %.3f um" $name $width]
  if {$width > $channel_limit} {
    error "floorplan: $name is $width um, over the $channel_limit um limit"
  }
}

# Cut the rows and place taps
# The edge rows get no cells where they pass the partitions. They are the
# only ways across the die on M2 to M6 beside the row channel, and the pins at
# the south edge turn into the vertical channel there. The pieces in the
# columns and the vertical channel stay.
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= [um $edge_margin] && $row_y < [um [expr {$die_height - $edge_margin}]]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set piece 0
  foreach {x1 x2} [list 0 $west_right $middle_left $middle_right $east_left $die_width] {
    set first [expr {([um $x1] + $site_width - 1) / $site_width}]
    set last [expr {[um $x2] / $site_width}]
    odb::dbRow_create $block ${name}_$piece $site [expr {$first * $site_width}] $row_y \
      $orient HORIZONTAL [expr {$last - $first}] $site_width
    incr piece
  }
}
set row_halo 0.5
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Block the partitions for the top's cells
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep cells off the rows beside the tap store
# The rows above and below each RAM are left to the wires that pass it, out
# to 2 um past its far end. The blockages are soft, because the rows there
# already hold their taps.
set tap_store_clearance 2.0
foreach inst $tap_rams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMin] - [um $tap_store_clearance]}]
    set x2 [$box xMax]
  } else {
    set x1 [$box xMin]
    set x2 [expr {[$box xMax] + [um $tap_store_clearance]}]
  }
  [odb::dbBlockage_create $block $x1 [um $channel_bottom] $x2 [um $channel_top]] setSoft
}

# Fence the top's units
# Each unit stays in its region. Buffers that repair adds later join the
# region in which they are placed. Each sample buffer's logic stays in the
# half of its column or channel that holds its register file, and in the
# vertical channel reaches 8 um past the file, since the 3 um beside it
# can't hold the logic. The stations take the vertical channel north of the
# row channel.
# The ring, its two crossings and the adaptation monitor, which fills most
# of the 137-bit status word, take the east half of the row channel, between the sparse
# crossing that placement keeps 40 um either side of the vertical channel
# and the east tap store RAM. In the vertical channel above the south
# register file they overflowed global routing where the west partition's
# symbol and phase pins face it.
set fence_gap 2.0
set ring_west [expr {$middle_right + $ring_offset}]
set ring_east [expr {[ord::dbu_to_microns [[[lindex $tap_rams 1] getBBox] xMin]] - 2 * $fence_gap}]
set regions [dict create \
  row_channel [list \
    [list $west_right $channel_bottom $ring_west $channel_top] \
    [list $ring_east $channel_bottom $east_left $channel_top]] \
  ring [list [list $ring_west $channel_bottom $ring_east $channel_top]] \
  vertical_channel [list [list $middle_left $channel_top $middle_right [expr {$buffer_bottom(3) - $buffer_reach}]]] \
  east_column [list [list $east_left 0 $die_width $die_height]] \
  west_buffer0 [list [list 0 0 $west_right $channel_bottom]] \
  west_buffer1 [list [list 0 $channel_top $west_right $die_height]] \
  middle_buffer2 [list [list $middle_left 0 $middle_right [expr {$buffer_bottom(2) + $buffer_height + $buffer_reach}]]] \
  middle_buffer3 [list [list $middle_left [expr {$buffer_bottom(3) - $buffer_reach}] $middle_right $die_height]]]
set groups [dict create]
dict for {name region_boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $region_boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}

# Assign the units to their regions
# Patterns match the hierarchical names of the top's cells, first match
# first. Cells that match none stay free. The main-domain copies of the
# control registers feed every unit, so they sit in the row channel, the
# middle of their loads. Left free, they drift to the edge rows outside
# every region, where their gated clock branch spans the die.
set unit_regions {
  {g_buffer\\\[0\\\]*}             west_buffer0
  {g_buffer\\\[1\\\]*}             west_buffer1
  {g_buffer\\\[2\\\]*}             middle_buffer2
  {g_buffer\\\[3\\\]*}             middle_buffer3
  u_east_stations.station_*      vertical_channel
  u_east_stations*               east_column
  u_tap_store*                   row_channel
  u_gradient_gather*             row_channel
  u_tap_broadcast*               row_channel
  u_adapt_sequencer*             row_channel
  u_adapt_monitor*               ring
  u_reset_tree*                  row_channel
  u_register_ring*               ring
  u_control_crossing.main_word*  row_channel
  u_control_crossing*            ring
  u_status_crossing*             ring
}
set assigned [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  foreach {pattern region} $unit_regions {
    if {[string match $pattern $name]} {
      [dict get $groups $region] addInst $inst
      dict incr assigned $region
      break
    }
  }
}
dict for {region count} $assigned {
  puts "floorplan: $count cells fenced in $region"
}

# Fence the logic between the registers
# Synthesis keeps unit names on registers only, so each unnamed cell joins
# the region of most of its neighbours, over a few passes. Nets of more
# than 16 pins (clocks, resets, enables) take no part.
# Each pass counts its votes against the fences as they stood at its start,
# because a cell fenced earlier in the same pass would vote for the next one.
# The outcome then followed the netlist's order, and one sample buffer's
# threshold compare logic followed the nets that all four buffers share
# into another buffer's region. A cell with a tied vote serves several
# regions alike and stays free.
for {set pass 1} {$pass <= 10} {incr pass} {
  set moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16} continue
      foreach pin $pins {
        set group [[$pin getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    if {[dict size $votes] == 0} continue
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    if {[llength $ranked] > 2 && [lindex $ranked 3] == [lindex $ranked 1]} continue
    lappend moves $inst [lindex $ranked 0]
  }
  foreach {inst region} $moves {
    [dict get $groups $region] addInst $inst
  }
  puts "floorplan: pass $pass fenced [expr {[llength $moves] / 2}] more cells"
  if {[llength $moves] == 0} break
}

# Place the pins
# Samples of subcarriers 0 and 1 enter in front of their buffers, and those
# of 2 and 3 at the west end of the row channel, along which they run to
# theirs. Symbols and phases leave and enter in front of their partition's
# row, and the rest sits at the south end of the vertical channel.
proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
foreach index {0 1} {
  set bottom $buffer_bottom($index)
  set_io_pin_constraint -pin_names [pin_names "sample${index}_*"] \
    -region "left:[expr {$bottom + 0.5}]-[expr {$bottom + $buffer_height - 0.5}]"
}
set_io_pin_constraint -pin_names [pin_names {sample2_* sample3_*}] \
  -region "left:[expr {$channel_bottom + 0.5}]-[expr {$channel_top - 0.5}]"
set_io_pin_constraint -pin_names [pin_names {symbol1_* phase1_* symbol3_* phase3_*}] \
  -region "right:[expr {$channel_top + 0.5}]-[expr {$north_row_top - 0.5}]"
set_io_pin_constraint -pin_names [pin_names {symbol0_* phase0_* symbol2_* phase2_*}] \
  -region "right:[expr {$south_row_bottom + 0.5}]-[expr {$channel_bottom - 0.5}]"
set_io_pin_constraint -pin_names [pin_names {clk rst_n ring_* scan_* test_mode}] \
  -region "bottom:[expr {$middle_left + 0.5}]-[expr {$middle_right - 0.5}]"
set sided [pin_names {sample* symbol* phase* clk rst_n ring_* scan_* test_mode}]
foreach name [pin_names *] {
  if {$name ni $sided} {
    error "floorplan: port $name has no edge"
  }
}
# The south pins take M3 and M5, so that those in front of the south
# register file can pass over it on M5. Pins take every second track, since
# the 98 samples of subcarriers 2 and 3 share the 11.9 um west end of the
# row channel.
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# Hold the released pins
# A respin is a drop-in for the chip, so every pin takes its shape from the
# reference of the released layout, and the die must be the reference's.
# A derivative's first layout has no reference of its own, and takes its
# pin order from the four-tap part's.
if {$::env(FROZEN_REFERENCE) ne ""} {
  source $flow_dir/common/frozen.tcl
  lassign [read_frozen_reference $::env(FROZEN_REFERENCE)] frozen_die frozen_pins
  set die [$block getDieArea]
  if {$frozen_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    error "floorplan: die [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from the reference's $frozen_die"
  }
  hold_frozen_pins $frozen_pins
} elseif {$pin_order_reference ne ""} {
  source $flow_dir/common/frozen.tcl
  order_pins_as {*}[read_frozen_reference [file join $flow_dir .. $pin_order_reference]]
}

source [file dirname [info script]]/pdn.tcl

report_stage floorplan
save_stage floorplan
