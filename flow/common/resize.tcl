source flow/common/setup.tcl
load_stage global
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# electrical rules, then setup with ideal clocks
repair_design -slew_margin 10 -cap_margin 10
foreach tie {TIEHIx1/H TIELOx1/L} {
  lassign [split $tie /] cell pin
  repair_tie_fanout -separation 2 [get_lib_pins */[cell_name $cell]/$pin]
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement

estimate_parasitics -placement
timing_summary resize
report_design_area
# new buffers join the supply nets
global_connect
write_db $build/resize.odb
