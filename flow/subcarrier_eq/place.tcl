# Partition placement

source [file dirname [info script]]/setup.tcl
load_stage floorplan
load_constraints

# Keep room for hold buffers at the RAM pins
# Each RAM input may need about five hold buffers, so a strip of 6 um west of
# each RAM's halo is held to 40% density while the cells spread. The strips
# are removed again, because a DEF can't carry a soft partial blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0
set strip 6.0
set strips {}
foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    set box [$ram getBBox]
    set x1 [expr {[$box xMin] - round(($halo + $strip) * $dbu)}]
    set x2 [expr {[$box xMin] - round($halo * $dbu)}]
    set y2 [expr {[$box yMax] + round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 $y2]
    $blockage setSoft
    $blockage setMaxDensity 40
    lappend strips $blockage
}

# Place globally
global_placement -timing_driven -density 0.62
foreach blockage $strips {
    odb::dbBlockage_destroy $blockage
}

# Stitch the scan chains by location
source $flow_dir/common/scan_stitch.tcl

# Buffer scan_en
# The function mode holds scan_en at 0, which leaves its net untimed and
# unbuffered. The case is lifted for repair_design alone, so the net gets a
# tree that meets the slew limit in shift mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair against the slow corner
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
