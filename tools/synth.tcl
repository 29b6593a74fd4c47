# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set macros $::env(SYNTH_MACROS)
if {![info exists ::env(SYNTH_BLOCK_LIBERTY)]} {
    set ::env(SYNTH_BLOCK_LIBERTY) {}
}
source $::env(FLOW_COMMON)/kit.tcl

set_thread_count $::env(THREADS)

# Read libraries
# The first file sets the units (ps, fF). The macro views come last because
# they are written in ns and pF.
foreach file [kit_liberty SS] {
    read_liberty $file
}
foreach file [concat [kit_macro_liberty $macros] $::env(SYNTH_BLOCK_LIBERTY)] {
    read_liberty $file
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs
read_lef {*}[kit_macro_lef $macros]
set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low -per_port

# Read the RTL
set sources {}
set list [open $::env(SYNTH_RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Keep registers as written
# Signoff's RTL check pairs registers by name, so constant and equal
# registers stay, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Keep the clock gates
# The wrapper names its cell u_icg. A gate whose enable is tied would
# otherwise be dropped.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

foreach file $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $file
}

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
