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
proc east_arrival_offsets {pins} {
  global east_arrival_target
  set offsets {}
  dict for {scene target} $east_arrival_target {
    set total 0.0
    foreach pin $pins {
      lassign [clock_arrival [get_pins $pin] $scene] early late
      set total [expr {$total + ($early + $late) / 2.0}]
    }
    dict set offsets $scene [expr {$target - $total / [llength $pins]}]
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

extract_layout eco_before

# Bring the east-edge arrival to its targets
# A single stage of each candidate buffer is routed and measured, and the chain
# is then built of the cell and count whose delays come nearest to every
# target, within east_arrival_stages.
if {[llength $east_arrival_target]} {
  set east_pins [east_register_pins]
  set offsets [east_arrival_offsets $east_pins]
  puts "eco: [llength $east_pins] east-edge registers, [join [lmap {scene offset} $offsets {
    format "%s %.1f ps short of its target" $scene $offset}] {, }]"
  if {[tcl::mathfunc::min {*}[dict values $offsets]] > $east_arrival_tolerance} {
    set best {}
    set best_error 1e30
    foreach cell $east_arrival_cells {
      set before [cell_places]
      global_route -start_incremental
      if {[llength [root_stages]]} {
        replace_cell [get_cells [[lindex [root_stages] 0] getName]] [lindex [get_lib_cells */$cell] 0]
      } else {
        add_root_stages $cell 1
      }
      reroute_changed $before eco_east
      set after [east_arrival_offsets $east_pins]
      for {set count 1} {$count <= $east_arrival_stages} {incr count} {
        set error 0.0
        dict for {scene offset} $offsets {
          set stage_delay [expr {$offset - [dict get $after $scene]}]
          set error [expr {max($error, abs($offset - $count * $stage_delay))}]
        }
        if {$error < $best_error} {
          set best [list $cell $count]
          set best_error $error
        }
      }
      puts [format "eco: one %s ahead of the root, %s" $cell [join [lmap {scene offset} $offsets {
        format "%s %.1f ps" $scene [expr {$offset - [dict get $after $scene]}]}] {, }]]
    }
    lassign $best cell count
    set before [cell_places]
    global_route -start_incremental
    replace_cell [get_cells [[lindex [root_stages] 0] getName]] [lindex [get_lib_cells */$cell] 0]
    add_root_stages $cell [expr {$count - 1}]
    reroute_changed $before eco_east
    set after [east_arrival_offsets $east_pins]
    puts "eco: $count $cell ahead of the root, [join [lmap {scene offset} $after {
      format "%s %.1f ps from its target" $scene [expr {-$offset}]}] {, }]"

    # Count the port budgets from the later mean arrival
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
