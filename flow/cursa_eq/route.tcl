# Top routing

source [file dirname [info script]]/setup.tcl
load_repair_stage cts $repair_corners
set ::clock_tree_built 1
load_constraints
set_power_layer_rc
set_propagated_clock [all_clocks]

# Route globally
# Signals and clocks keep to M2-M7, so M8 and M9 carry power alone.
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route.congestion.rpt -verbose

# Repair on the global routes
# Cells that the repair adds or sizes are placed and routed again in the same
# session of edits. The case on scan_en is lifted for the repair of slew and
# load alone, as at placement, so that its tree holds the limits in shift
# mode on the routed wires. Setup repair keeps the balanced tree, and hold repair may
# take the delay cells, as in the clock tree stage.
estimate_parasitics -global_routing
report_clock_groups global_route_before
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.incremental.rpt
check_placement

estimate_parasitics -global_routing
report_hold_buffers global_route
report_stage global_route
report_corners global_route

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
# The router may start again while that gains, for up to ten minutes. Vias
# stay out of pins above M4, so that the partitions' M5 pins are left on M5
# and the wires turn up outside the partitions' obstructions.
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1 -droute_time_limit 600 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4

# Mend the last markers
# What the router leaves sits mostly where it enters the partitions' pins,
# hard against their obstructions.
finish_route -verbose

# Save before extraction, which drops the router's patches
save_stage route

# Time the extracted layout
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_clock_corners
report_clock_groups route
report_hold_buffers route
report_stage route
report_corners route
