# Synchronizer first stages

# Return the D pins of the first stage of every synchronizer. A hierarchical netlist
# keeps the wrapper, so its instances are asked for stage1. A flat one keeps only
# register names, so a stage1 register counts where a stage2 register of the same
# prefix stands beside it.
proc synchronizer_first_stages {} {
  set pins {}
  # Synthesis has no module cells to filter, so an error here means a flat design.
  if {[catch {get_cells -quiet -hierarchical -filter "ref_name == synchronizer"} wrappers]} {
    set wrappers {}
  }
  foreach wrapper $wrappers {
    foreach cell [get_cells -quiet [get_full_name $wrapper]/stage1*] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    }
  }

  if {![llength $pins]} {
    set second {}
    foreach cell [get_cells -quiet -hierarchical *stage2*] {
      dict set second [get_full_name $cell] 1
    }
    foreach cell [get_cells -quiet -hierarchical *stage1*] {
      set name [get_full_name $cell]
      set at [string last stage1 $name]
      if {[dict exists $second [string replace $name $at [expr {$at + 5}] stage2]]} {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
      }
    }
  }

  if {![llength $pins]} {
    error "synchronizer_first_stages: no synchronizer stage1 and stage2 registers found"
  }
  return $pins
}
