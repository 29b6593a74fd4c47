# Top finish

source [file dirname [info script]]/setup.tcl
load_stage eco
set ::clock_tree_built 1
load_constraints
set_power_layer_rc
set_propagated_clock [all_clocks]

# Fill every row
# The taps stay where they are, and the fill joins the supplies.
filler_placement $kit_fill_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage final

# Time the final layout at this session's corner
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/final_$corner.spef
read_spef $build_dir/final_$corner.spef
report_clock_groups finish
report_stage finish
