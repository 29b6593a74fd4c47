# Hold-buffer area

set repository [file normalize [file dirname [info script]]/..]
source $repository/scripts/read_layout.tcl
set level [setting CHECK_LEVEL subcarrier_eq]
set database [setting CHECK_DB $repository/build/$level/final.odb]
set check_dir [setting CHECK_DIR $repository/build/checks]
set partition_figures [setting CHECK_PARTITION_FIGURES $check_dir/hold_buffers_subcarrier_eq.txt]
set partition_lef [setting CHECK_PARTITION_LEF $repository/build/subcarrier_eq/subcarrier_eq.lef]
set figures_file $check_dir/hold_buffers_$level.txt
set report_file $check_dir/hold_buffers_$level.rpt
set limit_pct 10.0
set partition_count 4

proc stop {text} {
    puts "hold_buffers: FAIL: $text"
    exit 1
}

# Read the layout
read_level_layout hold_buffers $level $database $partition_figures $partition_lef
file mkdir $check_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell the hold buffers
# Hold repair names every cell it adds holdN, and the flow uses delay cells
# (HB*) for hold alone, so either marks a hold buffer. A spare delay cell
# (spare_*) drives nothing and is no hold buffer, but its area counts among
# the standard cells.
proc is_hold_buffer {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}
proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Count the standard cells
# Standard-cell area leaves out macros, taps, fill and decap.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [area_of $inst]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[is_hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
if {$cell_count == 0} {
    stop "no standard cells in $database"
}
set rams [lsort [lmap inst $macros {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
puts "hold_buffers: $cell_count cells, [llength $rams] RAMs"
if {![llength $rams]} {
    stop "no RAM macros in $database"
}

# Walk back from each RAM input through its hold buffers
# A buffer that feeds several RAM pins is counted once.
set ram_buffers [dict create]
set ram_lines {}
set chains {}
foreach name $rams {
    set ram [$block findInst $name]
    set inputs 0
    set padded 0
    set deepest 0
    set buffers [dict create]
    foreach iterm [$ram getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        incr inputs
        set depth 0
        set chain {}
        while {$net ne "NULL"} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || ![is_hold_buffer $driver]} break
            incr depth
            lappend chain [$driver getName]
            dict set buffers [$driver getName] [area_of $driver]
            set next NULL
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set next [$candidate getNet]
                }
            }
            set net $next
        }
        if {$depth} {
            incr padded
            lappend chains [format "%s/%s %s" [string map {\\ ""} $name] [[$iterm getMTerm] getName] [join $chain " "]]
        }
        set deepest [expr {max($deepest, $depth)}]
    }
    set area [tcl::mathop::+ 0.0 {*}[dict values $buffers]]
    set ram_buffers [dict merge $ram_buffers $buffers]
    lappend ram_lines [format "%-40s %6d %6d %8d %6d %9.2f" [string map {\\ ""} $name] $inputs $padded [dict size $buffers] $deepest $area]
}
set ram_area [tcl::mathop::+ 0.0 {*}[dict values $ram_buffers]]
set ram_count [dict size $ram_buffers]
set level_pct [expr {100.0 * $hold_area / $cell_area}]

# Write the report, RAM inputs first
set report [open $report_file w]
puts $report "Hold buffers of $level ($database)"
puts $report ""
puts $report "In front of RAM inputs:"
puts $report ""
set rule "[string repeat = 40] ====== ====== ======== ====== ========="
puts $report $rule
puts $report [format "%-40s %6s %6s %8s %6s %9s" RAM Inputs Padded Buffers Chain "Area um2"]
puts $report $rule
foreach line $ram_lines {
    puts $report $line
}
puts $report $rule
puts $report ""
puts $report "Buffers at each padded RAM input, the one at the pin first:"
foreach chain $chains {
    puts $report "  $chain"
}
puts $report ""
puts $report [format "RAM inputs: %d buffers, %.2f um2" $ram_count $ram_area]
puts $report [format "Elsewhere: %d buffers, %.2f um2" [expr {$hold_count - $ram_count}] [expr {$hold_area - $ram_area}]]
puts $report [format "All: %d buffers, %.2f um2 of %.2f um2 of standard cells, %.2f%%" \
    $hold_count $hold_area $cell_area $level_pct]
puts $report ""
puts $report "By cell:"
dict for {master count} $hold_masters {
    puts $report [format "  %-28s %6d" $master $count]
}
close $report
foreach line $ram_lines {
    puts "hold_buffers: $line"
}
puts [format "hold_buffers: %s RAM inputs %d buffers, %.2f um2; elsewhere %d buffers, %.2f um2" \
    $level $ram_count $ram_area [expr {$hold_count - $ram_count}] [expr {$hold_area - $ram_area}]]
puts [format "hold_buffers: %s %.2f um2 of %.2f um2, %.2f%% (limit %.0f%%)" \
    $level $hold_area $cell_area $level_pct $limit_pct]

# Keep the figures for the top's run
set figures [open $figures_file w]
puts $figures "level $level"
puts $figures "cell_area_um2 $cell_area"
puts $figures "hold_area_um2 $hold_area"
puts $figures "hold_count $hold_count"
puts $figures "ram_hold_area_um2 $ram_area"
close $figures

set failures 0
if {$level_pct > $limit_pct} {
    puts [format "hold_buffers: FAIL: %s hold buffers are %.2f%% of its cells" $level $level_pct]
    incr failures
}
set figure [format "%s %.2f%%" $level $level_pct]

# Add the four partitions to the top
# The partition's figures must come whole from its own run, or the sum is
# not made.
if {$level eq "cursa_eq"} {
    array set partition [read_partition_figures $partition_figures {cell_area_um2 hold_area_um2 ram_hold_area_um2}]
    set total_cells [expr {$cell_area + $partition_count * $partition(cell_area_um2)}]
    set total_hold [expr {$hold_area + $partition_count * $partition(hold_area_um2)}]
    set total_ram [expr {$ram_area + $partition_count * $partition(ram_hold_area_um2)}]
    set total_pct [expr {100.0 * $total_hold / $total_cells}]
    puts [format "hold_buffers: overall, with %d partitions: %.2f um2 of %.2f um2, %.2f%%, %.2f um2 of it at RAM inputs" \
        $partition_count $total_hold $total_cells $total_pct $total_ram]
    set report [open $report_file a]
    puts $report ""
    puts $report [format "Overall with %d partitions: %.2f um2 of %.2f um2 of standard cells, %.2f%%, %.2f um2 of it at RAM inputs" \
        $partition_count $total_hold $total_cells $total_pct $total_ram]
    close $report
    if {$total_pct > $limit_pct} {
        puts [format "hold_buffers: FAIL: overall hold buffers are %.2f%% of the cells" $total_pct]
        incr failures
    }
    set figure [format "overall %.2f%%, %s" $total_pct $figure]
}

puts "hold_buffers: report in $report_file"
if {$failures} {
    puts "hold_buffers: FAIL ($figure, limit 10%)"
    exit 1
}
puts "hold_buffers: PASS ($figure, limit 10%)"
