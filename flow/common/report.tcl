# Stage reports

# Report timing, area and utilization
# Utilization counts cells, taps and macros over the core, fill excluded.
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set cells 0
    set fast_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr fast_cells
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set report [open $build_dir/$stage.summary w]
    puts $report [format "stage %s" $stage]
    puts $report [format "cells %d" $cells]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "tap_area_um2 %.1f" $tap_area]
    puts $report [format "macro_area_um2 %.1f" $macro_area]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "utilization_pct %.2f" $utilization]
    puts $report [format "slvt_pct %.2f" [expr {100.0 * $fast_cells / max($cells, 1)}]]
    puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
    puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
    close $report
    puts [format "%s: %d cells, %.1f um2, utilization %.2f%%, SLVT %.1f%%, WNS %.1f ps, TNS %.1f ps" \
        $stage $cells $cell_area $utilization [expr {100.0 * $fast_cells / max($cells, 1)}] \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]

    report_checks -path_delay max -group_path_count 10 -format end > $build_dir/$stage.ends.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/$stage.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.drv.rpt
    report_design_area
}

# Report the hold buffers against the cell area
# Hold repair names its cells holdN, which lets every later stage count them.
# The macro inputs come first, with their worst hold slack.
proc report_hold_buffers {stage} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hold_area 0.0
    set hold_count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set report [open $build_dir/$stage.hold.rpt w]
    puts $report [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells (limit 10%%)" \
        $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set inputs [get_pins -quiet [$inst getName]/* -filter "direction == input"]
            puts $report "hold at $name, inputs of [$inst getName]:"
            with_output_to_variable text {
                report_checks -path_delay min -to $inputs -corner $name -format slack_only
            }
            puts $report [string trim $text]
        }
        puts $report "hold at $name, every end:"
        with_output_to_variable text {
            report_checks -path_delay min -corner $name -format slack_only
        }
        puts $report [string trim $text]
    }
    close $report
    set summary [open $build_dir/$stage.hold.rpt]
    puts -nonewline [read $summary]
    close $summary
}

# Report the clock at each corner
# Macro clock pins are listed apart, because the tree builder does not count
# them as sinks.
proc report_clock_corners {} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts "clock at $name"
        report_clock_latency -corner $name
        report_clock_skew -corner $name
        report_clock_skew -hold -corner $name
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
                puts "clock pin [get_full_name $pin] at $name"
                report_arrival -scene $name $pin
            }
        }
    }
}

# Report setup and hold at each corner
proc report_corners {stage} {
    global build_dir
    foreach scene [sta::scenes] {
        set name [$scene name]
        set paths $build_dir/$stage.$name.paths.rpt
        with_output_to_variable setup {
            report_checks -path_delay max -corner $name -format slack_only
        }
        with_output_to_variable hold {
            report_checks -path_delay min -corner $name -format slack_only
        }
        regexp {clk\s+(-?[0-9.]+)} $setup -> setup_slack
        regexp {clk\s+(-?[0-9.]+)} $hold -> hold_slack
        puts [format "%s at %s: setup %s ps, hold %s ps" $stage $name $setup_slack $hold_slack]
        report_checks -path_delay max -corner $name -group_path_count 5 -fields {slew cap fanout} > $paths
        report_checks -path_delay min -corner $name -group_path_count 5 -fields {slew cap fanout} >> $paths
        report_tns > $build_dir/$stage.$name.tns.rpt
        report_tns -min >> $build_dir/$stage.$name.tns.rpt
    }
}
