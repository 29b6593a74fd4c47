# Partition clock tree

source [file dirname [info script]]/setup.tcl
load_repair_stage place $repair_corners
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [get_full_name [get_property [get_clocks clk] sources]]
set clock_net [[$block findBTerm $clock_port] getNet]

# Take the RAM clocks off the root
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers around them. They join a register leaf once the tree
# stands. A RAM behind a clock gate of its own goes with its gate: the gate's
# clock pin leaves the root, and the gate takes the place of the RAM's clock
# buffer. Each entry is the pin to hang and the RAM that it clocks.
proc ram_of_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return NULL
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set rams {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {![[[$load getInst] getMaster] isBlock]} {
            return NULL
        }
        lappend rams [$load getInst]
    }
    if {[llength $rams] != 1} {
        return NULL
    }
    return [lindex $rams 0]
}
set ram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ram_clock_pins [list $iterm $inst]
        $iterm disconnect
    } elseif {[set ram [ram_of_gate $inst]] ne "NULL"} {
        lappend ram_clock_pins [list $iterm $ram]
        $iterm disconnect
    }
}
puts "cts: [llength $ram_clock_pins] RAM clocks taken off $clock_port"

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $kit_clock_buffers end] -buf_list $kit_clock_buffers \
    -max_skew $clock_skew_limit {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Hang each RAM beside the nearest register leaf
# A leaf is a tree buffer whose every load is a register clock pin and which
# no clock gate feeds. The RAM joins the net ahead of the nearest leaf through
# a buffer of its own at its pin, so it sits at the registers' depth without
# loading their leaf. The buffer stands just west of the RAM's 2 um halo,
# beside the pins. A RAM's own clock gate stands there instead of the buffer.
# The RAM inputs' hold then comes from delay cells.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc input_of {inst} {
    lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }] 0
}
proc output_of {inst} {
    lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0
}
proc ungated {inst} {
    while {$inst ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set inst [driver_of [[input_of $inst] getNet]]
    }
    return 1
}
proc register_leaves {} {
    global kit_clock_buffers
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $kit_clock_buffers} continue
        set net [[output_of $inst] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {![string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set registers 0
                break
            }
            incr registers
        }
        if {$registers > 0 && [ungated $inst]} {
            lappend leaves $inst
        }
    }
    return $leaves
}
set leaves [register_leaves]
set ram_clock_buffer [lindex $kit_clock_buffers end]
set ram_buffer_offset 3.0
foreach entry $ram_clock_pins {
    lassign $entry iterm ram
    set ram_pin [lindex [lmap load [$ram getITerms] {
        if {![$load isInputSignal] || ![string match clk [[$load getMTerm] getName]]} continue
        set load
    }] 0]
    set pin_box [$ram_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set branch [[input_of $best] getNet]
    if {[$iterm getInst] ne $ram} {
        # A clock gate is about 45 ps slower than the buffer that it replaces,
        # so it joins the tree one level further up
        set branch [[input_of [driver_of $branch]] getNet]
    }
    $iterm connect $branch
    set pin [$ram getName]/clk
    set location [list [expr {double([[$ram getBBox] xMin]) / $dbu - $ram_buffer_offset}] \
        [expr {double($y) / $dbu}]]
    if {[$iterm getInst] ne $ram} {
        set gate [$iterm getInst]
        $gate setLocation [expr {round([lindex $location 0] * $dbu) - [[$gate getMaster] getWidth]}] $y
        $gate setPlacementStatus PLACED
        set driver [$gate getName]
    } else {
        set driver [get_full_name [insert_buffer -buffer_cell $ram_clock_buffer -load_pins [list $pin] \
            -location $location -buffer_name [$ram getName]_clock -net_name [$ram getName]_clock]]
    }
    puts [format "cts: %s behind %s on %s, leaf %s %.1f um away" $pin $driver \
        [$branch getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Read the constraints again behind the tree
# The port budgets count from the registers' mean arrival, which exists only
# now.
set ::clock_tree_built 1
foreach file $::env(SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_corners

# Repair setup, then hold
# Both corners are loaded, so hold repair at FF keeps the setup of SS.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_hold_buffers cts
report_clock_corners
report_cts
report_stage cts
save_stage cts
