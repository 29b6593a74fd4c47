# Layout picture from a DEF

# Run with QT_QPA_PLATFORM=offscreen openroad -no_init -exit, and set:
#   PICTURE_LEFS    technology LEF first, then the cell, macro and block LEFs
#   PICTURE_DEF     the layout
#   PICTURE_IMAGE   the PNG to write
#   PICTURE_WIDTH   its width in pixels (default 1000)
#   PICTURE_HIDDEN  layers to leave out, so that a grid does not hide the cells

set lefs $::env(PICTURE_LEFS)
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
set hidden [expr {[info exists ::env(PICTURE_HIDDEN)] ? $::env(PICTURE_HIDDEN) : {}}]

# Read the layout
foreach lef $lefs {
  puts "picture: reading $lef"
  read_lef $lef
}
puts "picture: reading $def_file"
read_def $def_file

# Choose what to draw
# Without a window the display controls are given to save_image one by one.
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}

# Write the picture
save_image -width $width {*}$options $image
puts "picture: wrote $image ([file size $image] bytes)"
