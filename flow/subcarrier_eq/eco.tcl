# Partition timing ECO

source [file dirname [info script]]/setup.tcl
load_repair_stage route $repair_corners
set ::clock_tree_built 1
load_constraints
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
    list [sta::worst_slack -max] [worst_hold_slack]
}

source $flow_dir/common/eco.tcl

extract_layout eco_before
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_corners eco_before

# Repair the last violations on the routed layout
# Each round repairs on extracted wires, legalizes the new cells, routes the
# touched nets again and extracts anew. A clean layout gets no round.
set round 0
while {($setup_slack < 0 || $hold_slack < 0) && $round < $eco_rounds} {
    incr round
    set before [cell_places]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
    detailed_placement
    set unrouted [unroute_changed $before]
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    extract_layout eco
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "eco: round %d, %d nets routed again, setup %.1f ps, hold %.1f ps" \
        $round $unrouted $setup_slack $hold_slack]
}
check_placement

# Save before the last extraction drops the router's patches
save_stage eco
extract_layout eco
report_clock_corners
report_hold_buffers eco
report_stage eco
report_corners eco
