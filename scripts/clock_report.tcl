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
set check_dir [setting CHECK_DIR $repository/build/checks]
set table_file $check_dir/clock_report_$corner.txt
set skew_limit 100.0
set insertion_limit 600.0
set partition_count 4

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "clock_report: FAIL: $text"
}
proc stop {text} {
    puts "clock_report: FAIL: $text"
    exit 1
}

# Check the inputs
puts "clock_report: clk at $corner, function mode"
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
file mkdir $check_dir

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
read_sdc $sdc
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}
set_propagated_clock [all_clocks]
if {[get_clocks -quiet clk] eq ""} {
    stop "the constraints create no clock clk"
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

# Find the sinks of clk
# Every register clock pin counts, and every RAM clock pin, whether or not
# the timer counts the RAM as a register.
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
}
set ram_pins {}
foreach ram [lsort [lmap cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {get_full_name $cell}]] {
    foreach pin [get_pins -of_objects [get_cells $ram] -filter "is_clock"] {
        lappend ram_pins [get_full_name $pin]
        dict set sinks [get_full_name $pin] $pin
    }
}
puts "clock_report: [dict size $sinks] clock pins, [llength $ram_pins] of them on RAMs"
if {[llength $ram_pins] == 0 || [dict size $sinks] == 0} {
    stop "no clk sinks found"
}

# Check that every sink sees the clock
set unclocked {}
dict for {name pin} $sinks {
    if {[arrival $pin] eq {}} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins see no clk edge, first [lrange $unclocked 0 4]"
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
# The east-edge registers are the top's registers that drive a symbol pin or
# take a phase pin. Registers of the other interfaces follow the same rule.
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
set port_groups [list \
    "east-edge registers" clk [port_registers {phase*_data* phase*_valid} {symbol*_data* symbol*_valid}] \
    "sample-pin registers" clk [port_registers {sample*_data* sample*_valid} {}] \
    "ring-pin registers" ring_clk [port_registers {ring_rx_data* ring_rx_frame} {ring_tx_data* ring_tx_frame}]]

# Write the table
set table [open $table_file w]
puts $table "Clock report, $corner, function mode"
puts $table ""
puts $table "Insertion of clk at the partition and RAM clock pins, in ps:"
puts $table ""
set rule "[string repeat = 52] ========== =========="
puts $table $rule
puts $table [format "%-52s %10s %10s" "Clock pin" "Early" "Late"]
puts $table $rule
# A hierarchical pin has no timing node of its own, so the partition's clock
# pin is read at the first cell inside it, the load of the port's net that
# the edge reaches first.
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
        fail "$partition/clk reaches no clocked cell"
        continue
    }
    lassign $first at early late
    puts $table [format "%-52s %10.1f %10.1f" $partition/clk $early $late]
    puts [format "clock_report: %s insertion %.1f to %.1f ps, at %s" $partition/clk $early $late $at]
}

# List the RAM clock pins
foreach name $ram_pins {
    set times [arrival [get_pins $name]]
    if {$times eq {}} continue
    lassign $times early late
    puts $table [format "%-52s %10.1f %10.1f" $name $early $late]
}
puts $table $rule
puts $table ""

# Judge skew and insertion over the domain
set domain [summary [dict keys $sinks]]
if {$domain eq {}} {
    stop "no clock pin has an arrival"
}
lassign $domain count mean low high late_max low_pin high_pin
set skew [expr {$high - $low}]
puts [format "clock_report: %d clk pins, arrival %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
puts [format "clock_report: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
    $skew $skew_limit $late_max $insertion_limit]
puts [format "clock_report: earliest %s, latest %s" $low_pin $high_pin]
puts $table "Skew and insertion of clk over every register and RAM clock pin, in ps."
puts $table "Arrival is the midpoint of the early and late edge, and insertion the"
puts $table "latest late edge."
puts $table ""
set rule "[string repeat = 36] ====== ======== ======== ======== ======== =========="
puts $table $rule
puts $table [format "%-36s %6s %8s %8s %8s %8s %10s" "Pins" "Count" "Mean" "Earliest" "Latest" "Spread" "Insertion"]
puts $table $rule
puts $table [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" "clk, every register and RAM" $count $mean $low $high $skew $late_max]
foreach {label clock names} $port_groups {
    set group [summary $names $clock]
    if {$group eq {}} {
        fail "no $label found"
        continue
    }
    lassign $group group_count group_mean group_low group_high group_late
    puts $table [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" "$clock, $label" \
        $group_count $group_mean $group_low $group_high [expr {$group_high - $group_low}] $group_late]
    puts [format "clock_report: %s, %s: %d registers, mean %.1f ps, spread %.1f ps" \
        $clock $label $group_count $group_mean [expr {$group_high - $group_low}]]
}
puts $table $rule
close $table
puts "clock_report: table in $table_file"

if {$skew > $skew_limit} {
    fail [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
}
if {$late_max > $insertion_limit} {
    fail [format "insertion %.1f ps is over %.0f ps" $late_max $insertion_limit]
}

set figure [format "skew %.1f ps, insertion %.1f ps at %s" $skew $late_max $corner]
if {[llength $failures]} {
    puts "clock_report: FAIL ($figure, findings: [llength $failures])"
    exit 1
}
puts "clock_report: PASS ($figure)"
