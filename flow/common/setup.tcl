# Layout session setup

source [file dirname [info script]]/kit.tcl

set flow_dir [file normalize [file dirname [info script]]/..]
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Speed grade
# A grade other than the 1.125 GHz one (GRADE empty) builds the same level
# in a folder of its own, with settings from flow/LEVEL/setup_GRADE.tcl.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]

# Hardened blocks of a level
# A level lists them in blocks, and their abstract and timing views are read
# from each block's own build folder of the same grade.
set blocks {}
proc block_views {kind} {
    global blocks build_dir corner grade_suffix
    lmap block $blocks {
        set folder $build_dir/../$block$grade_suffix
        expr {$kind eq "lef" ? "$folder/$block.lef" : "$folder/${block}_$corner.lib"}
    }
}

# Read the cell views of one corner
# Every session holds one corner, so that a view or a report never mixes the
# slow clock-to-output into the fast corner.
proc read_corner_liberty {} {
    global corner macros
    foreach file [concat [kit_liberty $corner] [kit_macro_liberty $macros] [block_views lib]] {
        read_liberty $file
    }
}

# Read the cell views of several corners
# Repair sessions load the slow and the fast corner together, so that hold
# repair at the fast corner sees what it costs setup at the slow one. Views
# and reports keep to one corner a session.
proc read_repair_liberty {corners} {
    global corner macros
    set session_corner $corner
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [concat [kit_liberty $corner] [kit_macro_liberty $macros] [block_views lib]] {
            read_liberty -corner $corner $file
        }
    }
    set corner $session_corner
}

# Start from an earlier stage at several corners
proc load_repair_stage {stage corners} {
    global build_dir
    read_repair_liberty $corners
    read_db $build_dir/$stage.odb
}

# Start from a netlist
proc load_netlist {netlist} {
    global kit_tech_lef kit_cell_lefs macros design
    read_lef $kit_tech_lef
    foreach file [concat $kit_cell_lefs [kit_macro_lef $macros] [block_views lef]] {
        read_lef $file
    }
    read_corner_liberty
    read_verilog $netlist
    link_design $design
}

# Start from an earlier stage
proc load_stage {stage} {
    global build_dir design
    read_corner_liberty
    read_db $build_dir/$stage.odb
}

# Read the constraints and the wire estimates
# The 5% OCV derate is set ahead of the SDC, so that the SDC's own derates on
# single cells (the typical-only RAM views) take precedence.
proc load_constraints {} {
    global kit_rc kit_dont_use clock_layer
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach file $::env(SDC) {
        read_sdc $file
    }
    source $kit_rc
    set_wire_rc -clock -layer $clock_layer
    set_dont_use $kit_dont_use
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_layers
    }
}

# Set the routing layers, once the tracks are made
proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Save a stage
# The DEF goes beside the database because signoff and openroad read DEF.
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
}
