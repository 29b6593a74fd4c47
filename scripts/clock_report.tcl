# Flat clock report

set repository [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner [setting CHECK_CORNER SS]
set top_netlist [setting CHECK_TOP_NETLIST $repository/build/cursa_eq/final.v]
set partition_netlist [setting CHECK_PARTITION_NETLIST $repository/build/subcarrier_eq/final.v]
set top_spef [setting CHECK_TOP_SPEF $repository/build/cursa_eq/cursa_eq_$corner.spef]
set partition_spef [setting CHECK_PARTITION_SPEF $repository/build/subcarrier_eq/subcarrier_eq_$corner.spef]
set sdc [setting CHECK_SDC $repository/constraints/cursa_eq.func.sdc]
set grade_sdc [setting CHECK_SDC_GRADE ""]
set check_dir [setting CHECK_DIR $repository/build/checks]
set table_file $check_dir/clock_report_$corner.txt
set skew_limit 100.0
set insertion_limit 600.0
set partition_count 4
set ram_count 14

# Findings
# A limit miss leaves the table whole and exits 1. A finding that leaves a
# row of the table empty exits 2, as does an input that can't be read, so
# that the table is never handed off with a gap.
set failures {}
set gaps {}
proc fail {text} {
    lappend ::failures $text
    puts "clock_report: FAIL: $text"
}
proc gap {text} {
    lappend ::gaps $text
    puts "clock_report: FAIL: $text"
}
proc stop {text} {
    puts "clock_report: FAIL: $text"
    exit 2
}

# Check the inputs
puts "clock_report: clk and ring_clk at $corner, function mode"
foreach file [concat [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc] $grade_sdc] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
file mkdir $check_dir
file delete $table_file

# Link flat with the parasitics of both levels
source $repository/flow/common/kit.tcl
foreach file [concat [kit_liberty $corner] [kit_macro_liberty {fakeram7_64x28 fakeregfile_128x64}]] {
    read_liberty $file
}
puts "clock_report: reading $top_netlist and $partition_netlist"
read_verilog $top_netlist
read_verilog $partition_netlist
link_design cursa_eq
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == subcarrier_eq" *] {get_full_name $cell}]]
if {[llength $partitions] != $partition_count} {
    stop "found [llength $partitions] partition instances, expected $partition_count"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        stop "$partition is empty, so the partition netlist did not link"
    }
}
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}

# Constrain behind the tree
# The SDC places its port budgets at the mean register arrival, which needs
# the propagated tree, and the parasitics are read again for its loads.
set ::clock_tree_built 1
foreach file [concat $grade_sdc $sdc] {
    read_sdc $file
}
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        stop "the constraints create no clock $clock"
    }
}

# Read the rising clock edge at a pin
# Returns early, late and their midpoint in ps, or nothing where the clock
# does not reach the pin or the report has another form. The midpoint leaves
# out the OCV derate, so skew compares where the edges arrive.
proc arrival {pin {clock clk}} {
    with_output_to_variable text {report_arrival $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late [expr {($early + $late) / 2.0}]
}

# Find the register clock pins of each clock
proc register_pins {clock} {
    lsort [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {get_full_name $pin}]
}
set clk_registers [register_pins clk]
set ring_registers [register_pins ring_clk]

# Find the RAM clock pins
# Every RAM clock pin counts as a clk sink, whether or not the timer counts
# the RAM as a register.
set rams [lsort [lmap cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {get_full_name $cell}]]
set ram_pins {}
foreach ram $rams {
    foreach pin [get_pins -of_objects [get_cells $ram] -filter "is_clock"] {
        lappend ram_pins [get_full_name $pin]
    }
}
set sinks [lsort -unique [concat $clk_registers $ram_pins]]
set clk_flops [lmap name $clk_registers {
    if {$name in $ram_pins} continue
    set name
}]
puts "clock_report: [llength $sinks] clk pins, [llength $clk_flops] flops and [llength $ram_pins] pins\
    on [llength $rams] RAMs, [llength $ring_registers] ring_clk registers"
if {[llength $rams] != $ram_count} {
    gap "found [llength $rams] RAMs, expected $ram_count"
}
if {![llength $sinks] || ![llength $ring_registers]} {
    stop "no clock sinks found"
}

# Check that every sink sees its clock
foreach {clock names} [list clk $sinks ring_clk $ring_registers] {
    set unclocked [lmap name $names {
        if {[arrival [get_pins $name] $clock] ne {}} continue
        set name
    }]
    if {[llength $unclocked]} {
        fail "[llength $unclocked] $clock pins see no $clock edge, first [lrange $unclocked 0 4]"
    }
}

# Summarize a set of pins
# Returns count, mean, earliest and latest midpoint, and the latest late
# arrival, with the names of the pins at both ends.
proc summary {names {clock clk}} {
    set count 0
    set total 0.0
    set low {}
    set high {}
    set late_max -1e30
    foreach name $names {
        set times [arrival [get_pins $name] $clock]
        if {$times eq {}} continue
        lassign $times early late middle
        incr count
        set total [expr {$total + $middle}]
        if {$low eq {} || $middle < [lindex $low 1]} {
            set low [list $name $middle]
        }
        if {$high eq {} || $middle > [lindex $high 1]} {
            set high [list $name $middle]
        }
        set late_max [expr {max($late_max, $late)}]
    }
    if {!$count} {
        return {}
    }
    list $count [expr {$total / $count}] [lindex $low 1] [lindex $high 1] $late_max [lindex $low 0] [lindex $high 0]
}

# Find the port registers
# A port register takes an input port or drives an output port. The
# east-edge registers are the port registers of the symbol and phase pins
# inside u_east_stations, which leaves out its stations.
proc registers_of_clock_pins {pins} {
    lsort -unique [lmap pin $pins {
        if {[get_property $pin is_port]} continue
        get_full_name $pin
    }]
}
proc clock_pins_of_data_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
            lappend found [get_full_name $clock_pin]
        }
    }
    lsort -unique $found
}
proc port_registers {inputs outputs} {
    set pins {}
    if {[llength $outputs]} {
        lappend pins {*}[registers_of_clock_pins [get_fanin -to [get_ports $outputs] -startpoints_only]]
    }
    if {[llength $inputs]} {
        lappend pins {*}[clock_pins_of_data_pins [get_fanout -from [get_ports $inputs] -endpoints_only]]
    }
    lsort -unique $pins
}
set station_pins {}
foreach cell [get_cells -quiet {u_east_stations.*}] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        lappend station_pins [get_full_name $pin]
    }
}
set east_pins [port_registers {phase*_data* phase*_valid} {symbol*_data* symbol*_valid}]
set east_registers [lmap pin $east_pins {
    if {$pin ni $station_pins} continue
    set pin
}]
puts "clock_report: [llength $station_pins] registers in u_east_stations,\
    [llength $east_registers] of them at the east pins"
if {[llength $east_registers] < [llength $east_pins]} {
    puts "clock_report: [expr {[llength $east_pins] - [llength $east_registers]}] east-pin registers\
        stand outside u_east_stations and are not counted"
}

# Group the registers by level
proc level_groups {clock names} {
    global partitions
    set groups {}
    set rest $names
    foreach partition $partitions {
        set inside [lsearch -all -inline -glob $rest $partition/*]
        set rest [lsearch -all -inline -not -glob $rest $partition/*]
        lappend groups "$partition registers" $clock $inside
    }
    lappend groups "top registers" $clock $rest
}
# Spare flops that a change in metal only clocked get rows of their own
proc spare_group {clock names} {
    set spares [lsearch -all -inline -glob $names spare_*]
    if {![llength $spares]} {
        return {}
    }
    list "spare flops in use" $clock $spares
}
set clk_groups [concat [level_groups clk $clk_flops] [list \
    "east-edge registers" clk $east_registers \
    "sample-pin registers" clk [port_registers {sample*_data* sample*_valid} {}]] \
    [spare_group clk $clk_flops] [list "every register and RAM" clk $sinks]]
# The ring node sits at the top, so partitions without ring_clk registers get no row.
set ring_groups {}
foreach {label clock names} [level_groups ring_clk $ring_registers] {
    if {[llength $names] || $label eq "top registers"} {
        lappend ring_groups $label $clock $names
    }
}
lappend ring_groups \
    "ring-pin registers" ring_clk [port_registers {ring_rx_data* ring_rx_frame} {ring_tx_data* ring_tx_frame}] \
    {*}[spare_group ring_clk $ring_registers] \
    "every register" ring_clk $ring_registers

# Open the table
set table [open $table_file.new w]
puts $table "Clock report, $corner corner, function mode"
puts $table ""
puts $table "Times are in ps from the clock source. Insertion at a partition clock"
puts $table "pin is read at the first cell inside the partition, because a"
puts $table "hierarchical pin has no timing node of its own."
puts $table ""

# Write the partition clock pins
set rule "[string repeat = 44] [string repeat = 20] ===== ======== ========"
set row "%-44s %-20s %-5s %8s %8s"
puts $table "Insertion of clk at the partition and RAM clock pins"
puts $table ""
puts $table $rule
puts $table [format $row Instance Cell Pin Early Late]
puts $table $rule
set row "%-44s %-20s %-5s %8.1f %8.1f"
foreach partition $partitions {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set times [arrival $pin]
        if {$times ne {} && ($first eq {} || [lindex $times 2] < [lindex $first 3])} {
            set first [list [get_full_name $pin] {*}$times]
        }
    }
    if {$first eq {}} {
        gap "$partition/clk reaches no clocked cell"
        continue
    }
    lassign $first at early late
    puts $table [format $row $partition subcarrier_eq clk $early $late]
    puts [format "clock_report: %s/clk insertion %.1f to %.1f ps, at %s" $partition $early $late $at]
}

# Write the RAM clock pins
foreach ram $rams {
    set cell [get_cells $ram]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set times [arrival $pin]
        if {$times eq {}} {
            gap "[get_full_name $pin] sees no clk edge"
            continue
        }
        lassign $times early late
        puts $table [format $row $ram [get_property $cell ref_name] [get_property $pin lib_pin_name] $early $late]
    }
}
puts $table $rule
puts $table ""

# Write the register arrivals
# Arrival is the midpoint of the early and late edge, and insertion the
# latest late edge, as in the judged figures below.
set rule "[string repeat = 28] ====== ======== ======== ======== ======== =========="
set results {}
foreach {title groups} [list "Arrival of clk at the registers" $clk_groups \
    "Arrival of ring_clk at its registers" $ring_groups] {
    puts $table $title
    puts $table ""
    puts $table $rule
    puts $table [format "%-28s %6s %8s %8s %8s %8s %10s" Registers Count Earliest Latest Mean Spread Insertion]
    puts $table $rule
    foreach {label clock names} $groups {
        set group [summary $names $clock]
        if {$group eq {}} {
            gap "no $clock $label found"
            continue
        }
        lassign $group count mean low high late
        puts $table [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $label $count $low $high $mean [expr {$high - $low}] $late]
        puts [format "clock_report: %s, %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $clock $label $count $low $high $mean]
        dict set results $clock $label $group
    }
    puts $table $rule
    puts $table ""
}

# Judge skew and insertion over the clk domain
if {![dict exists $results clk "every register and RAM"]} {
    stop "no clk pin has an arrival"
}
lassign [dict get $results clk "every register and RAM"] count mean low high late_max low_pin high_pin
set skew [expr {$high - $low}]
puts [format "clock_report: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
    $skew $skew_limit $late_max $insertion_limit]
puts [format "clock_report: earliest %s, latest %s" $low_pin $high_pin]
if {$skew > $skew_limit} {
    fail [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
}
if {$late_max > $insertion_limit} {
    fail [format "insertion %.1f ps is over %.0f ps" $late_max $insertion_limit]
}

# Judge the east-edge arrival against its target
# Carrier recovery times its setup and hold against this arrival, so the
# tree of every grade must hold release 1.3's figure at each corner.
set east_targets {SS 285.4 FF 165.8}
set east_tolerance 5.0
if {[dict exists $east_targets $corner] && [dict exists $results clk "east-edge registers"]} {
    set east_target [setting CHECK_EAST_TARGET [dict get $east_targets $corner]]
    set east_mean [lindex [dict get $results clk "east-edge registers"] 1]
    puts [format "clock_report: east-edge arrival %.1f ps, target %.1f +- %.1f ps" $east_mean $east_target $east_tolerance]
    if {abs($east_mean - $east_target) > $east_tolerance} {
        fail [format "east-edge arrival %.1f ps is off its target %.1f ps by more than %.1f ps" \
            $east_mean $east_target $east_tolerance]
    }
}

# Close the table with the result
set figure [format "clk skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
    $skew $skew_limit $late_max $insertion_limit]
if {[llength $gaps]} {
    set result "INCOMPLETE, $figure, [join [concat $gaps $failures] {; }]"
} elseif {[llength $failures]} {
    set result "FAIL, $figure, [join $failures {; }]"
} else {
    set result "PASS, $figure"
}
puts $table "Result: $result"
close $table
file rename -force $table_file.new $table_file
puts "clock_report: table in $table_file"

if {[llength $gaps]} {
    puts "clock_report: FAIL (table incomplete, $figure at $corner)"
    exit 2
}
if {[llength $failures]} {
    puts "clock_report: FAIL ($figure at $corner, findings: [llength $failures])"
    exit 1
}
puts "clock_report: PASS ($figure at $corner)"
