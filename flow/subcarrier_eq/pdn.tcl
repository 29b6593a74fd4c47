# Partition power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# M1 and M2 follow the rails, M5 and M6 straps carry the supply, and the M6
# straps are the block's supply pins, so the top feeds it evenly from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the RAMs
# Their supply bars lie on M4, and each RAM draws about 4 mW at its center.
# The core straps, 5.4 um apart, leave up to 3 um of thin M4 bar and a
# single via between that point and the grid, which drops 1.6%. Wide M5
# straps every 0.96 um over each RAM, tied to the M6 straps above, keep the
# drop within the partition's 0.5%.
# The RAM grid's halo is 1.9 um on the north side, where the rows begin: with
# 2 um the core straps stopped 15 nm short of the first VSS rail above each
# RAM, which then ran 21.6 um without a stack to the M5 straps. At 1.9 um
# the core straps cross that rail and give it a stack every 5.4 um.
set ram_names [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]
define_pdn_grid -name rams -macro -instances $ram_names -halo {2 2 2 1.9}
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.264 -pitch 0.96 -offset 0.24 -snap_to_grid
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
source $flow_dir/common/bar_vias.tcl
trim_bar_vias $macros
