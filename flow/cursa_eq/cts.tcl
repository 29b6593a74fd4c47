# Top clock tree

source [file dirname [info script]]/setup.tcl
load_repair_stage place $repair_corners
load_constraints
set_power_layer_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lift the fences
# The regions held each unit to its channel while it was placed. Cells that
# belong to no group are kept out of every region, so the tree and repair
# buffers would land in the edge rows and be dragged into a far region.
# Every placed cell stays where it is.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Take the RAM clock pins off the root
# The tree builder would give the sample buffers and the tap store a macro
# tree of their own, clocked well before the registers that talk to them.
# They join a register leaf once the tree stands. The partitions stay on the
# root, because their views carry the insertion of their own trees.
# A RAM behind a clock gate of its own goes with its gate: the gate's clock
# pin leaves the root, and the gate takes the place of the RAM's clock
# buffer. Each entry is the pin to hang, the RAM and the RAM's clock pin.
proc ram_of_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![[[$load getInst] getMaster] isBlock]} {
      return {}
    }
    lappend loads $load
  }
  if {[llength $loads] != 1} {
    return {}
  }
  return [lindex $loads 0]
}
set ram_clock_pins {}
set net [[$block findBTerm clk] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "subcarrier_eq"} {
    lappend ram_clock_pins [list $iterm $inst $iterm]
    $iterm disconnect
  } elseif {[set ram_pin [ram_of_gate $inst]] ne {}} {
    lappend ram_clock_pins [list $iterm [$ram_pin getInst] $ram_pin]
    $iterm disconnect
  }
}
puts "cts: [llength $ram_clock_pins] RAM clocks taken off the root"

# Build the trees
# The partition pins are balanced by their views' insertion, so the tree
# reaches them early by that much. No skew is spent on timing, so that the
# east-edge registers stay at the mean arrival of the domain.
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $kit_clock_buffers end] -buf_list $kit_clock_buffers \
  -max_skew $clock_skew_limit -clone_clock_gates
set_propagated_clock [all_clocks]

# Walk the tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc ungated {inst} {
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[input_of $inst] getNet]
    if {$net eq "NULL"} {
      return 1
    }
    set inst [driver_of $net]
  }
  return 1
}
# Check that every clock has a tree
# The tree builder can leave a clock of a few registers on its port net,
# which sign-off takes for a missing tree. Such a net gets one buffer.
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $kit_clock_buffers} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $kit_clock_buffers 0] \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port had no tree, one buffer added ahead of its $loads loads"
  }
}

# Even out the gated branches
# The tree builder balances a branch behind a clock gate against the free
# branches only coarsely. A branch whose registers come later than the mean
# of the domain by more than the limit has its gate moved one tree level up,
# and one that comes earlier gets a buffer ahead of its gate, a few steps at
# most. Only the slow corner is judged.
proc branch_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::kit_clock_buffers} {
      lappend pins {*}[branch_clock_pins [[output_of $inst] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
proc mean_clock_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set times [clock_arrival $pin $scene]
    if {$times eq {}} continue
    set total [expr {$total + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}
set slow_scene [lindex $repair_corners 0]
set domain_pins [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} continue
  set pin
}]
estimate_parasitics -placement
set domain_mean [mean_clock_arrival $domain_pins $slow_scene]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_iterm [$gate findITerm CLK]
  set pins [branch_clock_pins [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  for {set step 0} {$step < $gate_balance_steps} {incr step} {
    set offset [expr {[mean_clock_arrival $pins $slow_scene] - $domain_mean}]
    if {abs($offset) <= $gate_balance_limit} break
    set net [$clock_iterm getNet]
    if {$offset > 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ni $kit_clock_buffers} break
      $clock_iterm disconnect
      $clock_iterm connect [[input_of $driver] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      set action "moved up a level"
    } else {
      set name [string map {\\ {} [ _ ] _ . _} [$gate getName]]_delay
      insert_buffer -buffer_cell [lindex $kit_clock_buffers 0] -load_pins [list [$gate getName]/CLK] \
        -buffer_name $name -net_name $name
      set action "given a buffer"
    }
    estimate_parasitics -placement
    puts [format "cts: %s branch %+.1f ps from the mean, %s" [$gate getName] $offset $action]
  }
}

# Delay the partition pins to their registers' mean
# The tree builder balances each partition pin by the latest insertion of
# its view (max_clock_tree_path), so most of the partition's registers come
# before the top's. Buffers at the pin take it back by half the spread of its
# earliest and latest clock pin, which puts the partitions' registers at the
# mean of the domain.
lassign [partition_insertion $slow_scene] insertion_min insertion_max
set partition_shift [expr {($insertion_max - $insertion_min) / 2.0}]
foreach partition [instances_of subcarrier_eq] {
  set pin [get_pins [$partition getName]/clk]
  set start [lindex [clock_arrival $pin $slow_scene] 1]
  set added 0.0
  set count 0
  while {$added < $partition_shift - $partition_shift_step / 2 && $count < 4} {
    incr count
    set name [$partition getName]_clock_delay$count
    insert_buffer -buffer_cell [lindex $kit_clock_buffers 0] -load_pins [list [$partition getName]/clk] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set added [expr {[lindex [clock_arrival $pin $slow_scene] 1] - $start}]
  }
  puts [format "cts: %s/clk %.1f ps later by %d buffers, for half the view's spread of %.1f ps" \
    [$partition getName] $added $count [expr {2 * $partition_shift}]]
}

# Hang each RAM beside the nearest register leaf
# A leaf is a tree buffer whose every load is a register clock pin and which
# no clock gate feeds. Pins are checked by name too, because repair leaves
# buffers of the same masters on data nets into registers. The RAM joins the
# net ahead of that leaf through a buffer of its own at its pin, so that it
# sits at the registers' depth without loading their leaf. A RAM that is clocked early
# joins that many levels further up instead, which clocks it one tree stage
# early and gives its inputs the hold that the RAM asks for.
# Stop where the path back meets a cell that it has passed, since from a
# buffer on a data net it can run round a register's feedback for ever.
proc root_port {inst} {
  set passed {}
  while {![dict exists $passed $inst]} {
    dict set passed $inst 1
    set input [input_of $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst $driver
  }
  return ""
}
proc register_leaves {port} {
  global kit_clock_buffers
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $kit_clock_buffers} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue
    if {[root_port $inst] ne $port} continue
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {![string match SDFH* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "CLK"} {
        set registers 0
        break
      }
      incr registers
    }
    if {$registers > 0 && [ungated $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves [register_leaves clk]
set ram_clock_buffer [lindex $kit_clock_buffers end]
foreach entry $ram_clock_pins {
  lassign $entry iterm ram ram_pin
  set pin_name [[$ram_pin getMTerm] getName]
  set pin_box [$ram_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch [[input_of $best] getNet]
  set lead [dict get $ram_clock_lead [[$ram getMaster] getName]]
  if {$iterm ne $ram_pin} {
    incr lead $ram_gate_lead
  }
  for {set level 0} {$level < $lead} {incr level} {
    set branch [[input_of [driver_of $branch]] getNet]
  }
  $iterm connect $branch

  # Put the buffer in front of the pin edge
  # Every RAM pin is on the west edge of the master, which is the east edge
  # of a tap store RAM in MY.
  set box [$ram getBBox]
  if {[$ram getOrient] in {MY R180}} {
    set buffer_x [expr {double([$box xMax]) / $dbu + 1.0}]
  } else {
    set buffer_x [expr {double([$box xMin]) / $dbu - 1.0}]
  }
  if {$iterm ne $ram_pin} {
    # The RAM's own clock gate stands where the buffer would
    set gate [$iterm getInst]
    if {[$ram getOrient] in {MY R180}} {
      set gate_x [expr {round($buffer_x * $dbu)}]
    } else {
      set gate_x [expr {round($buffer_x * $dbu) - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    set driver [$gate getName]
  } else {
    set name [string map {\\ {} [ _ ] _ . _} [$ram getName]]_$pin_name
    set driver [get_full_name [insert_buffer -buffer_cell $ram_clock_buffer -load_pins [list [$ram getName]/$pin_name] \
      -location [list $buffer_x [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]]
  }
  puts [format "cts: %s/%s behind %s on %s, leaf %s %.1f um away" [$ram getName] $pin_name \
    $driver [$branch getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Read the constraints again behind the tree
# The port budgets count from the registers' mean arrival, which exists only
# now.
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups cts_tree

# Repair setup, then hold
# Both corners are loaded, so hold repair at FF keeps the setup of SS. Hold
# repair may take the kit's delay cells, which give three times the delay of
# a buffer for their area, so that the input and RAM hold of the west column
# fits beside the sample buffers. Setup repair leaves out its last steps,
# which would move the partition pins off the balanced tree.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_hold_buffers cts
report_clock_corners
report_clock_groups cts
report_cts
report_stage cts
report_corners cts
save_stage cts
