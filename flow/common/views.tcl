# Block views of one corner

source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set stage $::env(VIEW_STAGE)

load_stage $stage

# Drop the driving cells from the constraints
# write_timing_model adds the driver of the clock port to every arc, which
# would make the top read hold from the block about 25 ps too kindly.
set view_sdc {}
foreach file $::env(SDC) {
    set source [open $file]
    set kept [lmap line [split [read $source] "\n"] {
        if {[regexp {^\s*set_driving_cell} $line]} continue
        set line
    }]
    close $source
    set copy $build_dir/views_${corner}_[file tail $file]
    # Copy the Tcl that the constraints source from their own folder too.
    foreach sourced [glob -nocomplain -directory [file dirname $file] *.tcl] {
        file copy -force $sourced $build_dir
    }
    set target [open $copy w]
    puts $target [join $kept "\n"]
    close $target
    lappend view_sdc $copy
}
set ::env(SDC) $view_sdc

# Time a built tree as propagated
# Behind the clock tree stage the port budgets count from the registers' mean
# arrival, as in the stages themselves.
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
}
load_constraints
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Extract a routed layout, else estimate
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $build_dir/${design}_$corner.spef
    read_spef $build_dir/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
