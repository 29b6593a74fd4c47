# Spare cells of the final layout

set repository [file normalize [file dirname [info script]]/..]
source $repository/scripts/read_layout.tcl
set level [setting CHECK_LEVEL subcarrier_eq]
set database [setting CHECK_DB $repository/build/$level/final.odb]
set check_dir [setting CHECK_DIR $repository/build/checks]
set partition_figures [setting CHECK_PARTITION_FIGURES $check_dir/spare_cells_subcarrier_eq.txt]
set partition_lef [setting CHECK_PARTITION_LEF $repository/build/subcarrier_eq/subcarrier_eq.lef]
set kit_file [setting CHECK_KIT $repository/flow/common/kit.tcl]
set setup_file [setting CHECK_SETUP $repository/flow/$level/setup.tcl]
set table_file $check_dir/spare_cells_$level.txt
set reach_limit_um 20.0
set split_note_um 5.0
set partition_count 4

set failures 0
proc fail {text} {
    puts "spare_cells: FAIL: $text"
    incr ::failures
}
proc stop {text} {
    puts "spare_cells: FAIL: $text"
    exit 1
}

# Read the conventions
# The kinds and the tie fanout come from the kit file that the flow lays
# the spares from, and the cluster count from the level's setup, so that
# neither can drift. CHECK_SPARE_CLUSTERS passes the count in instead.
foreach file [list $kit_file $setup_file] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}
if {[catch {uplevel #0 [list source $kit_file]} message]} {
    stop "[file tail $kit_file] does not read: $message"
}
foreach name {kit_spare_cells spare_tie_fanout kit_tie_low} {
    if {![info exists ::$name]} {
        stop "[file tail $kit_file] sets no $name"
    }
}
if {[llength $kit_spare_cells] % 2 || ![llength $kit_spare_cells]} {
    stop "kit_spare_cells is not a list of kinds and cells"
}
set spare_kinds [dict create {*}$kit_spare_cells]
lassign $kit_tie_low tie_master tie_pin
# Read the level's settings
# A variant's own settings (CHECK_VARIANT_SETUP) come after the level's and
# override them, as in the flow.
set setup_files [concat [list $setup_file] [setting CHECK_VARIANT_SETUP ""]]
set setup_text ""
foreach file $setup_files {
    if {![file exists $file]} {
        stop "missing settings $file"
    }
    set source [open $file]
    append setup_text [read $source] "\n"
    close $source
}
proc last_setting {name text} {
    set values [regexp -all -inline -line "^\\s*set\\s+$name\\s+(\\S+)\\s*\$" $text]
    return [lindex $values end]
}
set spare_reach [last_setting spare_reach $setup_text]
set setting_clusters [last_setting spare_clusters $setup_text]
if {[info exists ::env(CHECK_SPARE_CLUSTERS)]} {
    set expected_clusters $::env(CHECK_SPARE_CLUSTERS)
    set count_from "CHECK_SPARE_CLUSTERS"
} elseif {$setting_clusters ne ""} {
    set expected_clusters $setting_clusters
    set count_from [join [lmap file $setup_files {file join flow $level [file tail $file]}] " and "]
} else {
    stop "[file tail [file dirname $setup_file]]/[file tail $setup_file] sets no spare_clusters"
}
if {![string is integer -strict $expected_clusters] || $expected_clusters < 1} {
    stop "spare cluster count '$expected_clusters' is not a positive number"
}
puts "spare_cells: $level expects at least $expected_clusters clusters ($count_from) of [dict size $spare_kinds] kinds and ties of $tie_master, at most $spare_tie_fanout inputs a tie"

# Read the layout
if {[catch {read_level_layout spare_cells $level $database $partition_figures $partition_lef} message]} {
    stop "cannot read $database: $message"
}
file mkdir $check_dir
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        set iterm
    }
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Count the level's cells and find the spares and registers
# Logic cells are counted as layout_targets counts them: every cell but
# taps, fill, decap, macros and partitions. Spares and their ties are logic
# cells too. Registers are the level's own SDFH flops, the spares left out.
set cells 0
set spares [dict create]
set registers {}
set misnamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} continue
    if {[$master isBlock] || [string match TAPCELL* $master_name]} continue
    incr cells
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_c([0-9]{2,})_([a-z0-9]+)$} $name -> number kind]} {
            fail "spare $name ($master_name) is not named spare_cNN_KIND"
            incr misnamed
            continue
        }
        dict lappend spares $number $inst
    } elseif {[string match SDFH* $master_name]} {
        lappend registers $inst
    }
}
if {!$cells} {
    stop "no logic cells in $database"
}
set spare_count [tcl::mathop::+ $misnamed {*}[lmap {number members} $spares {llength $members}]]
puts "spare_cells: $level $spare_count spare cells in [dict size $spares] clusters, $cells logic cells, [llength $registers] registers"
if {!$spare_count} {
    stop "no spare_* cells in $database"
}

# Check the cluster count and names
set numbers [lsort -integer [lmap number [dict keys $spares] {scan $number %d}]]
if {[dict size $spares] < $expected_clusters} {
    fail "found [dict size $spares] spare clusters, expected at least $expected_clusters"
}
set index 0
foreach number $numbers {
    if {$number != $index} {
        fail [format "spare clusters are not numbered from 00 without a gap: spare_c%02d follows spare_c%02d" $number [expr {$index - 1}]]
        break
    }
    incr index
}

# Check each cluster's kinds
# A cluster holds every kind once, with the kit's cell, and ties named tie0
# upwards of the kit's tie-low cell, and nothing else.
set kind_counts [dict create]
dict for {kind master_name} $spare_kinds {
    dict set kind_counts $kind 0
}
dict set kind_counts tie 0
set cluster_bad [dict create]
foreach number [lsort [dict keys $spares]] {
    set cluster spare_c$number
    set found [dict create]
    set ties {}
    foreach inst [dict get $spares $number] {
        regexp {^spare_c[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind
        set master_name [[$inst getMaster] getName]
        if {[regexp {^tie([0-9]+)$} $kind -> tie_index]} {
            if {$master_name ne $tie_master} {
                fail "[$inst getName] is a $master_name, not a $tie_master"
            }
            lappend ties $tie_index
            dict incr kind_counts tie
        } elseif {[dict exists $spare_kinds $kind]} {
            if {$master_name ne [dict get $spare_kinds $kind]} {
                fail "[$inst getName] is a $master_name, not a [dict get $spare_kinds $kind]"
                dict set cluster_bad $cluster 1
            }
            dict set found $kind $inst
            dict incr kind_counts $kind
        } else {
            fail "[$inst getName] ($master_name) is of no spare kind"
            dict set cluster_bad $cluster 1
        }
        if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
            fail "[$inst getName] is not placed"
            dict set cluster_bad $cluster 1
        }
    }
    set missing [lmap kind [dict keys $spare_kinds] {
        if {[dict exists $found $kind]} continue
        set kind
    }]
    if {[llength $missing]} {
        fail "$cluster lacks [join $missing {, }]"
        dict set cluster_bad $cluster 1
    }
    set ties [lsort -integer $ties]
    if {![llength $ties]} {
        fail "$cluster has no tie"
    } elseif {[lindex $ties end] != [llength $ties] - 1} {
        fail "$cluster ties are not numbered tie0 to tie[expr {[llength $ties] - 1}]: [join [lmap tie $ties {set _ tie$tie}] {, }]"
    }
}

# Find the spares in use
# A spare whose output reaches a load was connected by a change in metal
# only. Its inputs are then on signal nets and its output drives logic, so
# the tie and open-output rules below leave it out.
proc output_loads {inst} {
    set loads 0
    foreach iterm [signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    return $loads
}
set used [dict create]
set used_kinds [dict create]
set used_by_cluster [dict create]
foreach number [lsort [dict keys $spares]] {
    dict set used_by_cluster $number 0
    foreach inst [dict get $spares $number] {
        regexp {^spare_c[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind
        if {[string match tie* $kind] || ![output_loads $inst]} continue
        dict set used [$inst getName] 1
        dict incr used_kinds [regsub {^flop[0-9]+$} $kind flop]
        dict incr used_by_cluster $number
    }
}
puts "spare_cells: [dict size $used] spares in use[join [lmap {kind count} [dict get $used_kinds] {set _ ", $count $kind"}] {}]"

# Check the ties and every input
# Each input is on a net driven by a tie of its own cluster. A tie drives a
# net named after it (spare_cNN_lowK for spare_cNN_tieK) that only its
# cluster's inputs load, at most spare_tie_fanout of them, and no port.
set inputs 0
set tied 0
foreach number [lsort [dict keys $spares]] {
    foreach inst [dict get $spares $number] {
        regexp {^spare_c[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind
        if {[string match tie* $kind]} continue
        if {[dict exists $used [$inst getName]]} {
            foreach iterm [signal_pins $inst INPUT] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    fail "input [pin_name $iterm] of the spare in use is floating"
                } elseif {![llength [$net getBTerms]] && ![llength [lmap other [$net getITerms] {
                        if {![$other isOutputSignal]} continue
                        set other
                    }]]} {
                    fail "input [pin_name $iterm] of the spare in use is on net [$net getName], which nothing drives"
                }
            }
            continue
        }
        foreach iterm [signal_pins $inst INPUT] {
            incr inputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "spare input [pin_name $iterm] is floating"
                continue
            }
            set drivers [lmap other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set other
            }]
            set ports [llength [$net getBTerms]]
            if {[llength $drivers] != 1 || $ports} {
                set named [concat [lmap driver $drivers {pin_name $driver}] [lmap bterm [$net getBTerms] {set _ "port [$bterm getName]"}]]
                if {![llength $named]} {
                    set named {nothing}
                }
                fail "spare input [pin_name $iterm] is on net [$net getName], driven by [join $named {, }], not by a tie"
                continue
            }
            set driver [[lindex $drivers 0] getInst]
            set driver_name [$driver getName]
            if {![regexp "^spare_c${number}_tie\[0-9\]+\$" $driver_name] || [[$driver getMaster] getName] ne $tie_master} {
                fail "spare input [pin_name $iterm] is on net [$net getName], driven by $driver_name ([[$driver getMaster] getName]), not by a tie of spare_c$number"
                continue
            }
            incr tied
        }
    }
}
set tie_nets 0
foreach number [lsort [dict keys $spares]] {
    foreach inst [dict get $spares $number] {
        if {![regexp {^spare_c[0-9]+_tie[0-9]+$} [$inst getName]]} continue
        set output [$inst findITerm $tie_pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fail "tie [$inst getName] drives no net"
            continue
        }
        set net [$output getNet]
        incr tie_nets
        regsub {_tie([0-9]+)$} [$inst getName] {_low\1} net_name
        if {[$net getName] ne $net_name} {
            fail "tie [$inst getName] drives net [$net getName], not $net_name"
        }
        set loads 0
        foreach other [$net getITerms] {
            if {$other eq $output} continue
            set load [$other getInst]
            if {![string match "spare_c${number}_*" [$load getName]] || [regexp {_tie[0-9]+$} [$load getName]]} {
                fail "tie net [$net getName] reaches [pin_name $other], which is not a spare of spare_c$number"
            }
            incr loads
        }
        if {[llength [$net getBTerms]]} {
            fail "tie net [$net getName] reaches port [[lindex [$net getBTerms] 0] getName]"
        }
        if {$loads > $spare_tie_fanout} {
            fail "tie [$inst getName] holds $loads inputs, over $spare_tie_fanout"
        } elseif {!$loads && [dict get $used_by_cluster $number]} {
            puts "spare_cells: note: tie [$inst getName] holds no input, since its spares are in use"
        } elseif {!$loads} {
            fail "tie [$inst getName] holds no input"
        }
    }
}
puts "spare_cells: $tied of $inputs spare inputs on $tie_nets tie nets of their own cluster"

# Check the outputs
# No spare's output may reach anything, so a net that holds the output
# alone is open too.
set outputs 0
set open_outputs 0
foreach number [lsort [dict keys $spares]] {
    foreach inst [dict get $spares $number] {
        if {[regexp {_tie[0-9]+$} [$inst getName]] || [dict exists $used [$inst getName]]} continue
        foreach iterm [signal_pins $inst OUTPUT] {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set reached [concat \
                    [lmap other [$net getITerms] {
                        if {$other eq $iterm} continue
                        pin_name $other
                    }] \
                    [lmap bterm [$net getBTerms] {set _ "port [$bterm getName]"}]]
                if {[llength $reached]} {
                    set more [expr {[llength $reached] > 3 ? " and [expr {[llength $reached] - 3}] more" : ""}]
                    fail "spare output [pin_name $iterm] drives net [$net getName] to [join [lrange $reached 0 2] {, }]$more"
                    continue
                }
            }
            incr open_outputs
        }
    }
}
puts "spare_cells: $open_outputs of $outputs spare outputs open"

# Check the spare flops
# A spare flop is off the scan chains when its SI is tied and its QN open,
# and has no clock when its CLK is tied, which the checks above judge pin
# by pin. Here the flops are named with the net of each pin, so that a
# chain or a clock that reached one reads plainly.
set flops 0
set flops_clean 0
foreach number [lsort [dict keys $spares]] {
    foreach inst [dict get $spares $number] {
        if {![regexp {^spare_c[0-9]+_flop[0-9]+$} [$inst getName]] || [dict exists $used [$inst getName]]} continue
        incr flops
        set clean 1
        foreach {pin what} {CLK "clocked" SI "on a scan chain" SE "scan-enabled"} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "spare flop [$inst getName] has no $pin pin"
                set clean 0
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp "^spare_c${number}_low\[0-9\]+\$" [$net getName]]} {
                fail "spare flop [$inst getName] is $what: $pin on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]"
                set clean 0
            }
        }
        set iterm [$inst findITerm QN]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            fail "spare flop [$inst getName] is on a scan chain or in logic: QN drives net [[$iterm getNet] getName]"
            set clean 0
        }
        incr flops_clean $clean
    }
}
puts "spare_cells: $flops_clean of $flops spare flops with CLK, SE and SI tied and QN open"

# Measure the reach
# A cluster stands at the centre of the box round its cells' boxes, and a
# register's distance is |dx| + |dy| from its centre to the nearest cluster
# centre. A cluster whose cells lie farther than split_note_um from that
# centre is named, since its cells no longer stand together.
set cluster_lines {}
set cluster_centres {}
foreach number [lsort [dict keys $spares]] {
    set members [dict get $spares $number]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set spread 0.0
    set farthest ""
    foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > $spread} {
            set spread $distance
            set farthest [$inst getName]
        }
    }
    lappend cluster_centres [list $cx $cy spare_c$number]
    set spread_um [microns $spread]
    lappend cluster_lines [list spare_c$number [microns $cx] [microns $cy] [llength $members] \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $spread_um]
    if {$spread_um > $split_note_um} {
        puts [format "spare_cells: note: spare_c%s is split, %s stands %.1f um from the cluster's centre" $number $farthest $spread_um]
    }
}
set worst -1.0
set worst_register ""
set worst_cluster ""
set over 0
foreach register $registers {
    lassign [centre $register] x y
    set nearest Inf
    set nearest_cluster ""
    foreach site $cluster_centres {
        lassign $site cx cy name
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $name
        }
    }
    set nearest_um [microns $nearest]
    if {$nearest_um > $reach_limit_um} {
        incr over
        if {$over <= 10} {
            fail [format "register %s is %.2f um from the nearest cluster %s, over %.0f um" \
                [$register getName] $nearest_um $nearest_cluster $reach_limit_um]
        }
    }
    if {$nearest_um > $worst} {
        set worst $nearest_um
        set worst_register [string map {\\ ""} [$register getName]]
        set worst_cluster $nearest_cluster
    }
}
if {$over > 10} {
    fail "[expr {$over - 10}] more registers are over $reach_limit_um um from a cluster"
}
if {![llength $registers]} {
    fail "no registers in $database to measure the reach from"
} else {
    puts [format "spare_cells: worst register %s, %.2f um from %s (limit %.0f um, flow reach %s um)" \
        $worst_register $worst $worst_cluster $reach_limit_um [expr {$spare_reach eq "" ? "unset" : $spare_reach}]]
}

# Add the partitions at the top
# The partition's counts come whole from its own run, or no sum is made.
set overall 0
if {$level eq "cursa_eq"} {
    array set partition [read_partition_figures $partition_figures [concat cells spare_cells [lmap kind [dict keys $kind_counts] {set _ count_$kind}]]]
    set overall 1
    set overall_cells [expr {$cells + $partition_count * $partition(cells)}]
}

# Write the table
# The lines before the first blank one are the figures that the top's run
# reads.
set table [open $table_file w]
puts $table "level $level"
puts $table "cells $cells"
puts $table "spare_cells $spare_count"
puts $table "clusters [dict size $spares]"
puts $table "spares_in_use [dict size $used]"
dict for {kind count} $kind_counts {
    puts $table "count_$kind $count"
}
puts $table ""
puts $table "Spare cells of $level ($database)"
puts $table ""
puts $table "Share: of the level's $cells logic cells (every cell but taps, fill, decap, macros and"
puts $table "partitions, spares included, as layout_targets counts them)."
if {$overall} {
    puts $table "Overall: the top with $partition_count partitions, $overall_cells logic cells."
}
puts $table ""
set rule "======== ======================= ====== ======="
set head [format "%-8s %-23s %6s %7s" Kind Cell Count Share]
if {$overall} {
    append rule " ======= ======="
    append head [format " %7s %7s" Overall Share]
}
set lines {}
set kind_cells [dict merge $spare_kinds [dict create tie $tie_master]]
dict for {kind count} $kind_counts {
    set line [format "%-8s %-23s %6d %6.3f%%" $kind [dict get $kind_cells $kind] $count [expr {100.0 * $count / $cells}]]
    if {$overall} {
        set all [expr {$count + $partition_count * $partition(count_$kind)}]
        append line [format " %7d %6.3f%%" $all [expr {100.0 * $all / $overall_cells}]]
    }
    lappend lines $line
}
set total_line [format "%-8s %-23s %6d %6.3f%%" all "" $spare_count [expr {100.0 * $spare_count / $cells}]]
if {$overall} {
    set overall_spares [expr {$spare_count + $partition_count * $partition(spare_cells)}]
    append total_line [format " %7d %6.3f%%" $overall_spares [expr {100.0 * $overall_spares / $overall_cells}]]
}
puts $table $rule
puts $table $head
puts $table $rule
foreach line $lines {
    puts $table $line
}
puts $table $rule
puts $table $total_line
puts $table $rule
puts $table ""
puts $table "Clusters (centre of the box round the cluster's cells; spread is the farthest cell"
puts $table "centre from it, |dx| + |dy|):"
puts $table ""
puts $table "In use: spares whose output drives logic. Left: the cluster's spares but its ties and those in use."
puts $table ""
set rule "========== ======== ======== ===== ======= ======= ======= ====== ===="
puts $table $rule
puts $table [format "%-10s %8s %8s %5s %7s %7s %7s %6s %4s" Cluster "x um" "y um" Cells "w um" "h um" Spread "In use" Left]
puts $table $rule
foreach line $cluster_lines {
    set number [string range [lindex $line 0] 7 end]
    set ties [llength [lmap inst [dict get $spares $number] {
        if {![regexp {_tie[0-9]+$} [$inst getName]]} continue
        set inst
    }]]
    set in_use [dict get $used_by_cluster $number]
    puts $table [format "%-10s %8.2f %8.2f %5d %7.2f %7.2f %7.2f %6d %4d" {*}$line $in_use \
        [expr {[lindex $line 3] - $ties - $in_use}]]
}
puts $table $rule
puts $table ""
if {[llength $registers]} {
    puts $table [format "Registers: %d, worst %s at %.2f um from %s (limit %.0f um), %d over" \
        [llength $registers] $worst_register $worst $worst_cluster $reach_limit_um $over]
}
close $table

# Print the table's summary
foreach line $lines {
    puts "spare_cells: $line"
}
puts "spare_cells: $total_line"
puts "spare_cells: table in $table_file"

set figure [format "%s %d spares in %d clusters, %.2f%% of %d cells, %d in use" $level $spare_count [dict size $spares] \
    [expr {100.0 * $spare_count / $cells}] $cells [dict size $used]]
if {$overall} {
    append figure [format ", overall %d, %.2f%%" $overall_spares [expr {100.0 * $overall_spares / $overall_cells}]]
}
if {[llength $registers]} {
    append figure [format ", worst register %.2f um from a cluster" $worst]
}
if {$failures} {
    puts "spare_cells: FAIL ($figure, findings: $failures)"
    exit 1
}
puts "spare_cells: PASS ($figure)"
