# Timing of a change in metal only

set repository [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner [setting ECO_CORNER SS]
set database [setting ECO_DB $repository/build/cursa_eq/final.odb]
set spef [setting ECO_SPEF $repository/build/signoff/cursa_eq/parasitics/$corner.spef]
set views [setting ECO_VIEWS $repository/build/subcarrier_eq]
set sdc [setting ECO_SDC $repository/constraints/cursa_eq.func.sdc]
set report_file [setting ECO_REPORT $repository/build/checks/eco_timing_$corner.txt]
set cells_pattern [setting ECO_CELLS spare_*]
set extra_sdc [setting ECO_EXTRA_SDC ""]

proc stop {text} {
    puts "eco_timing: FAIL: $text"
    exit 1
}

# Read the layout and the sign-off parasitics
foreach file [concat [list $database $spef] $sdc [list $views/subcarrier_eq_$corner.lib]] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
source $repository/flow/common/kit.tcl
foreach file [concat [kit_liberty $corner] [kit_macro_liberty {fakeram7_64x28 fakeregfile_128x64}] \
        [list $views/subcarrier_eq_$corner.lib]] {
    read_liberty $file
}
read_db $database
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach file $sdc {
    read_sdc $file
}
if {$extra_sdc ne ""} {
    if {![file readable $extra_sdc]} {
        stop "missing input $extra_sdc"
    }
    read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
}
puts "eco_timing: $corner, [file tail $database] with [file tail $spef]"

# Pins of the cells that the change connected
# A spare is in use when its output drives a load.
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
    if {![string match $cells_pattern [$inst getName]] || [string match *_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend used [$inst getName]
            break
        }
    }
}
if {![llength $used]} {
    stop "no spare cell in use in $database"
}
puts "eco_timing: [llength $used] spare cells in use"

# Worst paths through them
set report [open $report_file w]
puts $report "Timing of the spare cells in use, $corner, [file tail $database] with the sign-off SPEF [file tail $spef]"
puts $report ""
set worst {}
foreach {kind delay} {setup max hold min} {
    set slack_min 1e30
    set path_text ""
    foreach name $used {
        set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$slack < $slack_min} {
                set slack_min $slack
                set path_through $name
                set path_end [get_full_name [get_property $path endpoint]]
                set path_start [get_full_name [get_property $path startpoint]]
            }
        }
    }
    if {$slack_min == 1e30} {
        stop "no $kind path through the spare cells in use"
    }
    with_output_to_variable path_text {
        report_checks -path_delay $delay -through [get_pins -of_objects [get_cells $path_through] -filter "direction == output"] \
            -format full_clock_expanded -digits 1
    }
    puts $report $path_text
    puts [format "eco_timing: worst %s slack through the new logic %.1f ps, from %s through %s to %s" \
        $kind $slack_min $path_start $path_through $path_end]
    lappend worst $kind $slack_min
}

# Slew and load limits over the whole top
set over 0
with_output_to_variable limits_text {
    report_check_types -max_slew -max_capacitance -violators
}
foreach line [split $limits_text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} [string trim $line] -> pin slack]} {
        incr over
        puts $report "limit: $pin $slack"
        if {$over <= 20} {
            puts "eco_timing: over the limit: $pin ($slack)"
        }
    }
}
puts $report $limits_text
close $report
puts "eco_timing: report in $report_file"
lassign $worst - setup - hold
set failed [expr {$over || ($corner ne "FF" && $setup < 0) || ($corner ne "SS" && $hold < 0)}]
puts [format "eco_timing: %s setup %.1f ps, hold %.1f ps, %d pins over a slew or load limit" \
    [expr {$failed ? "FAIL" : "PASS"}] $setup $hold $over]
exit $failed
