source flow/common/setup.tcl
load_stage route {SS FF}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

# the routed stage's extracted parasitics, read for each corner
proc read_extracted {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
read_extracted $build/route.spef
timing_summary extracted

# each net's pins, their cells and places, to find the nets that a repair
# touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[[$term getInst] getMaster] getName] [[$term getMTerm] getName] [[$term getInst] getLocation]}]]
  }
  return $pins
}

proc misses {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "closure %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $label $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

# plain fillers only: decap cells placed after routing can break spacing to
# the wires
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

proc write_final {} {
  global build
  check_placement -verbose
  global_connect
  report_design_area
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
}

source flow/common/reroute.tcl
source flow/common/detour.tcl

# rounds of repair and reroute: a second round at the slice takes up what
# the first one's detailed route left. The top runs none: rerouting every
# net took its setup from +2.7 to -21.7 ps and its slew and capacitance
# misses from 131 to 323 on the build of 951cc08, and rerouting its 2,839
# changed nets alone, after two stops at pins without access points, stood at
# 28,239 router markers from the 8th to the 64th iteration
set closure_rounds [expr {$level eq "blt_slice" ? 2 : 0}]

# the misses as one figure: the worse slack, then the electrical count
proc score {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list [expr {min($setup, $hold, 0.0)}] [expr {-$electrical}]]
}
proc better {a b} {
  return [expr {[lindex $a 0] > [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] > [lindex $b 1])}]
}
proc keep_as {name} {
  global build
  foreach ext {odb def v} {
    file copy -force $build/final.$ext $build/$name.$ext
  }
}

# the routed stage's layout with its fillers is the first candidate
set best_score [score]
set best routed
filler_placement $fillers
write_final
keep_as closure_routed

# repair on extracted parasitics as an ECO, route again along the kept
# global routes, extract again, and keep whichever layout has the smaller
# miss. Only new and resized cells move, and only the changed nets get new
# global routes: rounds that routed every net from a fresh global route took
# the slice's setup from -232 to -788 ps
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

for {set round 1} {$round <= $closure_rounds} {incr round} {
  if {![misses "before round $round"]} break
  remove_fillers
  set before [net_pins]
  set cells [placed_cells]
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
  global_route -start_incremental
  puts "closure round $round: [buffer_detours 60 [cell_name BUFx12f]] buffers on detoured nets"
  # the kit's delay cells serve hold repair alone: as wire buffers in
  # repair_design they drove 25 fF with a slew of 478 ps
  set_dont_use $delay_cells
  repair_design -slew_margin $route_slew_margin -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  unset_dont_use $delay_cells
  # a hold repair that reaches its limit keeps what it inserted, and the
  # misses stand in the timing reports
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use $delay_cells

  # cells that the repair left as they were are locked while the new and
  # resized ones are legalised
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "closure round $round: [llength $changed] nets changed by the repair"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/closure.congestion.rpt

  # only the changed nets are routed again: a round that took every detailed
  # wire away and routed the top again along its kept global routes took its
  # setup from +2.7 to -21.7 ps and its slew and capacitance misses from 131
  # to 323
  filler_placement $fillers
  set markers [reroute_changed $changed $reports/closure.drc.rpt 64 "closure round $round"]
  # extraction drops the router's patches from the session's database, so
  # the database is written first
  write_final
  keep_as closure_round$round
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/closure_$round.spef
  read_extracted $build/closure_$round.spef
  timing_summary closure_$round
  set round_score [score]
  # a layout that the router left with violations, or whose report is
  # missing, is never taken
  if {$markers eq "0" && [better $round_score $best_score]} {
    set best_score $round_score
    set best round$round
  }
}
if {$round > $closure_rounds} {
  misses "after round $closure_rounds"
}
puts [format "closure: the final layout is closure_%s (worse slack %.1f ps, %d slew and capacitance violations)" $best [lindex $best_score 0] [expr {-[lindex $best_score 1]}]]
foreach ext {odb def v} {
  file copy -force $build/closure_$best.$ext $build/final.$ext
}
