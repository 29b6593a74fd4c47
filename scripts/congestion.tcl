# Global route of a stage

# Routes a level's stage globally with the route stage's adjustments and
# reports the overflow and the most crowded layers, without repair or
# detailed routing, so that a floorplan is judged before the router's long
# step. The stage's database is left as it was.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set stage $::env(CONGESTION_STAGE)
if {![file exists $build_dir/$stage.odb]} {
  puts "congestion: FAIL missing input $build_dir/$stage.odb"
  exit 1
}
load_stage $stage
load_constraints

# A partition gives one adjustment for its signal layers, a top one a layer list each.
if {[llength $routing_adjustment] == 1} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
} else {
  foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set report $build_dir/congestion_$stage.rpt
global_route -congestion_iterations 100 -congestion_report_file $report -allow_congestion -verbose
puts "congestion: $::env(LEVEL)$grade_suffix $stage routed globally, report in $report"
