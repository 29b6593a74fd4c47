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
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$sources

# Keep registers as written
# Signoff's RTL check pairs registers by name, so constant and equal
# registers stay, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Keep the clock gates and the reset bypass cells
# The wrappers name their cells u_icg and u_bypass_*. A gate whose enable is
# tied would otherwise be dropped, and a bypass select would be merged into
# the logic it resets, with the consensus term that lets the raw reset pin
# past test_mode.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}
set bypasses [get_cells -hierarchical -quiet *u_bypass]
set bypass_cells [get_cells -hierarchical -quiet {*u_bypass_invert *u_bypass_select}]
if {[llength $bypass_cells] != 2 * [llength $bypasses]} {
    error "synth: [llength $bypasses] reset bypasses but [llength $bypass_cells] bypass cells"
}
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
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
