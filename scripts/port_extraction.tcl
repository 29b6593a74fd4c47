# Partition port timing on two extractions

source [file join [file dirname [info script]] .. flow common kit.tcl]

set label port_extraction
source [file join [file dirname [info script]] settings.tcl]

set step [setting PORT_STEP session]
set out_dir [setting PORT_OUT]
set corners [setting PORT_CORNERS {SS FF TT}]
set extractions {flow signoff}
set port_groups {sample_* phase_* tap_* capture_start symbol_* gradient_* capture_short scan_* rst_n}
set macros {fakeram7_64x28}

# Time one corner on one extraction
proc time_session {} {
  global corner extraction out_dir port_groups macros kit_tech_lef kit_cell_lefs
  set netlist [readable [setting PORT_NETLIST]]
  set spef [readable [setting PORT_SPEF]]
  set sdc_files [lmap file [setting PORT_SDC] {readable $file}]
  puts "port_extraction: $corner on the $extraction extraction, [file tail $netlist] with $spef"

  # Remove the figures of an earlier session
  # The table must never pair this session's inputs with an older file.
  set file_name $out_dir/${corner}_$extraction.tsv
  file delete $file_name

  # Read the cells of the corner and link the netlist
  read_lef [readable $kit_tech_lef]
  foreach file [concat $kit_cell_lefs [kit_macro_lef $macros]] {
    read_lef [readable $file]
  }
  foreach file [concat [kit_liberty $corner] [kit_macro_liberty $macros]] {
    read_liberty [readable $file]
  }
  read_verilog $netlist
  link_design subcarrier_eq

  # Refuse cells without a timing view
  set unknown {}
  foreach cell [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $cell] ne ""} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
    lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] instances have no Liberty cell, first [lindex $unknown 0]"
  }

  # Read the parasitics ahead of the constraints
  # at_mean_arrival then picks its reference register on this extraction's
  # clock tree, as the sign-off command does. The views read them after the
  # constraints, which moves the reference but not a single arc.
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> count]} {
    fail "unparsed annotation report of $spef"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "$spef leaves [llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 2]"
  }
  puts "port_extraction: parasitics on every loaded net, $count drivers without a load have none"

  # Constrain the function mode as the views do
  set ::clock_tree_built 1
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach file $sdc_files {
    read_sdc $file
  }
  if {![llength [all_clocks]]} {
    fail "the constraints create no clock"
  }
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]
  puts "port_extraction: clk period [format %g $period] ps from [join [lmap file $sdc_files {file tail $file}] {, }]"

  # Measure each group of ports
  # An input's port time is its required time at the pin and an output's
  # is its arrival at the pin, both counted from the clk edge at the clock
  # port, so the difference between extractions is that of the view's arc.
  set rows {}
  set paths_text ""
  foreach group $port_groups {
    if {![llength [get_ports -quiet $group]]} {
      fail "no port matches $group"
    }
    foreach {direction option kind} {in -from input out -to output} {
      set members [get_ports -quiet $group -filter "direction == $kind"]
      if {![llength $members]} continue
      set figures {}
      foreach side {max min} {
        set paths [find_timing_paths $option $members -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
          fail "no $side path $option $group ($direction)"
        }
        set worst [lindex $paths 0]
        foreach path $paths {
          if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
          }
        }
        set slack [get_property $worst slack]
        if {$direction eq "in"} {
          set arrival [get_property [lindex [get_property $worst points] 0] arrival]
          set port_time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        } else {
          set port_time [output_arrival $members $side]
        }
        lappend figures $slack $port_time
        with_output_to_variable text {
          report_checks $option $members -path_delay $side -digits 2
        }
        append paths_text "$group $direction, $side\n$text\n"
      }
      lassign $figures setup late hold early
      lappend rows [list $group $direction {*}[lmap value [list $setup $hold $late $early] {format %.3f $value}]]
      puts [format "port_extraction: %-14s %-3s setup %7.1f ps, hold %7.1f ps, port time %7.1f ps late, %7.1f ps early" \
        $group $direction $setup $hold $late $early]
    }
  }

  # Write the session's figures
  file mkdir $out_dir
  set out [open $file_name w]
  puts $out "# netlist\t$netlist"
  puts $out "# parasitics\t$spef"
  puts $out "# constraints\t[join $sdc_files { }]"
  puts $out "# period\t[format %g $period]"
  foreach row $rows {
    puts $out [join $row "\t"]
  }
  close $out
  set out [open $out_dir/${corner}_$extraction.rpt w]
  puts -nonewline $out $paths_text
  close $out
  puts "port_extraction: $corner $extraction figures in $file_name"
}

# Find the latest or earliest arrival of a clk rise at output ports
proc output_arrival {ports side} {
  set found {}
  foreach port $ports {
    with_output_to_variable text {report_arrival -digits 3 $port}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$side eq "max"} {
      lappend found [expr {max($rise_late, $fall_late)}]
    } else {
      lappend found [expr {min($rise_early, $fall_early)}]
    }
  }
  if {![llength $found]} {
    fail "no clk arrival at [get_full_name [lindex $ports 0]] and its group"
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

# Read one session's figures
proc read_session {corner extraction} {
  global out_dir
  set file_name [readable $out_dir/${corner}_$extraction.tsv]
  set source [open $file_name]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set inputs {}
  set figures {}
  foreach line $lines {
    set fields [split $line "\t"]
    if {[regexp {^# (\S+)$} [lindex $fields 0] -> key] && [llength $fields] == 2} {
      dict set inputs $key [lindex $fields 1]
      continue
    }
    if {[llength $fields] != 6} {
      fail "$file_name: unreadable line '$line'"
    }
    lassign $fields group direction setup hold late early
    foreach value [list $setup $hold $late $early] {
      if {![string is double -strict $value]} {
        fail "$file_name: '$value' is not a number in '$line'"
      }
    }
    dict set figures "$group $direction" [list $setup $hold $late $early]
  }
  if {![dict size $figures]} {
    fail "$file_name holds no port group"
  }
  return [list $inputs $figures]
}

# Set both extractions side by side and name the largest difference
proc write_table {} {
  global corners extractions out_dir
  set table_file $out_dir/port_extraction.txt
  set lines {}
  set header {}
  set largest {}
  foreach corner $corners {
    foreach extraction $extractions {
      lassign [read_session $corner $extraction] inputs($extraction) figures($extraction)
      foreach key {netlist parasitics constraints period} {
        if {![dict exists $inputs($extraction) $key]} {
          fail "${corner}_$extraction.tsv does not name its $key"
        }
        lappend header [format "%-6s %-8s %-12s %s" $corner $extraction $key [dict get $inputs($extraction) $key]]
      }
    }
    if {[dict get $inputs(flow) constraints] ne [dict get $inputs(signoff) constraints]} {
      fail "$corner: the two extractions were timed with different constraints"
    }
    if {[lsort [dict keys $figures(flow)]] ne [lsort [dict keys $figures(signoff)]]} {
      fail "$corner: the two extractions report different port groups"
    }
    set corner_largest {}
    dict for {key flow} $figures(flow) {
      set signoff [dict get $figures(signoff) $key]
      lassign $key group direction
      foreach {index check} {0 setup 1 hold} {
        set slack_flow [lindex $flow $index]
        set slack_signoff [lindex $signoff $index]
        set time_flow [lindex $flow [expr {$index + 2}]]
        set time_signoff [lindex $signoff [expr {$index + 2}]]
        set slack_change [expr {$slack_signoff - $slack_flow}]
        set time_change [expr {$time_signoff - $time_flow}]
        lappend lines [format "%-6s %-14s %-3s %-5s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" $corner $group $direction $check \
          $slack_flow $slack_signoff $slack_change $time_flow $time_signoff $time_change]
        set entry [list $slack_change $check $group $direction $corner $slack_flow $slack_signoff]
        if {![llength $corner_largest] || abs($slack_change) > abs([lindex $corner_largest 0])} {
          set corner_largest $entry
        }
        if {"$corner $check" in {{SS setup} {FF hold}}} {
          if {![info exists least($check)] || $slack_signoff < [lindex $least($check) 0]} {
            set least($check) [list $slack_signoff $group $direction]
          }
        }
      }
    }
    lassign $corner_largest change check group direction
    puts [format "port_extraction: %s largest difference %+.1f ps, %s slack of %s (%s), %.1f ps flow, %.1f ps sign-off" \
      $corner $change $check $group $direction {*}[lrange $corner_largest 5 6]]
    if {![llength $largest] || abs($change) > abs([lindex $largest 0])} {
      set largest $corner_largest
    }
  }

  # Write the table
  set out [open $table_file w]
  puts $out "Partition port timing on the flow's and the sign-off extraction"
  puts $out ""
  puts $out [join $header "\n"]
  puts $out ""
  puts $out "Times in ps. Difference is sign-off less flow. Port time is the required time at an"
  puts $out "input pin and the arrival at an output pin from the clk edge at the clock port,"
  puts $out "latest for setup and earliest for hold."
  puts $out ""
  puts $out [format "%-32s %-27s %s" "" "slack" "port time"]
  puts $out [format "%-6s %-14s %-3s %-5s %9s %9s %7s %9s %9s %7s" corner group dir check flow sign-off diff flow sign-off diff]
  puts $out [join $lines "\n"]
  close $out
  puts "port_extraction: table in $table_file"

  foreach {check corner} {setup SS hold FF} {
    if {![info exists least($check)]} {
      fail "the table has no $check slack at $corner"
    }
  }
  lassign $largest change check group direction corner slack_flow slack_signoff
  puts [format "port_extraction: largest difference %+.1f ps, %s slack of %s (%s) at %s, %.1f ps flow, %.1f ps sign-off,\
    least sign-off slack %.1f ps setup at SS (%s) and %.1f ps hold at FF (%s)" \
    $change $check $group $direction $corner $slack_flow $slack_signoff {*}[lrange $least(setup) 0 1] {*}[lrange $least(hold) 0 1]]
}

if {$step eq "session"} {
  set corner [setting PORT_CORNER]
  set extraction [setting PORT_EXTRACTION]
  if {$extraction ni $extractions} {
    fail "PORT_EXTRACTION is $extraction, not one of $extractions"
  }
  time_session
} elseif {$step eq "table"} {
  write_table
} else {
  fail "PORT_STEP is $step, not session or table"
}
