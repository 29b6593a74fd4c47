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
    set source [open $partition_figures]
    set number 0
    foreach line [split [read $source] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^level (\S+)$} $line -> name]} {
            set partition(level) $name
        } elseif {[regexp {^([a-z_0-9]+) ([0-9.eE+-]+)$} $line -> name value] && [string is double -strict $value]} {
            set partition($name) $value
        } else {
            stop "[file tail $partition_figures]:$number: unparsed line '$line'"
        }
    }
    close $source
    foreach name {level cells slvt_cells} {
        if {![info exists partition($name)]} {
            stop "[file tail $partition_figures] has no $name"
        }
    }
    if {$partition(level) ne "subcarrier_eq"} {
        stop "[file tail $partition_figures] is for $partition(level), not subcarrier_eq"
    }
    set total [expr {$cells + $partition_count * $partition(cells)}]
    set total_slvt [expr {$slvt_cells + $partition_count * $partition(slvt_cells)}]
    set total_pct [expr {100.0 * $total_slvt / $total}]
    puts [format "layout_targets: overall SLVT %d of %d cells, %.2f%% (limit %.0f%%)" \
        [expr {round($total_slvt)}] [expr {round($total)}] $total_pct $slvt_limit_pct]
    if {$total_pct > $slvt_limit_pct} {
        fail [format "overall SLVT share %.2f%% is over %.0f%%" $total_pct $slvt_limit_pct]
    }
    set figure [format "overall SLVT %.2f%%, %s" $total_pct $figure]

    # Measure the channels
    # Each side of a partition faces either another partition, across the
    # row or vertical channel, or the die edge, across a column or the edge
    # margin. The gap to the nearest of these is the channel's width.
    if {[llength $partitions] != $partition_count} {
        stop "found [llength $partitions] partitions, expected $partition_count"
    }
    set die [$block getDieArea]
    set widest 0.0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
        set box [$inst getBBox]
        set gaps [dict create \
            west [microns [expr {[$box xMin] - [$die xMin]}]] \
            east [microns [expr {[$die xMax] - [$box xMax]}]] \
            south [microns [expr {[$box yMin] - [$die yMin]}]] \
            north [microns [expr {[$die yMax] - [$box yMax]}]]]
        set faces [dict create west "die edge" east "die edge" south "die edge" north "die edge"]
        foreach other $partitions {
            if {$other eq $inst} continue
            set facing [$other getBBox]
            if {[$facing xMin] < [$box xMax] && [$facing xMax] > [$box xMin] && [$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin]} {
                fail "[$inst getName] overlaps [$other getName]"
                continue
            }
            set rows_overlap [expr {[$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin]}]
            set columns_overlap [expr {[$facing xMin] < [$box xMax] && [$facing xMax] > [$box xMin]}]
            set candidates {}
            if {$rows_overlap && [$facing xMin] >= [$box xMax]} {
                lappend candidates east [microns [expr {[$facing xMin] - [$box xMax]}]]
            }
            if {$rows_overlap && [$facing xMax] <= [$box xMin]} {
                lappend candidates west [microns [expr {[$box xMin] - [$facing xMax]}]]
            }
            if {$columns_overlap && [$facing yMin] >= [$box yMax]} {
                lappend candidates north [microns [expr {[$facing yMin] - [$box yMax]}]]
            }
            if {$columns_overlap && [$facing yMax] <= [$box yMin]} {
                lappend candidates south [microns [expr {[$box yMin] - [$facing yMax]}]]
            }
            foreach {side gap} $candidates {
                if {$gap < [dict get $gaps $side]} {
                    dict set gaps $side $gap
                    dict set faces $side [$other getName]
                }
            }
        }
        foreach side {west east south north} {
            set gap [dict get $gaps $side]
            set widest [expr {max($widest, $gap)}]
            puts [format "layout_targets: %s %s to %s: %.3f um" [$inst getName] $side [dict get $faces $side] $gap]
            if {$gap > $channel_limit_um} {
                fail [format "channel %s of %s to %s is %.3f um, over %.0f um" \
                    $side [$inst getName] [dict get $faces $side] $gap $channel_limit_um]
            }
        }
    }
    append figure [format ", widest channel %.3f um" $widest]
}

if {$failures} {
    puts "layout_targets: FAIL ($figure, findings: $failures)"
    exit 1
}
puts "layout_targets: PASS ($figure)"
