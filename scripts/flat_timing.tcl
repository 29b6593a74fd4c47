# Flat timing across both levels

set repository [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner [setting CHECK_CORNER SS]
set modes [setting CHECK_MODES {func shift}]
set top_netlist [setting CHECK_TOP_NETLIST $repository/build/cursa_eq/final.v]
set partition_netlist [setting CHECK_PARTITION_NETLIST $repository/build/subcarrier_eq/final.v]
set top_spef [setting CHECK_TOP_SPEF $repository/build/cursa_eq/cursa_eq_$corner.spef]
set partition_spef [setting CHECK_PARTITION_SPEF $repository/build/subcarrier_eq/subcarrier_eq_$corner.spef]
set sdc_dir [setting CHECK_SDC_DIR $repository/constraints]
set grade_sdc [setting CHECK_SDC_GRADE ""]
set check_dir [setting CHECK_DIR $repository/build/checks]
set report_file $check_dir/flat_timing_$corner.rpt
set partition_count 4

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "flat_timing: FAIL: $text"
}
proc stop {text} {
    puts "flat_timing: FAIL: $text"
    exit 1
}

# Check the inputs
puts "flat_timing: corner $corner, modes $modes"
foreach file [concat [list $top_netlist $partition_netlist $top_spef $partition_spef] $grade_sdc] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
foreach mode $modes {
    if {![file readable $sdc_dir/cursa_eq.$mode.sdc]} {
        stop "missing constraints $sdc_dir/cursa_eq.$mode.sdc"
    }
}
file mkdir $check_dir

# Read one corner of the cells
source $repository/flow/common/kit.tcl
foreach file [concat [kit_liberty $corner] [kit_macro_liberty {fakeram7_64x28 fakeregfile_128x64}]] {
    read_liberty $file
}
puts "flat_timing: reading $top_netlist"
read_verilog $top_netlist
puts "flat_timing: reading $partition_netlist"
read_verilog $partition_netlist

# Link flat and read the parasitics of both levels
# The design is linked again for each mode, because a new link is the only
# way to drop the constraints of the mode before.
proc load_design {} {
    global top_spef partition_spef partitions
    link_design cursa_eq
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
}

link_design cursa_eq
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == subcarrier_eq" *] {get_full_name $cell}]]
if {[llength $partitions] != $partition_count} {
    stop "found [llength $partitions] partition instances, expected $partition_count"
}
foreach partition $partitions {
    set inside [llength [get_cells -quiet $partition/*]]
    if {!$inside} {
        stop "$partition is empty, so the partition netlist did not link"
    }
    puts "flat_timing: $partition linked, $inside instances"
}

# Refuse cells that have no timing view
# Only taps, fill and decap may stand as empty boxes.
set leaves 0
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_lib_cells -quiet -of_objects $cell] ne ""} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
    lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
}
puts "flat_timing: $leaves leaf instances"
if {[llength $unknown]} {
    stop "[llength $unknown] instances have no Liberty cell, first [lindex $unknown 0]"
}

# Check that every loaded net has parasitics
# A driver without parasitics counts only where its net has loads, because
# unused RAM outputs and tie cells without a load carry no wire.
load_design
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        stop "unparsed line in the annotation report: '$line'"
    }
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
        stop "annotation report names $name, which is neither port nor pin"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} continue
    with_output_to_variable net_report {report_net [get_full_name $net]}
    if {![regexp {Number of loads: ([0-9]+)} $net_report -> loads]} {
        stop "unparsed net report for [get_full_name $net]"
    }
    if {$loads > 0} {
        lappend unannotated "$name ($section)"
    }
}
if {$section eq ""} {
    stop "the annotation report is empty"
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
} else {
    puts "flat_timing: every loaded net has parasitics"
}

# Parse an endpoint report
# Returns a list of {endpoint slack}. Every line must be a header, a rule or
# an endpoint, so that a change of format stops the check.
proc endpoint_lines {text} {
    set found {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(max|min)_delay/(setup|hold) group .+$} $line]} continue
        if {[regexp {^Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} continue
        if {[regexp {^-+$} $line]} continue
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin required actual slack]} {
            lappend found [list $pin $slack]
            continue
        }
        if {[regexp {^(\S+) \((input|output)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin direction required actual slack]} {
            lappend found [list $pin $slack]
            continue
        }
        stop "unparsed line in an endpoint report: '$line'"
    }
    return $found
}

set report [open $report_file w]
set port_report [open [file rootname $report_file]_ports.txt w]
set port_groups {
    sample      sample_*
    symbol      symbol_*
    phase       phase_*
    tap         tap_*
    capture     capture_*
    gradient    gradient_*
}
puts $report "Flat timing at $corner"
puts $report ""
puts $report [format "%-6s %-5s %12s %14s %10s" mode check "worst (ps)" "TNS (ps)" violating]
set worst_setup 1e30
set worst_hold 1e30
set details {}

foreach mode $modes {
    # Constrain the mode behind the tree
    # The port budgets count from the mean register arrival, which needs the
    # propagated tree and parasitics, so the parasitics are read again after
    # the constraints to time the SDC's loads.
    puts "flat_timing: $mode at $corner"
    load_design
    set ::clock_tree_built 1
    foreach file [concat $grade_sdc $sdc_dir/cursa_eq.$mode.sdc] {
        read_sdc $file
    }
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
    set_propagated_clock [all_clocks]
    if {![llength [all_clocks]]} {
        stop "$mode: the constraints create no clock"
    }

    # Measure setup and hold
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack -$side]
        set total [sta::total_negative_slack -$side]
        set violating [sta::endpoint_violation_count $side]
        with_output_to_variable text {
            report_checks -path_delay $side -format end -group_path_count 1
        }
        set ends [endpoint_lines $text]
        if {![llength $ends] || $worst > 1e29} {
            stop "$mode: no $check check found"
        }
        puts [format "flat_timing: %s %s %s: worst %.1f ps, TNS %.1f ps, %d violating endpoints" \
            $mode $corner $check $worst $total $violating]
        puts $report [format "%-6s %-5s %12.1f %14.1f %10d" $mode $check $worst $total $violating]
        if {$check eq "setup"} {
            set worst_setup [expr {min($worst_setup, $worst)}]
        } else {
            set worst_hold [expr {min($worst_hold, $worst)}]
        }
        if {$worst < 0} {
            fail [format "%s %s at %s: worst slack %.1f ps, %d endpoints" $mode $check $corner $worst $violating]
            with_output_to_variable text {
                report_checks -path_delay $side -format end -slack_max 0 -group_path_count 10000
            }
            set listed [endpoint_lines $text]
            foreach end [lrange $listed 0 4] {
                puts [format "flat_timing:   %s %.1f ps" {*}$end]
            }
            append details "\n$mode $check, violating endpoints\n$text"
        }

        # Keep the worst paths of each group
        with_output_to_variable text {
            report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1
        }
        append details "\n$mode $check, worst paths\n$text"
    }

    # Measure the partition port groups
    # The worst slack through each group's pins on all four partitions shows
    # how the 60/40 budget split holds on the placed wires. It is a figure
    # for the budgets, and the limits above already judge every path.
    if {$mode eq "func"} {
        puts $port_report [format "%-6s %-12s %12s %12s" $corner group "setup (ps)" "hold (ps)"]
        foreach {group pattern} $port_groups {
            set pins {}
            foreach partition $partitions {
                lappend pins {*}[get_pins -quiet $partition/$pattern]
            }
            if {![llength $pins]} {
                stop "no partition pin matches $pattern"
            }
            set figures {}
            foreach side {max min} {
                set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
                set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
                lappend figures [expr {[string is double $slack] ? [format %.1f $slack] : $slack}]
            }
            puts $port_report [format "%-6s %-12s %12s %12s" $corner $group {*}$figures]
            puts "flat_timing: partition $group pins: setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
        }
    }
}

if {[llength $unannotated]} {
    puts $report "\nLoaded drivers without parasitics"
    foreach name $unannotated {
        puts $report "  $name"
    }
}
puts $report $details
close $report
close $port_report
puts "flat_timing: report in $report_file"

set figure [format "worst setup %.1f ps, worst hold %.1f ps at %s" $worst_setup $worst_hold $corner]
if {[llength $failures]} {
    puts "flat_timing: FAIL ($figure, findings: [llength $failures])"
    exit 1
}
puts "flat_timing: PASS ($figure)"
