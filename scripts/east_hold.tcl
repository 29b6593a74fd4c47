# Hold of the top's input ports at their first register

set repository [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc stop {text} {
    puts "east_hold: FAIL: $text"
    exit 1
}
set corner [setting EAST_HOLD_CORNER FF]
set database [setting EAST_HOLD_DB ""]
set spef [setting EAST_HOLD_SPEF ""]
set views [setting EAST_HOLD_VIEWS $repository/build/subcarrier_eq]
set sdc [setting EAST_HOLD_SDC $repository/constraints/cursa_eq.func.sdc]
set patterns [setting EAST_HOLD_PORTS {phase*}]
set remove [setting EAST_HOLD_REMOVE 0]
set out_file [setting EAST_HOLD_OUT east_hold_$corner.txt]
foreach file [list $database $spef $sdc $views/subcarrier_eq_$corner.lib] {
    if {![file readable $file]} { stop "missing input $file" }
}

# One corner of the cells
set libs [setting EAST_HOLD_LIBS ""]
if {$libs eq ""} {
    source $repository/flow/common/kit.tcl
    set libs [concat [kit_liberty $corner] [kit_macro_liberty {fakeram7_64x28 fakeregfile_128x64}]]
}
suppress_message STA 1212
foreach file [concat $libs [list $views/subcarrier_eq_$corner.lib]] { read_liberty $file }
read_db $database
proc load_parasitics {} {
    read_spef $::spef
}
load_parasitics

# The constraints as sign-off reads them: after the tree, with propagated clocks
# and the parasitics read again, since the SDC's arrival search keeps each
# net's reduced model
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
load_parasitics

set ports {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    foreach pattern $patterns {
        if {[string match $pattern $port]} { lappend ports $port; break }
    }
}
if {![llength $ports]} { stop "no input port matches $patterns" }

# One path from a port, split into its terms, in ps
# reference: the early clk at the register that the budget counts from,
# port: the input delay, cells: the hold cells (HB* named hold*), wire: the
# rest of the data path (port pin, wires, other cells), capture: the clk at
# the register, then the uncertainty, the reconvergence credit and the
# library's check.
proc path_terms {port side} {
    with_output_to_variable text {
        report_checks -path_delay $side -from [get_ports $port] -format full_clock_expanded -digits 3
    }
    set terms [dict create reference 0 port 0 wire 0 cells 0 capture 0 uncertainty 0 crpr 0 check 0 \
        arrival 0 required 0 slack NA endpoint ? names {}]
    set phase launch
    set previous 0
    set endpoint ?
    foreach line [split $text \n] {
        regexp {^Endpoint: (\S+)} $line -> endpoint
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { dict set terms slack $slack }
        if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time} $line -> time kind]} {
            if {$phase eq "launch" && $kind eq "arrival"} {
                dict set terms arrival $time
                set phase capture
            } elseif {$kind eq "required"} {
                dict set terms required $time
            }
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} continue
        if {$phase eq "launch"} {
            if {[string match "*input external delay" $what]} {
                dict set terms reference $previous
                dict set terms port $delay
            } elseif {[regexp {^[v^] (hold\S*)/Y \((HB\S+)\)} $what -> name master]} {
                dict set terms cells [expr {[dict get $terms cells] + $delay}]
                dict lappend terms names $name:$master
            }
            set previous $time
        } else {
            if {[regexp {/CLK \(} $what]} { dict set terms capture $time }
            if {$what eq "clock uncertainty"} { dict set terms uncertainty $delay }
            if {$what eq "clock reconvergence pessimism"} { dict set terms crpr $delay }
            if {[regexp {library (hold|setup) time} $what]} { dict set terms check $delay }
        }
    }
    dict set terms wire [expr {[dict get $terms arrival] - [dict get $terms reference] - [dict get $terms port] \
        - [dict get $terms cells]}]
    dict set terms endpoint $endpoint
    return $terms
}

# The hold cells on each port's hold path
set cells [dict create]
foreach port $ports {
    dict set cells $port [dict get [path_terms $port min] names]
}

# Remove them, where each drives that path alone
set block [ord::get_db_block]
if {$remove} {
    set doomed {}
    foreach {port names} $cells {
        foreach name $names {
            set inst [$block findInst [lindex [split $name :] 0]]
            set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]
            if {[llength $loads] != 1} { stop "[$inst getName] drives [llength $loads] loads" }
            lappend doomed [$inst getName]
        }
    }
    set doomed [lsort -unique $doomed]
    if {[llength $doomed]} { remove_buffers [get_cells $doomed] }
    puts "east_hold: removed [llength $doomed] hold cells"
}

set report [open $out_file w]
puts $report [format "east_hold: %s, corner %s, hold cells %s, worst setup %.1f ps, worst hold %.1f ps" \
    [file tail $database] $corner [expr {$remove ? "removed" : "in place"}] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
puts $report "hold path terms in ps: reference = early clk at the budget's reference register, wire = port to"
puts $report "register less the hold cells, capture = late clk at the register, lib = library hold time"
puts $report [format "%-16s %-42s %5s %7s %6s %6s %7s %6s %6s %5s %7s %6s %6s  %s" port register cells \
    reference wire cells capture uncert crpr lib arrival hold setup "hold cells"]
foreach port $ports {
    set hold [path_terms $port min]
    set setup [path_terms $port max]
    puts $report [format "%-16s %-42s %5d %7.1f %6.1f %6.1f %7.1f %6.1f %6.1f %5.1f %7.1f %6.1f %6.1f  %s" $port \
        [dict get $hold endpoint] [llength [dict get $cells $port]] \
        [dict get $hold reference] [expr {[dict get $hold port] + [dict get $hold wire]}] [dict get $hold cells] \
        [dict get $hold capture] [dict get $hold uncertainty] [dict get $hold crpr] [dict get $hold check] \
        [dict get $hold arrival] [dict get $hold slack] [dict get $setup slack] \
        [expr {$remove ? "removed " : ""}][join [dict get $cells $port] " "]]
}
close $report
set text [open $out_file]
puts -nonewline [read $text]
close $text
puts "east_hold: wrote $out_file"
