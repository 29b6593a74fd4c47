# Extraction with cut resistances

# Read the layout
foreach lef [split $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set each cut layer's resistance from the kit's RC file
# The file gives kilohms a cut, and the sign-off extraction sets the same.
set rc_file [open $::env(EXTRACT_RC)]
set cut_layers 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V[1-8])\s+-resistance\s+(\S+)} $line -> name value]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$value * 1e3}]
    incr cut_layers
  }
}
close $rc_file
if {$cut_layers != 8} {
  error "extract_cuts: the kit's RC file gave $cut_layers of the 8 cut resistances, V1 to V8"
}

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_cuts: wrote $::env(EXTRACT_SPEF)"
