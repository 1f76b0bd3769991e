# The clock insertion inside the block at one corner, for the integration
# notes: the earliest and latest arrival of each clock at the registers,
# those inside the slices through the slices' timing views (their
# min_clock_tree_path and max_clock_tree_path) included, from the clock pin
# with no driver, on the hand-off's parasitics and with the constraints'
# derates. One corner a session, as the timing views are written.
source flow/common/setup.tcl
set corner $::env(CORNER)
set out $::env(OUT)
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
read_db $::env(DATABASE)
read_timing $corner
read_spef $out/${top}_$corner.spef
set ::clock_tree_built 1

# the constraints as the timing view reads them: without set_driving_cell,
# so that the clock pin has no driver
set views_sdc $out/${top}_views_$corner.sdc
if {![file exists $views_sdc]} {
  error "latency: $views_sdc, which the timing view writes, is missing"
}
read_sdc constraints/${level}_func.sdc
read_sdc $views_sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_sdc $::env(REVISION_SDC)
}
set report $out/${top}_latency_$corner.rpt
report_clock_latency -include_internal_latency -digits 1 > $report
set file [open $report]
set text [read $file]
close $file
if {![regexp {sample_clk} $text] || ![regexp {hclk} $text]} {
  error "latency: $report names not both clocks"
}
puts $text
