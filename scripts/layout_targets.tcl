# Layout targets of the final layout

set repository [file normalize [file dirname [info script]]/..]
source $repository/scripts/read_layout.tcl
set level [setting CHECK_LEVEL subcarrier_eq]
set database [setting CHECK_DB $repository/build/$level/final.odb]
set check_dir [setting CHECK_DIR $repository/build/checks]
set partition_figures [setting CHECK_PARTITION_FIGURES $check_dir/layout_targets_subcarrier_eq.txt]
set partition_lef [setting CHECK_PARTITION_LEF $repository/build/subcarrier_eq/subcarrier_eq.lef]
set figures_file $check_dir/layout_targets_$level.txt
set slvt_limit_pct 32.0
set utilization_target_pct 54.0
set utilization_band_pct 2.0
set channel_limit_um 12.0
set aspect_min 1.8
set aspect_max 2.2
set channel_macros {fakeregfile_128x64 "register file" fakeram7_64x28 "tap store RAM"}
set channel_macro_counts {fakeregfile_128x64 4 fakeram7_64x28 2}
set partition_supply_layer M6
set partition_count 4

set failures 0
proc fail {text} {
    puts "layout_targets: FAIL: $text"
    incr ::failures
}
proc stop {text} {
    puts "layout_targets: FAIL: $text"
    exit 1
}

# Compare boxes
# A box is a list of xMin yMin xMax yMax. Boxes that only touch do not
# overlap.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Read the layout
read_level_layout layout_targets $level $database $partition_figures $partition_lef
file mkdir $check_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}

# Count cells and areas
# Taps, fill and decap are no logic cells. Utilization counts cells, taps
# and macros over the core, and fill and decap not.
set cells 0
set slvt_cells 0
set used_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        if {$name eq "subcarrier_eq"} {
            lappend partitions $inst
        }
        continue
    }
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    } elseif {![string match *_L $name]} {
        fail "cell [$inst getName] is a $name, of neither LVT nor SLVT"
    }
}
if {!$cells} {
    stop "no logic cells in $database"
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
puts [format "layout_targets: %s SLVT %d of %d cells, %.2f%% (limit %.0f%%)" $level $slvt_cells $cells $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
    fail [format "%s SLVT share %.2f%% is over %.0f%%" $level $slvt_pct $slvt_limit_pct]
}
set figure [format "%s SLVT %.2f%%" $level $slvt_pct]

if {$level eq "subcarrier_eq"} {
    # Judge the partition's utilization
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    if {$core_area <= 0} {
        stop "the core of $database is empty"
    }
    set utilization [expr {100.0 * $used_area / $core_area}]
    puts [format "layout_targets: utilization %.2f%% of %.1f um2 (target %.0f%% +- %.0f)" \
        $utilization $core_area $utilization_target_pct $utilization_band_pct]
    if {abs($utilization - $utilization_target_pct) > $utilization_band_pct} {
        fail [format "utilization %.2f%% is outside %.0f%% +- %.0f" $utilization $utilization_target_pct $utilization_band_pct]
    }
    append figure [format ", utilization %.2f%%" $utilization]

    # Keep the supply within the partition's layers
    # Signal and clock layers are judged at sign-off. The supply wires and
    # pins must stay at or below M6 as well, so that the top's M7 crosses the
    # partition freely.
    set tech [[ord::get_db] getTech]
    set highest [[$tech findLayer $partition_supply_layer] getRoutingLevel]
    set supply_shapes 0
    set above [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                incr supply_shapes
                set layer [$shape getTechLayer]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {$via ne "NULL"} {
                        set layer [$via getTopLayer]
                    }
                }
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                    dict incr above "[$net getName] [$layer getName]"
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                        dict incr above "pin [$bterm getName] [$layer getName]"
                    }
                }
            }
        }
    }
    if {!$supply_shapes} {
        stop "no supply wires in $database"
    }
    if {[dict size $above]} {
        dict for {what count} $above {
            fail "$count supply shapes of $what are above $partition_supply_layer"
        }
    } else {
        puts "layout_targets: $supply_shapes supply shapes, none above $partition_supply_layer"
    }

    # Keep the figures for the top's run
    set figures [open $figures_file w]
    puts $figures "level $level"
    puts $figures "cells $cells"
    puts $figures "slvt_cells $slvt_cells"
    puts $figures "utilization_pct $utilization"
    close $figures
}

if {$level eq "cursa_eq"} {
    # Add the four partitions to the Vt mix
    array set partition [read_partition_figures $partition_figures {cells slvt_cells}]
    set total [expr {$cells + $partition_count * $partition(cells)}]
    set total_slvt [expr {$slvt_cells + $partition_count * $partition(slvt_cells)}]
    set total_pct [expr {100.0 * $total_slvt / $total}]
    puts [format "layout_targets: overall SLVT %d of %d cells, %.2f%% (limit %.0f%%)" \
        [expr {round($total_slvt)}] [expr {round($total)}] $total_pct $slvt_limit_pct]
    if {$total_pct > $slvt_limit_pct} {
        fail [format "overall SLVT share %.2f%% is over %.0f%%" $total_pct $slvt_limit_pct]
    }
    set figure [format "overall SLVT %.2f%%, %s" $total_pct $figure]

    # Check the partitions
    if {[llength $partitions] != $partition_count} {
        stop "found [llength $partitions] partitions, expected $partition_count"
    }
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
    foreach inst $partitions {
        set box [$inst getBBox]
        set partition_box($inst) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![inside $partition_box($inst) $die_box]} {
            fail "[$inst getName] is not inside the die"
        }
    }
    foreach inst $partitions {
        foreach other [lrange $partitions [expr {[lsearch $partitions $inst] + 1}] end] {
            if {[overlaps $partition_box($inst) $partition_box($other)]} {
                fail "[$inst getName] overlaps [$other getName]"
            }
        }
    }

    # Sort the partitions into rows and columns
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $partitions {
        lassign $partition_box($inst) x0 y0 x1 y1
        set x_sum [expr {$x_sum + $x0 + $x1}]
        set y_sum [expr {$y_sum + $y0 + $y1}]
    }
    set x_middle [expr {$x_sum / (2 * $partition_count)}]
    set y_middle [expr {$y_sum / (2 * $partition_count)}]
    foreach inst $partitions {
        lassign $partition_box($inst) x0 y0 x1 y1
        set place "[expr {$y0 + $y1 < 2 * $y_middle ? "south" : "north"}] [expr {$x0 + $x1 < 2 * $x_middle ? "west" : "east"}]"
        if {[info exists placed($place)]} {
            stop "[$placed($place) getName] and [$inst getName] are both $place, so the partitions are not in two rows and two columns"
        }
        set placed($place) $inst
        set edges($place) [lmap value $partition_box($inst) {microns $value}]
    }

    # Measure the die
    lassign [lmap value $die_box {microns $value}] die_x0 die_y0 die_x1 die_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    if {$die_width <= 0 || $die_height <= 0} {
        stop "the die of $database is empty"
    }
    set aspect [expr {$die_width / $die_height}]
    puts [format "layout_targets: die %.3f by %.3f um, aspect %.3f (%.1f to %.1f)" \
        $die_width $die_height $aspect $aspect_min $aspect_max]
    if {$aspect < $aspect_min || $aspect > $aspect_max} {
        fail [format "die aspect %.3f is outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
    }

    # Read the die-area goal
    # The goal is taken from the top's limits, so that its figure stands in
    # one place.
    set limits [setting CHECK_LIMITS $repository/signoff/cursa_eq.limits.toml]
    if {![file readable $limits]} {
        stop "missing input $limits"
    }
    set source [open $limits]
    set table ""
    set goal {}
    set die_area_goal ""
    foreach line [concat [split [read $source] "\n"] {{[end]}}] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[regexp {^\[+([^]]+)\]+$} $line -> name]} {
            if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2" && [dict exists $goal max]} {
                set die_area_goal [dict get $goal max]
            }
            set table $name
            set goal {}
        } elseif {$table eq "goal" && [regexp {^([a-z_]+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
            dict set goal $key $value
        }
    }
    close $source
    if {![string is double -strict $die_area_goal]} {
        stop "[file tail $limits] has no die_area_um2 goal with a maximum"
    }

    # Judge the die area
    set die_area [expr {$die_width * $die_height}]
    puts [format "layout_targets: die area %.1f um2 (goal at most %.0f um2)" $die_area $die_area_goal]
    if {$die_area > $die_area_goal} {
        fail [format "die area %.1f um2 is over %.0f um2" $die_area $die_area_goal]
    }
    set figure [format "%s, aspect %.3f, die %.1f um2" $figure $aspect $die_area]

    # Measure the channels
    # A channel is as wide as its widest gap, taken between the partitions
    # on either side of it or between a partition and the die edge.
    set channels [dict create]
    foreach channel {"west column" "vertical channel" "row channel" "east column" "south margin" "north margin"} {
        dict set channels $channel {}
    }
    foreach row {south north} {
        lassign $edges($row west) west_x0 - west_x1 -
        lassign $edges($row east) east_x0 - east_x1 -
        set west [$placed($row west) getName]
        set east [$placed($row east) getName]
        dict lappend channels "west column" $west [expr {$west_x0 - $die_x0}]
        dict lappend channels "vertical channel" "$west to $east" [expr {$east_x0 - $west_x1}]
        dict lappend channels "east column" $east [expr {$die_x1 - $east_x1}]
    }
    foreach column {west east} {
        lassign $edges(south $column) - south_y0 - south_y1
        lassign $edges(north $column) - north_y0 - north_y1
        set south [$placed(south $column) getName]
        set north [$placed(north $column) getName]
        dict lappend channels "row channel" "$south to $north" [expr {$north_y0 - $south_y1}]
        dict lappend channels "south margin" $south [expr {$south_y0 - $die_y0}]
        dict lappend channels "north margin" $north [expr {$die_y1 - $north_y1}]
    }
    set widest 0.0
    dict for {channel gaps} $channels {
        set width [tcl::mathfunc::max {*}[dict values $gaps]]
        set widest [expr {max($widest, $width)}]
        set parts [lmap {where gap} $gaps {format "%s %.3f" $where $gap}]
        puts [format "layout_targets: %s %.3f um (%s, limit %.0f um)" $channel $width [join $parts ", "] $channel_limit_um]
        if {$width > $channel_limit_um} {
            fail [format "%s is %.3f um wide, over %.0f um" $channel $width $channel_limit_um]
        }
    }
    append figure [format ", widest channel %.3f um" $widest]

    # Find the macros in the channels
    set west_inner [tcl::mathfunc::min [lindex $edges(south west) 0] [lindex $edges(north west) 0]]
    set middle_west [tcl::mathfunc::max [lindex $edges(south west) 2] [lindex $edges(north west) 2]]
    set middle_east [tcl::mathfunc::min [lindex $edges(south east) 0] [lindex $edges(north east) 0]]
    set east_inner [tcl::mathfunc::max [lindex $edges(south east) 2] [lindex $edges(north east) 2]]
    set row_south [tcl::mathfunc::max [lindex $edges(south west) 3] [lindex $edges(south east) 3]]
    set row_north [tcl::mathfunc::min [lindex $edges(north west) 1] [lindex $edges(north east) 1]]
    set strips [list \
        "west column" [list $die_x0 $die_y0 $west_inner $die_y1] \
        "vertical channel" [list $middle_west $die_y0 $middle_east $die_y1] \
        "east column" [list $east_inner $die_y0 $die_x1 $die_y1] \
        "row channel" [list $die_x0 $row_south $die_x1 $row_north]]
    set found [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        set master [[$inst getMaster] getName]
        if {![dict exists $channel_macros $master]} continue
        dict incr found $master
        set kind [dict get $channel_macros $master]
        set box [$inst getBBox]
        set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set clear 1
        if {![inside $macro_box $die_box]} {
            fail "$kind [$inst getName] sticks out of the die"
            set clear 0
        }
        foreach other $partitions {
            if {[overlaps $macro_box $partition_box($other)]} {
                fail "$kind [$inst getName] overlaps [$other getName]"
                set clear 0
            }
        }
        if {!$clear} continue
        set where "the channels"
        foreach {strip strip_box} $strips {
            if {[inside [lmap value $macro_box {microns $value}] $strip_box]} {
                set where "the $strip"
                break
            }
        }
        puts "layout_targets: $kind [$inst getName] ([$inst getOrient]) in $where"
    }
    dict for {master kind} $channel_macros {
        set count [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        set expected [dict get $channel_macro_counts $master]
        if {$count != $expected} {
            fail "found $count of $master, expected $expected"
        }
    }
}

if {$failures} {
    puts "layout_targets: FAIL ($figure, findings: $failures)"
    exit 1
}
puts "layout_targets: PASS ($figure)"
