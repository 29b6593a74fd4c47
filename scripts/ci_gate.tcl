# Placement gate

source flow/$::env(LEVEL)/setup.tcl
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "place"}]
set report_dir $build_dir/gate
file mkdir $report_dir
set faults {}

load_stage $stage
puts "gate: $::env(LEVEL) $stage"

# Read the constraints and keep their warnings
# A constraint that matches nothing shows as a warning of the reader, so the
# log of this session is searched for them by the Makefile as well.
load_constraints

# Count unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set stream [open $report_dir/unconstrained.rpt]
set text [read $stream]
close $stream
set unconstrained 0
foreach line [split $text "\n"] {
    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
        incr unconstrained $count
    }
}
puts "gate: unconstrained endpoints $unconstrained"
if {$unconstrained > 0} {
    lappend faults "$unconstrained unconstrained endpoints"
}

# Check legal placement
if {[catch {check_placement -report_file_name $report_dir/placement.rpt} message]} {
    lappend faults "illegal placement: $message"
}

# Check each macro: placed, inside the core, on the grid, overlapping none
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros_seen {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros_seen {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros_seen $inst
}
puts "gate: macros [llength $macros_seen]"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
puts "gate: unconnected supply pins $open_supplies"
if {$open_supplies > 0} {
    lappend faults "$open_supplies supply pins on no supply net"
}

# Check that both supply nets are joined
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        lappend faults "supply $net: $message"
    }
}

# Report the verdict
if {[llength $faults]} {
    foreach fault $faults {
        puts "gate: fault: $fault"
    }
    puts "gate: FAIL"
    exit 1
}
puts "gate: PASS"
