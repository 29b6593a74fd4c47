# Static drop at the specification's macro power

source [file join [file dirname [info script]] .. flow common kit.tcl]

set label static_drop
source [file join [file dirname [info script]] settings.tcl]

set layout [readable [setting DROP_DB]]
set bump_file [readable [setting DROP_BUMPS]]
set macro_mw [setting DROP_MACRO_MW]
set limit [setting DROP_LIMIT 2.5]
set volts [setting DROP_VOLTS 0.7]
set out_dir [setting DROP_DIR]
set activity [setting DROP_ACTIVITY 0.1]
set power_table [setting DROP_POWER none]
set source_size 1.0
file mkdir $out_dir

# Read the cells and the layout
# The typical corner gives cell power, as in the sign-off power check.
puts "static_drop: reading $layout"
foreach file [concat [kit_liberty TT] [kit_macro_liberty {fakeregfile_128x64 fakeram7_64x28}] \
    [setting DROP_LIBS { }]] {
  read_liberty [readable $file]
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [readable $kit_tech_lef]
  foreach file [concat $kit_cell_lefs [kit_macro_lef {fakeregfile_128x64 fakeram7_64x28}] [setting DROP_LEFS { }]] {
    read_lef [readable $file]
  }
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the layer resistances
# The kit's RC file gives kilohms a micron at each layer's least width,
# which make ohms a square, and kilohms a cut. It has no values for M8 and
# M9, so they take M7's sheet resistance, as the sign-off ir run's script
# does.
set dbu [$block getDbUnitsPerMicron]
set sheet [dict create]
set in [open [readable $kit_rc]]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[1-7])\s+-resistance\s+(\S+)} $line -> name value]} {
    set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    dict set sheet $name [expr {$value * 1e3 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V[1-8])\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set sheet $name [expr {$value * 1e3}]
  }
}
close $in
if {[dict size $sheet] != 15} {
  fail "$kit_rc gave [dict size $sheet] of the 15 values for M1 to M7 and V1 to V8"
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
}
puts [format "static_drop: M1 %.3f, M7 to M9 %.3f ohm a square, V4 %.1f and V8 %.1f ohm a cut" \
  [dict get $sheet M1] [dict get $sheet M7] [dict get $sheet V4] [dict get $sheet V8]]

# Read the bump map
set sources [dict create VDD {} VSS {}]
set net ""
set in [open $bump_file]
foreach line [split [read $in] \n] {
  if {[regexp {^sources\.(\w+)} $line -> net]} continue
  if {[regexp {^\s*\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y] && [dict exists $sources $net]} {
    dict lappend sources $net [list $x $y]
  }
}
close $in
foreach net {VDD VSS} {
  puts "static_drop: $net fed at [llength [dict get $sources $net]] points of $bump_file"
  if {![llength [dict get $sources $net]]} {
    fail "the bump map has no source point for $net"
  }
  if {[$block findNet $net] eq "NULL"} {
    fail "the layout has no net $net"
  }
}

# Set the cell power
# With a table of the workload's power for each instance, that power is
# taken. Otherwise every cell toggles at the default activity on the
# clocks of the constraints.
set table_power 0.0
if {$power_table ne "none"} {
  set in [open [readable $power_table]]
  gets $in header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "$power_table has no instance and total_w columns"
  }
  set rows 0
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst eq "NULL"} continue
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} {
      fail "unparsed line in $power_table: $line"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set table_power [expr {$table_power + $watts}]
    incr rows
  }
  close $in
  if {!$rows} {
    fail "no instance of $power_table is in the layout"
  }
  puts [format "static_drop: workload power of %d instances from %s, %.2f mW" $rows $power_table \
    [expr {$table_power * 1e3}]]
} elseif {[setting DROP_SDC none] ne "none"} {
  foreach file [setting DROP_SDC] {
    read_sdc [readable $file]
  }
  set_power_activity -global -activity $activity -duty 0.5
  puts "static_drop: no workload table, every cell toggles at $activity of its clock"
} else {
  puts "static_drop: no workload table and no constraints, so only the listed macros draw current"
}

# Set the macro power
# Each listed master's instances get their power in all, in place of their
# Liberty power.
set macro_total 0.0
if {[llength $macro_mw] % 2} {
  fail "DROP_MACRO_MW is not a list of masters and powers: $macro_mw"
}
foreach {master mw} $macro_mw {
  if {![string is double -strict $mw]} {
    fail "no power for $master in DROP_MACRO_MW"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set macro_total [expr {$macro_total + $mw}]
    incr count
  }
  puts "static_drop: $count x $master at $mw mW"
  if {!$count} {
    fail "no instance of $master in the layout"
  }
}

# Solve each net
# Each bump point feeds the net through a square on its M9 strap.
set worst 0.0
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $level
  set vsrc $out_dir/$net.vsrc
  set out [open $vsrc w]
  foreach point [dict get $sources $net] {
    puts $out [format "%.3f, %.3f, %.3f, %.4f" {*}$point $source_size $level]
  }
  close $out
  set voltage_file $out_dir/$net.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltage_file \
      -error_file $out_dir/$net.grid.rpt} message]} {
    fail "the analysis of $net stopped: $message"
  }

  # Find the worst pin
  set in [open [readable $voltage_file]]
  gets $in header
  set pins 0
  set far ""
  set far_drop -1.0
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      fail "unparsed line in $voltage_file: $line"
    }
    set drop [expr {abs($voltage - $level)}]
    if {$drop > $far_drop} {
      set far_drop $drop
      set far [list $inst $x $y]
    }
    incr pins
  }
  close $in
  if {!$pins} {
    fail "$voltage_file lists no pin"
  }
  set percent [expr {100.0 * $far_drop / $volts}]
  set worst [expr {max($worst, $percent)}]
  puts [format "static_drop: %s worst drop %.2f mV, %.3f%% of %.2f V, at %s (%s, %s), %d pins" \
    $net [expr {$far_drop * 1e3}] $percent $volts {*}$far $pins]
  if {$percent > $limit} {
    puts [format "static_drop: %s is over the limit of %.1f%%" $net $limit]
  }
}

if {$worst > $limit} {
  fail [format "worst drop %.3f%% is over the limit of %.1f%%" $worst $limit]
}
puts [format "static_drop: PASS, worst drop %.3f%% within %.1f%%" $worst $limit]
