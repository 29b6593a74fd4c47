# Top timing ECO

source [file dirname [info script]]/setup.tcl
load_repair_stage route $repair_corners
set ::clock_tree_built 1
load_constraints
set_power_layer_rc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Extract and time the routed layout
proc extract_layout {name} {
  global build_dir kit_rcx_rules
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Extract as sign-off does
# The router's extraction gives the cuts resistances of its own, whatever
# the technology sets, while the sign-off extraction sets each cut layer's
# from the kit's RC file. On the four-tap top the east-edge registers then
# arrive 11 ps later at SS than on the router's extraction. openroad
# extracts the layout's DEF with those resistances instead
# (flow/cursa_eq/extract_cuts.tcl).
proc extract_with_cuts {name} {
  global build_dir flow_dir kit_dir kit_tech_lef kit_cell_lefs kit_rcx_rules
  write_def $build_dir/$name.def
  set lefs [concat [list $kit_tech_lef] $kit_cell_lefs [kit_macro_lef {fakeram7_64x28 fakeregfile_128x64}] \
    [block_views lef]]
  exec env EXTRACT_LEFS=[join $lefs] EXTRACT_DEF=$build_dir/$name.def EXTRACT_RC=$kit_dir/setRC.tcl \
    EXTRACT_RULES=$kit_rcx_rules EXTRACT_SPEF=$build_dir/$name.spef \
    openroad -no_init -exit $flow_dir/cursa_eq/extract_cuts.tcl > $build_dir/$name.log 2>@1
  read_spef $build_dir/$name.spef
}

# Worst setup and hold slack over the corners
proc worst_slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

source $flow_dir/common/eco.tcl

# Input port ends with less hold than the port margin
# Flat timing counts the port budgets from the mean of every register,
# partitions included, which lies a few ps from the top's own mean. So each
# input port keeps a hold margin of its own at its registers.
proc short_port_holds {} {
  global port_hold_margin
  set short {}
  foreach scene [sta::scenes] {
    with_output_to_variable text {
      report_checks -path_delay min -corner [$scene name] -format end -slack_max $port_hold_margin \
        -group_path_count 100000
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)$} \
          [string trim $line] -> pin]} {
        dict set short $pin 1
      }
    }
  }
  set skipped [list scan_en test_mode {*}[lmap clock [all_clocks] {
    get_full_name [get_property $clock sources]
  }]]
  set ends {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} continue
    foreach end [get_fanout -from $port -endpoints_only] {
      if {[get_property $end is_port]} continue
      if {[dict exists $short [get_full_name $end]]} {
        lappend ends $end
      }
    }
  }
  return [lsort -unique $ends]
}

# Put a delay cell in front of each such end
# The cells are named as hold repair names its own, so that they count as
# hold buffers.
proc pad_port_holds {ends} {
  global hold_delay_cells
  set cell [lindex [lsort [lmap cell [get_lib_cells */$hold_delay_cells] {get_name $cell}]] 0]
  foreach end $ends {
    insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $end]] \
      -buffer_name hold -net_name hold_port
  }
  puts "eco: [llength $ends] input port ends padded with $cell"
}

# East-edge registers
# The registers that take a phase input or drive a symbol output, inside
# u_east_stations, as the clock report counts them.
proc east_register_pins {} {
  set pins {}
  foreach start [get_fanin -to [get_ports {symbol*_data* symbol*_valid}] -startpoints_only] {
    if {[get_property $start is_port]} continue
    lappend pins $start
  }
  foreach end [get_fanout -from [get_ports {phase*_data* phase*_valid}] -endpoints_only] {
    if {[get_property $end is_port]} continue
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"]
  }
  lsort -unique [lmap pin $pins {
    set name [get_full_name $pin]
    if {![string match u_east_stations.* $name]} continue
    set name
  }]
}

# Distance of the mean east-edge arrival from each target
# The router's extraction is corrected by east_correction, the difference
# that the sign-off extraction gave at the start of the stage.
set east_correction {}
proc east_arrival_offsets {pins} {
  global east_arrival_target east_correction
  set offsets {}
  dict for {scene target} $east_arrival_target {
    set total 0.0
    foreach pin $pins {
      lassign [clock_arrival [get_pins $pin] $scene] early late
      set total [expr {$total + ($early + $late) / 2.0}]
    }
    set correction [expr {[dict exists $east_correction $scene] ? [dict get $east_correction $scene] : 0.0}]
    dict set offsets $scene [expr {$target - $total / [llength $pins] + $correction}]
  }
  return $offsets
}

# Route the changed cells again and extract
proc reroute_changed {before name} {
  global build_dir bottom_layer top_layer
  detailed_placement
  set unrouted [unroute_changed $before]
  global_route -end_incremental
  detailed_route -output_drc $build_dir/$name.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
  extract_layout $name
  return $unrouted
}

# Add clock buffers ahead of the root
# Each new buffer drives the one added before it, or the root buffer, and
# stands beside it, so the whole clk domain moves by the chain's delay.
proc add_root_stages {cell count} {
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  for {set stage 0} {$stage < $count} {incr stage} {
    set load [lindex [$root_net getITerms] 0]
    lassign [[$load getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]] \
      -buffer_name clk_lead -net_name clk_lead
  }
}

# Buffers ahead of the root, from the clk pin on
proc root_stages {} {
  set stages {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match clk_lead* [$inst getName]]} break
    lappend stages $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $stages
}

# Tree buffers by depth
# Depth 0 is the buffer that the lead chain, or the clk pin, drives. Each
# deeper level holds the tree buffers on the output nets of the level above.
proc tree_levels {} {
  global kit_clock_buffers
  set stages [root_stages]
  if {[llength $stages]} {
    set nets [list [[[lindex $stages end] findITerm Y] getNet]]
  } else {
    set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  }
  set levels {}
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $kit_clock_buffers} continue
        lappend level $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# Swap a level of tree buffers to another threshold voltage
# The twins have the same footprint and pins, so the wires stay as routed.
proc swap_level {level from to} {
  foreach inst $level {
    set master [string map [list $from $to] [[$inst getMaster] getName]]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  }
}

# Largest distance of the arrival from its targets
proc east_arrival_error {offsets} {
  tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]
}

extract_layout eco_before

# Take the lead chain out
# The root buffer goes back onto the clk pin's net, whose wire is taken up
# so that the router joins it anew.
proc remove_root_stages {} {
  set stages [root_stages]
  if {![llength $stages]} return
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set last_net [[[lindex $stages end] findITerm Y] getNet]
  foreach iterm [$last_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach inst $stages {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set wire [$port_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Build a lead chain afresh and route it
proc build_root_stages {cell count name} {
  set before [cell_places]
  global_route -start_incremental
  remove_root_stages
  if {$count > 0} {
    add_root_stages $cell $count
  }
  reroute_changed $before $name
}

# Swap single buffers and keep the best prefix
# The buffers of a level are swapped in turn, and those after the prefix
# that came nearest to every target are swapped back.
proc swap_prefix {level from to pins best_error} {
  set best_part 0
  set part 0
  foreach inst $level {
    incr part
    swap_level [list $inst] $from $to
    set error [east_arrival_error [east_arrival_offsets $pins]]
    if {$error < $best_error} {
      set best_error $error
      set best_part $part
    }
  }
  swap_level [lrange $level $best_part end] $to $from
  list $best_part $best_error
}

# Leaf buffers of the east-edge registers
proc east_leaves {pins} {
  global kit_clock_buffers
  set leaves {}
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && [[$inst getMaster] getName] in $kit_clock_buffers} {
        dict set leaves [$inst getName] $inst
      }
    }
  }
  lmap name [lsort [dict keys $leaves]] {dict get $leaves $name}
}

# Swap the tree's levels so that the first count of them are in SLVT
proc swap_levels_to {levels current count} {
  for {} {$current < $count} {incr current} {
    swap_level [lindex $levels $current] _75t_L _75t_SL
  }
  for {} {$current > $count} {incr current -1} {
    swap_level [lindex $levels [expr {$current - 1}]] _75t_SL _75t_L
  }
  return $current
}

proc offsets_text {offsets} {
  join [lmap {scene offset} $offsets {format "%s %.1f ps from its target" $scene [expr {-$offset}]}] {, }
}

# Bring the east-edge arrival to its targets
# The arrival is measured on the router's extraction, corrected by what the
# sign-off extraction gives at the start. A lead chain ahead of the root
# makes the whole domain later, and each level of the tree swapped to SLVT
# from the root down makes it earlier, by more at SS than at FF. Each chain
# cell is routed and measured alone, built afresh, and each level's swap is
# measured on the tree without a chain. The chain and the count of levels
# whose sum comes nearest to every target are built, and the buffers of the
# next level, or of the last one swapped, are then swapped one at a time
# while the arrival comes nearer.
if {[llength $east_arrival_target]} {
  set east_pins [east_register_pins]
  set flow_offsets [east_arrival_offsets $east_pins]
  extract_with_cuts eco_cuts
  set base [east_arrival_offsets $east_pins]
  dict for {scene offset} $base {
    dict set east_correction $scene [expr {$offset - [dict get $flow_offsets $scene]}]
  }
  read_spef $build_dir/eco_before.spef
  puts "eco: [llength $east_pins] east-edge registers by the sign-off extraction, [offsets_text $base],\
    [join [lmap {scene offset} $east_correction {format "%s %+.1f ps" $scene $offset}] {, }] on the router's"
  set routed_spef eco_before
  set east_moved 0
  if {[east_arrival_error $base] > $east_arrival_tolerance} {
    set east_moved 1

    # Each level's swap on the tree without a chain
    set levels [tree_levels]
    set gains [list [dict map {scene offset} $base {expr {0.0}}]]
    foreach level $levels {
      swap_level $level _75t_L _75t_SL
      lappend gains [dict map {scene offset} [east_arrival_offsets $east_pins] {expr {$offset - [dict get $base $scene]}}]
    }
    foreach level [lreverse $levels] {
      swap_level $level _75t_SL _75t_L
    }

    # Each chain cell alone
    set delays [dict create]
    foreach cell $east_arrival_cells {
      build_root_stages $cell 1 eco_east
      set after [east_arrival_offsets $east_pins]
      dict set delays $cell [dict map {scene offset} $base {expr {$offset - [dict get $after $scene]}}]
      puts "eco: one $cell ahead of the root, [join [lmap {scene delay} [dict get $delays $cell] {
        format "%s %.1f ps" $scene $delay}] {, }]"
    }

    # The chain and levels nearest to every target
    set best_error 1e30
    foreach cell [concat {{}} $east_arrival_cells] {
      for {set count [expr {$cell eq "" ? 0 : 1}]} {$count <= ($cell eq "" ? 0 : $east_arrival_stages)} {incr count} {
        for {set swapped 0} {$swapped < [llength $gains]} {incr swapped} {
          set error 0.0
          dict for {scene offset} $base {
            set delay [expr {$cell eq "" ? 0.0 : [dict get $delays $cell $scene]}]
            set predicted [expr {$offset - $count * $delay + [dict get [lindex $gains $swapped] $scene]}]
            set error [expr {max($error, abs($predicted))}]
          }
          if {$error < $best_error} {
            set best_error $error
            set best [list $cell $count $swapped]
          }
        }
      }
    }
    lassign $best cell count swapped
    build_root_stages $cell $count eco_east
    set routed_spef eco_east
    set levels [tree_levels]
    foreach level [lrange $levels 0 [expr {$swapped - 1}]] {
      swap_level $level _75t_L _75t_SL
    }
    # Correct the router's extraction again on the built tree
    set east_correction {}
    set flow_offsets [east_arrival_offsets $east_pins]
    extract_with_cuts eco_cuts
    set after [east_arrival_offsets $east_pins]
    dict for {scene offset} $after {
      dict set east_correction $scene [expr {$offset - [dict get $flow_offsets $scene]}]
    }
    read_spef $build_dir/$routed_spef.spef
    puts "eco: [expr {$count ? "$count $cell" : "no buffer"}] ahead of the root and $swapped tree levels in SLVT,\
      [offsets_text $after] by the sign-off extraction"

    # Fine steps at the east-edge registers' own leaves
    # A level's buffers move the east-edge registers all together or not at
    # all, since those registers share one branch. Their leaf buffers, swapped
    # one at a time, move them in steps of about a ps. The leaves are tried on
    # the tree with one level fewer, as built and with one more, and the
    # nearest is kept.
    set leaves [east_leaves $east_pins]
    set current $swapped
    set best_error 1e30
    foreach count [list [expr {$swapped - 1}] $swapped [expr {$swapped + 1}]] {
      if {$count < 0 || $count > [llength $levels]} continue
      set current [swap_levels_to $levels $current $count]
      set start_error [east_arrival_error [east_arrival_offsets $east_pins]]
      lassign [swap_prefix $leaves _75t_L _75t_SL $east_pins $start_error] part error
      swap_level [lrange $leaves 0 [expr {$part - 1}]] _75t_SL _75t_L
      if {$error < $best_error} {
        set best_error $error
        set best [list $count $part]
      }
    }
    lassign $best count part
    set current [swap_levels_to $levels $current $count]
    swap_level [lrange $leaves 0 [expr {$part - 1}]] _75t_L _75t_SL
    puts "eco: $count tree levels and $part of the [llength $leaves] east-edge leaves in SLVT"
    puts "eco: on the router's extraction, corrected, [offsets_text [east_arrival_offsets $east_pins]]"
  }

  # Measure the result as sign-off does
  extract_with_cuts eco_cuts
  set east_correction {}
  puts "eco: by the sign-off extraction, [offsets_text [east_arrival_offsets $east_pins]]"
  read_spef $build_dir/$routed_spef.spef

  # Count the port budgets from the new mean arrival
  if {$east_moved} {
    load_constraints
    set_power_layer_rc
    set_propagated_clock [all_clocks]
  }
}

lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_corners eco_before

# Repair the last violations on the routed layout
# Each round repairs on extracted wires, legalizes the new cells, routes the
# touched nets again and extracts anew. A clean layout gets no round. Setup
# repair keeps the balanced tree, as in the earlier stages.
set round 0
set port_ends [short_port_holds]
puts "eco: [llength $port_ends] input port ends under the port hold margin"
while {($setup_slack < 0 || $hold_slack < 0 || [llength $port_ends]) && $round < $eco_rounds} {
  incr round
  set before [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  pad_port_holds $port_ends
  set_dont_use $hold_delay_cells
  set unrouted [reroute_changed $before eco]
  lassign [worst_slacks] setup_slack hold_slack
  set port_ends [short_port_holds]
  puts [format "eco: round %d, %d nets routed again, setup %.1f ps, hold %.1f ps" \
    $round $unrouted $setup_slack $hold_slack]
}
check_placement

# Save before the last extraction drops the router's patches
save_stage eco
extract_layout eco
report_clock_corners
report_clock_groups eco
report_hold_buffers eco
report_stage eco
report_corners eco
