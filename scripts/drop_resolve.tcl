# Static drop solved again from a sign-off run

set label drop_resolve
source [file join [file dirname [info script]] settings.tcl]

set run [setting RESOLVE_RUN]
set net_name [setting RESOLVE_NET VSS]
set out_dir [setting RESOLVE_DIR]
set quiet [setting RESOLVE_QUIET none]
set stacks [setting RESOLVE_STACKS none]
set label [setting RESOLVE_LABEL $net_name]
file mkdir $out_dir

# Take the run's own inputs
# The ir script of the run holds the instance power, the layer resistances,
# the source boxes and the supply as Tcl values. Only those lines are
# evaluated, so the solve below starts from exactly what the run solved.
set script $run/ir/$net_name.tcl
if {![file readable $script]} {
  fail "missing input $script"
}
namespace eval ::so {}
set in [open $script]
foreach line [split [read $in] \n] {
  if {[regexp {^set ::so::(watts|ohms|sources|volts) } $line]} {
    eval $line
  }
}
close $in
foreach name {watts ohms sources volts} {
  if {![info exists ::so::$name]} {
    fail "$script has no $name list"
  }
}
set layout $run/layout/final.odb
if {![file readable $layout]} {
  fail "missing input $layout"
}
puts "drop_resolve: reading $layout"
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "the layout has no net $net_name"
}

# Set the resistances and supply levels
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set volts $::so::volts
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Set the instance power
# Instances named in RESOLVE_QUIET draw nothing, which shows their share of
# the drop.
set quiet_names [expr {$quiet eq "none" ? {} : $quiet}]
set total 0.0
set taken 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::so::watts $name]} continue
  set watts [dict get $::so::watts $name]
  if {$name in $quiet_names} {
    set taken [expr {$taken + $watts}]
    set watts 0.0
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "drop_resolve: %.3f mW on %s, %.2f uW taken off %d instances" \
  [expr {$total * 1e3}] $net_name [expr {$taken * 1e6}] [llength $quiet_names]]

# Add via stacks
# Each point gets one via of every cut layer from M2 to M5, copied from the
# vias that the net already uses, and the net's M5 strap at that x is
# extended down to the point, since the straps stop short of the rail.
if {$stacks ne "none"} {
  set wire [odb::dbSWire_create $net ROUTED]
  set stack_vias [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} continue
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M2 M3 M4} && ![dict exists $stack_vias $bottom]} {
        dict set stack_vias $bottom $via
      }
    }
  }
  if {[dict size $stack_vias] != 3} {
    fail "$net_name has no via of every cut layer from M2 to M5"
  }
  foreach {x y} $stacks {
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set strap ""
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
        if {[$sbox xMin] < $x_dbu && [$sbox xMax] > $x_dbu && [$sbox yMin] > $y_dbu - $dbu} {
          if {$strap eq "" || [$sbox yMin] < [$strap yMin]} { set strap $sbox }
        }
      }
    }
    if {$strap eq ""} {
      fail "no $net_name M5 strap above ($x, $y)"
    }
    set reach [expr {$y_dbu - round(0.06 * $dbu)}]
    if {$reach < [$strap yMin]} {
      odb::dbSBox_create $wire [$strap getTechLayer] [$strap xMin] $reach [$strap xMax] [$strap yMin] STRIPE
    }
    foreach bottom {M2 M3 M4} {
      odb::dbSBox_create $wire [dict get $stack_vias $bottom] $x_dbu $y_dbu STRIPE
    }
    puts [format "drop_resolve: stack at (%.3f, %.3f), M5 strap from %.3f" $x $y \
      [expr {min($reach, [$strap yMin]) / double($dbu)}]]
  }
}

# Feed the net at the run's sources
# The solver feeds a net over all of its pins, so the pins become plain
# wires and the source boxes become the one pin, as in the run.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net resolve_source]
}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# Solve
set voltage_file $out_dir/$label.voltage.csv
file delete $voltage_file
if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
  fail "the analysis of $net_name stopped: $message"
}

# Report the worst pin
set level [expr {$net_name eq "VSS" ? 0.0 : $volts}]
set in [open $voltage_file]
gets $in header
set far_drop -1.0
set far ""
while {[gets $in line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  set drop [expr {abs($voltage - $level)}]
  if {$drop > $far_drop} {
    set far_drop $drop
    set far [list $inst $x $y]
  }
}
close $in
puts [format "drop_resolve: %s worst %s drop %.3f mV (%.3f%%) at %s (%s, %s) um" $label $net_name \
  [expr {$far_drop * 1e3}] [expr {$far_drop / $volts * 100}] {*}$far]
