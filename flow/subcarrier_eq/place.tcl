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

# Lay down the spare cells
# They come after the stitch, so that no spare flop joins a chain.
source $flow_dir/common/spares.tcl
place_spares $spare_clusters $spare_reach

# Buffer the inputs that reach logic
# An input that meets a gate directly, such as a clock gate's enable, gets a
# buffer of its own, so that the top drives one known pin. Inputs that end on
# register pins alone keep them, and dont_touch keeps repair from taking the
# new buffers out again.
set kept_ports [concat [get_full_name [get_property [all_clocks] sources]] scan_en test_mode]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $kept_ports} continue
    set net [[$block findBTerm $name] getNet]
    set gates 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr gates
        }
    }
    if {$gates == 0} continue
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $kit_hold_buffer \
        -buffer_name ${stem}_input -net_name ${stem}_input]
    set_dont_touch $buffer
    puts "place: buffer [get_full_name $buffer] behind input $name"
}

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
