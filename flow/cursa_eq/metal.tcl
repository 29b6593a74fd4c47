# Top change in metal only

source [file dirname [info script]]/setup.tcl
read_corner_liberty
read_db $::env(METAL_BASE)/final.odb
set ::clock_tree_built 1
load_constraints
set_power_layer_rc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set touched [dict create]

# Find a cell or a net by its name
# Names from the netlist carry bare brackets, and the database keeps them
# escaped, so both spellings are tried.
proc eco_find {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "metal: no [string tolower $kind] named $name in the base"
}

# Make a new signal net
proc eco_net {name} {
  global block touched
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name is in the base already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name $net
}

# Move one pin onto a net
# The spare gates and their tie nets are kept from the repairs by
# dont_touch, which the edit lifts and puts back.
proc eco_connect {inst_name pin net_name} {
  global touched
  set inst [eco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  set net [eco_find Net $net_name]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      dict set touched [$item getName] $item
      set item_kept([$item getName]) [$item isDoNotTouch]
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      $item setDoNotTouch $item_kept([$item getName])
    }
  }
  $inst setDoNotTouch $kept
}

# Put a spare flop into a scan chain ahead of a neighbour
# The spare takes the neighbour's scan input, and its QN drives the
# neighbour's SI instead. QN joins its own net before the patch connects it.
proc eco_scan {spare neighbour} {
  set neighbour_inst [eco_find Inst $neighbour]
  set scan_net [[$neighbour_inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    error "metal: $neighbour has no scan input"
  }
  eco_connect $spare SI [$scan_net getName]
  eco_connect $neighbour SI eco_${spare}_qn
}

# Count what the base holds
proc cell_count {} {
  llength [[ord::get_db_block] getInsts]
}
set cells_before [cell_count]

# Make the connections
global_route -start_incremental
source $::env(METAL_PATCH)
puts "metal: [dict size $touched] nets touched by the patch"

# Take the touched nets' wires away
# Each of them gained or lost a pin, so the router takes it anew.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/metal.congestion.rpt

# Route the touched nets in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/metal.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4

# Hold every cell
if {[cell_count] != $cells_before} {
  error "metal: the base held $cells_before cells and the layout now holds [cell_count]"
}
check_placement
puts "metal: [cell_count] cells, as in the base"

# Save the layout
# Its timing is judged on the sign-off command's parasitics (make
# eco-timing), not on the flow's extraction.
save_stage final
