# Far-fed RAM layout

source [file join [file dirname [info script]] .. .. .. flow common kit.tcl]
set case_dir [file dirname [info script]]

# Write a netlist of one RAM
set netlist [file join $::env(CASE_BUILD) drop_case.v]
set out [open $netlist w]
puts $out "module drop_case ();\n  fakeram7_64x28 u_ram ();\nendmodule"
close $out

# Read the kit and the RAM
read_lef $kit_tech_lef
read_lef [lindex $kit_cell_lefs 0]
read_lef [kit_macro_lef fakeram7_64x28]
read_liberty [kit_macro_liberty fakeram7_64x28]
read_verilog $netlist
link_design drop_case

# Make the outline and place the RAM
initialize_floorplan -die_area "0 0 40 20" -core_area "0 0 40 20" -site $kit_site
source $kit_tracks
place_macro -macro_name u_ram -location "20 7" -orientation R0

# Build a thin grid fed from the west edge
# One narrow M9 strap of each net runs up the west edge, and narrow M8
# straps carry the RAM's current 20 um across to it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name edge -voltage_domains CORE -pins M9
add_pdn_stripe -grid edge -layer M8 -width 0.5 -spacing 0.5 -pitch 10 -offset 3
add_pdn_stripe -grid edge -layer M9 -width 0.5 -spacing 0.5 -pitch 40 -offset 2
add_pdn_connect -grid edge -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name ram -macro -cells fakeram7_64x28 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch 0.078
pdngen
write_def [file join $case_dir layout.def]
