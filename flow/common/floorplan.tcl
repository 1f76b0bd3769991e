source flow/common/setup.tcl

read_physical
read_timing SS
read_verilog $build/synth.v
link_design $top
read_flow_constraints

source flow/common/scan.tcl
source flow/$level/floorplan.tcl

set unplaced [lmap term [[ord::get_db_block] getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  error "floorplan: pins not placed: $unplaced"
}
report_design_area
write_db $build/floorplan.odb
