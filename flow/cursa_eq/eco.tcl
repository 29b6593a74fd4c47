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

extract_layout eco_before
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
  detailed_placement
  set unrouted [unroute_changed $before]
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
  extract_layout eco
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
