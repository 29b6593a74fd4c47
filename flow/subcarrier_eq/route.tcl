# Partition routing

source [file dirname [info script]]/setup.tcl
load_repair_stage cts $repair_corners
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Route globally
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route.congestion.rpt -verbose

# Repair on the global routes
# Cells that the repair adds or sizes are placed and routed again in the same
# session of edits.
estimate_parasitics -global_routing
report_clock_corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.incremental.rpt
check_placement

estimate_parasitics -global_routing
report_hold_buffers global_route
report_stage global_route

# Stop here while timing is far from met
# Detailed routing gains little back, so a global route that misses by more
# than the limit goes back to the settings ahead of it.
set global_route_slack [sta::worst_slack -max]
if {$global_route_slack < -$route_slack_limit} {
    error [format "route: WNS %.1f ps at global route, past the limit of -%.1f ps" \
        $global_route_slack $route_slack_limit]
}

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
if {[file size $build_dir/route.drc.rpt] > 0} {
    error "route: violations remain after detailed routing, see route.drc.rpt"
}

# Save before extraction, which drops the router's patches
save_stage route

# Time the extracted layout
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_clock_corners
report_hold_buffers route
report_stage route
report_corners route
