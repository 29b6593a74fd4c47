# Endpoints of each timing exception

source [file join [file dirname [info script]] .. flow common kit.tcl]

set label exception_endpoints
source [file join [file dirname [info script]] settings.tcl]

set repository [file normalize [file join [file dirname [info script]] ..]]
set corner [setting EXCEPT_CORNER SS]
set mode [setting EXCEPT_MODE func]
set netlist [readable [setting EXCEPT_NETLIST $repository/build/cursa_eq/final.v]]
set partition_lib [readable [setting EXCEPT_PARTITION_LIB $repository/build/subcarrier_eq/subcarrier_eq_$corner.lib]]
set sdc [readable [setting EXCEPT_SDC $repository/constraints/cursa_eq.$mode.sdc]]
set out_file [setting EXCEPT_OUT $repository/build/checks/exception_endpoints_$mode.tsv]
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set path_limit 1000000

# Read the cells and link the netlist
puts "exception_endpoints: $mode at $corner, [file tail $sdc] on $netlist"
foreach file [concat [kit_liberty $corner] [kit_macro_liberty {fakeram7_64x28 fakeregfile_128x64}] [list $partition_lib]] {
  read_liberty [readable $file]
}
read_verilog $netlist
link_design cursa_eq

# Refuse cells without a timing view
# An empty box has no arcs, so every endpoint behind it would be lost. Only
# taps, fill and decap may stand as empty boxes.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet -of_objects $cell] ne ""} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
  lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances have no Liberty cell, first [lindex $unknown 0]"
}
set partitions [get_cells -quiet -filter "ref_name == subcarrier_eq" *]
puts "exception_endpoints: [llength $partitions] partition instances linked to [file tail $partition_lib]"

# Record the exceptions as the constraints are read
# The file is sourced rather than read with read_sdc, so that each command
# keeps the file and line that it came from.
set exceptions {}
foreach command $exception_commands {
  rename ::$command ::held_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {![dict exists $frame file]} {
      fail "%1$s $args has no file and line"
    }
    lappend ::exceptions [list [file tail [dict get $frame file]]:[dict get $frame line] %1$s $args]
  } $command]
}
if {[catch {uplevel #0 [list source $sdc]} message]} {
  fail "cannot read $sdc: $message"
}
foreach command $exception_commands {
  rename ::$command {}
  rename ::held_$command ::$command
}
if {![llength $exceptions]} {
  fail "$sdc holds no timing exception"
}
if {![llength [all_clocks]]} {
  fail "$sdc creates no clock"
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Apply the delay bounds alone
# A bound gives a required time to a path that ends where case analysis
# stops it (the reset bypass inputs in function mode), which makes that pin
# an endpoint. The sign-off count includes such pins, so the bounds are in
# place for the search. False paths and multicycles stay out, because they
# would remove the very paths that are counted.
foreach exception $exceptions {
  lassign $exception site command arguments
  if {$command in {set_max_delay set_min_delay}} {
    $command {*}$arguments
  }
}

# Update timing before the search
# Asked before the first update, the timer leaves out the clock gating
# checks that it infers.
sta::worst_slack -max

# Search each exception's paths
# Both path delays are searched for every exception, -setup and -hold alike,
# and one path a group and endpoint is enough to name the endpoint.
set empty {}
set total 0
file mkdir [file dirname $out_file]
set out [open $out_file w]
foreach exception $exceptions {
  lassign $exception site command arguments
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  set paths [find_timing_paths -path_delay min_max -group_path_count $path_limit {*}$filter]
  if {[llength $paths] >= $path_limit} {
    fail "$site: $path_limit paths or more, so the search may have stopped short"
  }
  set endpoints {}
  foreach path $paths {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  foreach endpoint [lsort [dict keys $endpoints]] {
    puts $out "$site\t$command\t$endpoint"
  }
  set count [dict size $endpoints]
  puts "exception_endpoints: $site $command, $count endpoints"
  incr total $count
  if {!$count} {
    lappend empty $site
  }
}
close $out

if {[llength $empty]} {
  fail "[llength $empty] of [llength $exceptions] exceptions match no endpoint: [join $empty {, }]"
}
puts "exception_endpoints: PASS $mode, [llength $exceptions] exceptions, $total endpoints in $out_file"
