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
