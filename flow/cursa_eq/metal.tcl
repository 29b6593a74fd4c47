# Top change in metal only

source [file dirname [info script]]/setup.tcl
source $flow_dir/../tools/route_hooks.tcl
set metal_dir [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "$build_dir/metal"}]
set step $::env(METAL_STEP)

# Read the abstracts
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs [kit_macro_lef $macros] [block_views lef]] {
  read_lef $file
}

# Count the cells of a DEF's COMPONENTS section
proc def_cell_count {path} {
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
      close $source
      return $count
    }
  }
  close $source
  error "metal: $path has no COMPONENTS section"
}

# Stop if a cell was added or removed
# Fill and decaps count too, so any cell that a command adds shows.
set cells_before [def_cell_count $::env(METAL_BASE)/final.def]
proc check_cell_count {stage} {
  global cells_before
  set cells [llength [[ord::get_db_block] getInsts]]
  if {$cells != $cells_before} {
    error "metal: the base holds $cells_before cells and the layout $cells $stage"
  }
  return $cells
}

# Route the touched nets
# The scratch layout holds every untouched net as a special net, so the
# router takes its wires and vias as fixed shapes and routes nothing else.
# The touched nets' kept wiring is FIXED there. New wiring is asked for on
# the reach's layers, and the router's top layer is the highest named one:
# with M4 as its top, it took the FIXED wires above as absent and joined the
# pins a second time below them, in rings, and the global router stopped at
# a partition's M5 pin (GRT-0029).
if {$step eq "route"} {
  read_def $metal_dir/scratch.def
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
  puts "metal: [llength $touched] touched nets to route on $::env(METAL_ROUTE_LAYERS)"
  check_cell_count "in the scratch layout"

  set route_layers $::env(METAL_ROUTE_LAYERS)
  set bottom_layer [lindex [split $route_layers -] 0]
  set top_layer [lindex [lsort -dictionary [lsearch -all -inline [split $::env(METAL_LAYERS) ,] M*]] end]
  set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
  keep_net_layers $route_layers [get_nets $touched]
  global_route -congestion_report_file $metal_dir/route.congestion.rpt -verbose

  # Route in detail
  # The scratch layout has no timing views, so the route is not timing
  # driven. The change is timed on the sign-off parasitics (make eco-timing).
  detailed_route -output_drc $metal_dir/route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4
  set left [mend_route]

  # Route again from the wires while markers are left
  if {$left > 0} {
    detailed_route -output_drc $metal_dir/route.drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1 \
      -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4
    set left [mend_route]
  }
  set faults [wiring_faults]
  check_cell_count "after the route"
  write_db $metal_dir/route.odb
  write_def $metal_dir/routed.def
  puts "metal: route of the touched nets ends with $left markers and $faults wiring faults"
  if {$left > 0 || $faults > 0} {
    error "metal: the route of the touched nets is not clean"
  }
  exit
}

# Save the spliced layout
# The spliced DEF is the base's, with the touched nets' text from the route.
# The cell count and every connection of the patch are checked on it before
# the level's databases are written.
read_def $metal_dir/spliced.def
set block [ord::get_db_block]
check_cell_count "as spliced"

# Check the patch's connections
proc find_named {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "metal: no [string tolower $kind] named $name in the spliced layout"
}

proc pin_net {inst_name pin} {
  set iterm [[find_named Inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Replay the patch's connections, then compare the last of each
# A spare flop's scan input takes the net that its neighbour's scan input
# had, which is known here only where the patch set that net itself.
set expected [dict create]
proc eco_net {name} {
  find_named Net $name
}

proc eco_connect {inst_name pin net_name} {
  global expected
  dict set expected [list $inst_name $pin] $net_name
}

proc eco_scan {spare neighbour} {
  global expected
  set key [list $neighbour SI]
  if {[dict exists $expected $key]} {
    dict set expected [list $spare SI] [dict get $expected $key]
  }
  dict set expected $key eco_${spare}_qn
}

source $::env(METAL_PATCH)
dict for {key net_name} $expected {
  lassign $key inst_name pin
  if {[pin_net $inst_name $pin] ne [[find_named Net $net_name] getName]} {
    error "metal: $inst_name/$pin is not on $net_name in the spliced layout"
  }
}
puts "metal: [dict size $expected] connections of the patch found in the spliced layout"
puts "metal: [check_cell_count {after the patch's connections were checked}] cells, as in the base"
save_stage final
