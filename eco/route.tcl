source flow/common/setup.tcl
set out $::env(ECO_OUT)
set reports $out/reports
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

# the repaired database, or the one that an earlier session of this
# script wrote when the router stopped at a pin without access point
read_db [expr {[info exists ::env(ECO_ROUTE_START)] ? $::env(ECO_ROUTE_START) : "$out/eco_placed.odb"}]
read_timing {SS FF}
set ::clock_tree_built 1
source eco/port_budgets.tcl
record_port_budgets
read_flow_constraints
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
# each detailed route stops here: one run of 64 iterations spent 15 minutes
# an iteration on its last 11 markers
set eco_route_iterations 30
proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

source flow/common/reroute.tcl

# only the nets whose pins the repair changed lose their wires, and are
# routed again along the global routes that the incremental global route
# gave them; a net whose pin lost its access point beside a new cell, and
# the nets at the router's markers, follow them
set changed [read_names $out/eco_nets.txt]

# plain fillers only, as the closure stage places them
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
# the top's route is kept as the changed nets' route leaves it: passes over
# the nets at its markers took them from 35 to 74 (951cc08) and from 65 to
# 126 (ceef46b) and ran past an hour (runs/zouk_blt_eco.rst)
set marker_passes [expr {$level eq "zouk_blt" ? 0 : 3}]
set markers [reroute_changed $changed $reports/eco.drc.rpt $eco_route_iterations eco $::env(ECO_RETRY_DB) $marker_passes]

# extraction drops the router's patches from the session's database, so the
# database is written first
check_placement -verbose
global_connect
report_design_area
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
align_port_budgets SS FF
timing_summary eco_final
report_check_types -max_slew -max_capacitance -violators > $reports/eco_final.electrical.rpt
# the pins over the limits, on data nets and on the clock tree's nets apart:
# the production stepping takes one more round for a data pin
# (eco/eco.mk), while its ECO may not touch the tree
proc electrical_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [utl::redirectStringEnd]
  set pins {data {} clock {}}
  set parsed 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} continue
    incr parsed
    set pin [get_pins -quiet $name]
    if {$pin ne {}} {
      set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    } elseif {[get_ports -quiet $name] ne {}} {
      set kind data
    } else {
      error "eco: $name of the electrical report is neither a pin nor a port"
    }
    dict set pins $kind [lsort -unique [concat [dict get $pins $kind] [list $name]]]
  }
  if {$parsed != [regexp -all {\(VIOLATED\)} $text]} {
    error "eco: [regexp -all {\(VIOLATED\)} $text] electrical violations reported, $parsed parsed"
  }
  return $pins
}
set over [electrical_pins]
puts "eco_final_electrical: [llength [dict get $over data]] data pins and [llength [dict get $over clock]] clock pins over the slew or capacitance limits"
puts "eco: $markers router violations"
