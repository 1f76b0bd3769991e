source flow/common/setup.tcl
load_stage detail
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

source flow/$level/clock.tcl
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
timing_summary cts
report_clock_skew > $reports/cts.skew.rpt
if {[info procs clock_report] ne ""} {
  clock_report $reports/cts.macros.rpt
}
report_design_area
global_connect
write_db $build/cts.odb
