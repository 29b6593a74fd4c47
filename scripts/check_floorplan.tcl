# Floorplan and scan check

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "pass: $text"
}

# Targets of the floorplan
array set top_layer_target {subcarrier_eq M6 cursa_eq M7}
set utilization_target 54.0
set utilization_band 2.0
set halo_target 2.0
set macro_orient_target R0
set pin_sides {
    sample_*  LEFT
    symbol_*  RIGHT
    phase_*   RIGHT
    *         BOTTOM
}

set level $::env(LEVEL)
set dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set final_stage finish
# The finish stage writes its layout as final.def
set def_file [expr {$stage eq $final_stage ? "$dir/final.def" : "$dir/$stage.def"}]
puts "check_floorplan: $level, $stage in $dir"

# Read the inputs
foreach file [list $def_file $dir/$stage.summary] {
    if {![file readable $file]} {
        puts "FAIL: missing input $file"
        exit 1
    }
}
source $::env(FLOW_DIR)/$level/setup.tcl
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs [kit_macro_lef $macros]] {
    read_lef $file
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the stage summary
# Every line is a name and a number, and anything else stops the check.
set summary [open $dir/$stage.summary]
set line_number 0
foreach line [split [read $summary] "\n"] {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[regexp {^([a-z_0-9]+) ([-+0-9.eE]+)$} $line -> name value] && [string is double $value]} {
        set figure($name) $value
    } elseif {[regexp {^stage ([a-z]+)$} $line -> name]} {
        set figure(stage) $name
    } else {
        puts "FAIL: $stage.summary:$line_number: unparsed line '$line'"
        exit 1
    }
}
close $summary
foreach name {utilization_pct wns_ps tns_ps cells} {
    if {![info exists figure($name)]} {
        puts "FAIL: $stage.summary has no $name"
        exit 1
    }
}

# Measure utilization from the layout
# Cells, taps and macros count over the core, and fill does not.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros_found {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros_found $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $figure(utilization_pct)) > 0.1} {
    fail [format "utilization %.2f%% differs from the summary's %.2f%%" $utilization $figure(utilization_pct)]
}
if {$stage eq $final_stage} {
    if {abs($utilization - $utilization_target) > $utilization_band} {
        fail [format "utilization %.2f%% is outside %.0f%% +- %.0f" $utilization $utilization_target $utilization_band]
    } else {
        pass [format "utilization %.2f%%" $utilization]
    }
} else {
    puts [format "note: utilization %.2f%% at %s, held to %.0f%% +- %.0f on the final layout" \
        $utilization $stage $utilization_target $utilization_band]
}

# Check the macros
# Each is in R0, on the site grid, within a row of the core's south edge,
# with every signal pin centred on a track of the kit's own grid, and no
# cell enters its halo.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $kit_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
if {$level eq "subcarrier_eq" && [llength $macros_found] != 2} {
    fail "found [llength $macros_found] macros, expected 2 capture RAMs"
}

# Read the kit's track grid
# Each layer's grid in the layout must start and step as the kit lays it.
set kit_grid [dict create]
set tracks_file [open $kit_tracks]
foreach line [split [read $tracks_file] "\n"] {
    if {[regexp {^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
            $line -> layer x_offset x_pitch y_offset y_pitch]} {
        if {![dict exists $kit_grid $layer]} {
            dict set kit_grid $layer [lmap value [list $x_offset $x_pitch $y_offset $y_pitch] {expr {round($value * $dbu)}}]
        }
    }
}
close $tracks_file
if {![dict size $kit_grid]} {
    fail "no track grid read from $kit_tracks"
}
set moved 0
dict for {layer_name pattern} $kit_grid {
    lassign $pattern x_offset x_pitch y_offset y_pitch
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer_name"
        incr moved
        continue
    }
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    if {$y_origin % $y_pitch != $y_offset % $y_pitch || $y_step != $y_pitch
            || $x_origin % $x_pitch != $x_offset % $x_pitch || $x_step != $x_pitch} {
        fail "the $layer_name tracks are moved off the kit's grid"
        incr moved
    }
}
if {!$moved} {
    pass "tracks on the kit's grid"
}
proc on_track {position origin step} {
    expr {(($position - $origin) % $step + $step) % $step == 0}
}
set halo [expr {round($halo_target * $dbu)}]
foreach macro $macros_found {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne $macro_orient_target} {
        fail "macro $name is in [$macro getOrient], not $macro_orient_target"
    }
    if {![$macro isFixed]} {
        fail "macro $name is not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        fail "macro $name is off the site grid"
    }
    if {$level eq "subcarrier_eq" && ([$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $row_height)} {
        fail "macro $name is not within a row of the core's south edge"
    }
    set off_track 0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set layer_name [$layer getName]
                if {![dict exists $kit_grid $layer_name]} {
                    fail "macro $name has pins on $layer_name, which has no kit grid"
                    continue
                }
                lassign [dict get $kit_grid $layer_name] x_offset x_pitch y_offset y_pitch
                set master [$macro getMaster]
                set x_centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {[$macro getOrient] in {MY R180}} { set x_centre [expr {[$master getWidth] - $x_centre}] }
                if {[$macro getOrient] in {MX R180}} { set y_centre [expr {[$master getHeight] - $y_centre}] }
                set x_centre [expr {[$box xMin] + $x_centre}]
                set y_centre [expr {[$box yMin] + $y_centre}]
                incr pins
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    if {![on_track $y_centre $y_offset $y_pitch]} { incr off_track }
                } else {
                    if {![on_track $x_centre $x_offset $x_pitch]} { incr off_track }
                }
            }
        }
    }
    if {$off_track} {
        fail "$off_track of $pins signal pin shapes of $name are off the kit's tracks"
    }
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the ${halo_target} um halo of $name"
    } else {
        pass "macro $name in [$macro getOrient], halo clear"
    }
}

# Check the pin sides
set die [$block getDieArea]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        fail "pin $name is not placed"
        incr wrong
        continue
    }
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side LEFT }
    if {[$box xMax] >= [$die xMax]} { set side RIGHT }
    if {[$box yMin] <= [$die yMin]} { set side BOTTOM }
    if {[$box yMax] >= [$die yMax]} { set side TOP }
    foreach {pattern wanted} $pin_sides {
        if {[string match $pattern $name]} break
    }
    if {$side ne $wanted} {
        fail "pin $name is on the [expr {$side eq "" ? "inside" : $side}] side, not $wanted"
        incr wrong
    }
}
if {!$wrong} {
    pass "[llength [$block getBTerms]] pins on their sides"
}

# Check the routing layers
set before $failures
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne $top_layer_target($level)} {
    fail "signal routing ends on $top_layer, not $top_layer_target($level)"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer_target($level)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                fail "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
if {$failures == $before} {
    pass "routing layers end on $top_layer"
}

# Check the scan chains
# Every flop but the spares is an SDFH on a chain from scan_in[j] to scan_out[j], links may
# pass buffers and inverters, and every SE is driven from scan_en.
proc through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[through_buffers [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc buffered_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return "" }
        set net $input
    }
}

# Spare flops stay off the chains, and the spare check judges them
set flops {}
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] && ![string match ICG* $master]} {
        if {![string match SDFH* $master]} {
            fail "flop [$inst getName] is a $master, not a scan flop"
        } else {
            lappend flops $inst
        }
    }
}
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { incr chains }
}
if {$chains != $scan_chain_count} {
    fail "$chains scan inputs, expected $scan_chain_count chains"
}
set on_chain 0
for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended ""
    set seen {}
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { set ended [$bterm getName] }
            }
            if {$ended eq ""} {
                set source [buffered_source $net]
                foreach bterm [$block getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [buffered_source [$bterm getNet]] eq $source && [string match scan_out* [$bterm getName]]} {
                        set ended [$bterm getName]
                    }
                }
            }
            break
        }
        if {[dict exists $seen [$next getName]]} {
            fail "chain $index loops at [$next getName]"
            break
        }
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] ends at '$ended', not scan_out\[$index\]"
    } else {
        pass "chain $index: $length flops"
    }
    incr on_chain $length
}
if {$on_chain != [llength $flops]} {
    fail "$on_chain of [llength $flops] scan flops are on a chain"
}
set loose 0
foreach flop $flops {
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL" || [buffered_source $net] ne "scan_en"} { incr loose }
}
if {$loose} {
    fail "$loose scan flops have SE off scan_en"
} else {
    pass "[llength $flops] scan flops, SE on scan_en"
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures findings"
    exit 1
}
puts "check_floorplan: PASS"
