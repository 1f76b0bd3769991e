source flow/common/setup.tcl
load_stage cts {SS FF}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

# hold at both corners, with margin for the later raise of the hold
# uncertainty; the kit's delay cells may serve as hold buffers, one in place
# of several plain buffers, which keeps the macro pin edges routable
proc repair_hold {} {
  global delay_cells hold_margin
  unset_dont_use $delay_cells
  # a hold repair that reaches the buffer limit (RSZ-0060) keeps what it
  # inserted, and the misses stand in the timing reports
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use $delay_cells
}
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose
timing_summary hold
global_connect

# a few gcells over by one track are left to the detailed router, which
# detours around them; the count is logged for the runs table
proc overflow_count {file} {
  set overflow 0
  if {[file exists $file]} {
    set congestion [open $file]
    set overflow [regexp -all {violation type} [read $congestion]]
    close $congestion
  }
  return $overflow
}
global_route -congestion_report_file $reports/groute.congestion.rpt -allow_congestion
set overflow [overflow_count $reports/groute.congestion.rpt]
puts "groute: $overflow gcells with overflow"
estimate_parasitics -global_routing
timing_summary groute_first

# a level whose flow/<level>/groute.tcl sets clock_split_limit splits its
# clock-tree nets whose global-route estimate reads slow (eco/clock_split.tcl):
# the tree's wires lie on their real layers from here on, which the placement
# estimate of the tree stage does not show
if {[file exists flow/$level/groute.tcl]} {
  source flow/$level/groute.tcl
}
# and a level that sets clock_root_distance first moves the tree buffers
# on its clock ports' nets to within that distance of their port
if {[info exists clock_root_distance] && $overflow == 0} {
  source eco/clock_split.tcl
  global_route -start_incremental
  set moved [move_clock_roots_toward_ports $clock_root_distance]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_root.congestion.rpt
  puts "groute: $moved clock root buffers moved, [overflow_count $reports/groute_root.congestion.rpt] gcells with overflow after"
  estimate_parasitics -global_routing
  timing_summary groute_root
}
if {[info exists clock_split_limit] && $overflow == 0} {
  source eco/clock_split.tcl
  global_route -start_incremental
  set split [split_slow_clock_nets $clock_split_limit $clock_split_limit [cell_name BUFx12f] [expr {[info exists clock_split_ports] && $clock_split_ports}]]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_split.congestion.rpt
  puts "groute: $split clock nets split, [overflow_count $reports/groute_split.congestion.rpt] gcells with overflow after"
  estimate_parasitics -global_routing
  timing_summary groute_split
}

# repair again on the routed estimates, where the clock wires lie on their
# real layers: the placement estimate puts them on M5, and the routed slice's
# hold came out about 200 ps worse than hold repair had left it; only the
# nets that the repair and legalisation change are routed again. Each change
# reroutes its nets at once, and with overflow left that is a maze route:
# the slice's hold repair (9 gcells over) ran 23 minutes without ending its
# first pass, and fewer congestion iterations left 550 gcells over without
# speeding it up; such a level waits for the closure stage's repair
if {$overflow == 0} {
  repair_design -slew_margin $route_slew_margin -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_design.congestion.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_timing.congestion.rpt
  puts "groute: [overflow_count $reports/groute_timing.congestion.rpt] gcells with overflow after repair"
} else {
  puts "groute: no repair on the routed estimates, since $overflow gcells overflow"
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary groute
report_design_area
write_db $build/groute.odb
