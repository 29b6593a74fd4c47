# Setup paths by unit and stage

source [file dirname [info script]]/settings.tcl
set label path_table
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl

set stage [setting PATH_STAGE]
set margin [setting PATH_MARGIN 0]
set spef [setting PATH_SPEF none]
set out_file [setting PATH_OUT]
set area_ceiling [setting PATH_AREA_CEILING none]
readable $build_dir/$stage.odb

# Load the stage at the slow corner
# Behind the clock tree the clocks are propagated, and the port budgets
# count from the registers' mean arrival, as in the stages themselves.
load_stage $stage
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
}
load_constraints
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {$spef ne "none"} {
    read_spef [readable $spef]
    set parasitics "[file tail $spef]"
} elseif {$stage in {floorplan place cts}} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
}
puts "path_table: $level$grade_suffix $stage at $corner, $parasitics, endpoints under $margin ps"

# Class of an endpoint
# Registers go by unit, and the butterfly's by pipeline stage. A path that
# starts or ends on a macro pin is a RAM path, and one on a port an I/O path.
set fir_stages {product stage1 partial stage2 sum stage3 symbol stage4 stage_valid valid}
proc pin_class {pin} {
    global fir_stages
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
        return [expr {[string match u_subcarrier* $name] ? "partition" : "ram"}]
    }
    set unit [lindex [split $name .] 0]
    if {$unit eq "u_butterfly_fir"} {
        foreach {base fir_stage} $fir_stages {
            if {[string match "u_butterfly_fir.$base*" $name]} {
                return "butterfly $fir_stage"
            }
        }
    }
    if {[string match u_subcarrier* $unit]} {
        return partition
    }
    return [expr {[string match u_* $unit] ? [string range $unit 2 end] : "other"}]
}
proc path_class {start end} {
    set from [pin_class $start]
    set to [pin_class $end]
    if {$to eq "ram" || $from eq "ram"} {
        return [expr {$to eq "ram" ? "RAM write" : "RAM read to [expr {$to eq "port" ? "output" : $to}]"}]
    }
    if {$to eq "port"} {
        return "output from $from"
    }
    if {$from eq "port"} {
        return "input to $to"
    }
    return $to
}

# Collect the worst path to each endpoint under the margin
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
set classes {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]

    # Count the cells on the path and the SLVT ones among them
    set depth 0
    set fast 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell eq $previous} continue
        set previous $cell
        incr depth
        if {[string match *_SL [get_property [get_lib_cells -of_objects [get_cells $cell]] name]]} {
            incr fast
        }
    }

    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 negative 0 worst 1e30 depth 0 cells 0 fast 0 start "" end ""]
    }
    set entry [dict get $classes $class]
    dict incr entry count
    if {$slack < 0} {
        dict incr entry negative
    }
    dict incr entry cells $depth
    dict incr entry fast $fast
    if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry depth $depth
        dict set entry start [get_full_name $start]
        dict set entry end [get_full_name $end]
    }
    dict set classes $class $entry
}

# Cell area of the level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Write the table, worst class first
set report [open $out_file w]
puts $report "Setup paths of $level$grade_suffix at $stage, $corner, $parasitics, [llength $paths] endpoints under $margin ps"
puts $report [format "cell area %.1f um2%s" $cell_area \
    [expr {$area_ceiling eq "none" ? "" : [format " against %.1f um2" $area_ceiling]}]]
puts $report ""
puts $report [format "%-28s %6s %6s %8s %6s %6s  %s" class under "< 0" worst depth SLVT "worst path"]
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [dict get $classes $class worst] }]]
foreach item $order {
    set class [lindex $item 0]
    set entry [dict get $classes $class]
    puts $report [format "%-28s %6d %6d %8.1f %6d %5.0f%%  %s -> %s" $class [dict get $entry count] \
        [dict get $entry negative] [dict get $entry worst] [dict get $entry depth] \
        [expr {100.0 * [dict get $entry fast] / max(1, [dict get $entry cells])}] \
        [dict get $entry start] [dict get $entry end]]
}
close $report

set worst [expr {[llength $order] ? [format "%.1f ps in %s" [lindex $order 0 1] [lindex $order 0 0]] : "none"}]
puts [format "path_table: %d endpoints under %s ps in %d classes, worst %s, cell area %.1f um2, table in %s" \
    [llength $paths] $margin [dict size $classes] $worst $cell_area $out_file]
