set block [ord::get_db_block]

# the tree builder put the slices on one tree with the register slices' clock
# gates and clocked them 964 to 1,844 ps late; the slices leave the clock net
# here and get a tree of their own after the register tree is built, so that
# their pins are clocked early by about their own insertion delay
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "blt_slice"} continue
  set term [$inst findITerm sample_clk]
  lappend slice_clock_pins $inst
  $term disconnect
}

# the register tree's long wires were left unbuffered (one leaf net carried
# 85 fF and a wire delay of 416 ps, and the top's registers spread from 501 to
# 1,032 ps); buffers every 60 um and the builder's own long-wire repair
# brought them to 547 to 746 ps
clock_tree_synthesis \
  -root_buf [cell_name BUFx12f] \
  -buf_list [list [cell_name BUFx4] [cell_name BUFx6f] [cell_name BUFx12f]] \
  -sink_clustering_enable \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -apply_ndr none

# the slices' tree: a root buffer at the clock port drives one buffer for
# each half of the die in the row channel, and each of those one buffer at
# every clock pin of its four slices; eight buffers hung on the port itself
# loaded it with 251 fF and a slew of 768 ps
set slice_buffer_master [[ord::get_db] findMaster [cell_name BUFx12f]]
proc clock_buffer {name input x y} {
  global block slice_buffer_master
  set buffer [odb::dbInst_create $block $slice_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set port [$block findBTerm sample_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set die [$block getDieArea]
set root_net [clock_buffer clock_slice_root [$port getNet] $port_x [expr {$port_y - 6000}]]
set channel_y {}
foreach inst $slice_clock_pins {
  lappend channel_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set channel_y [lindex [lsort -integer $channel_y] 4]
set half_nets {}
foreach half {0 1} {
  set x [expr {[$die xMin] + (2 * $half + 1) * [$die dx] / 4}]
  lappend half_nets [clock_buffer clock_slice_half_$half $root_net $x [expr {$channel_y + 3000}]]
}
foreach inst $slice_clock_pins {
  regexp {(\d+)$} [$inst getName] -> index
  lassign [[$inst findITerm sample_clk] getAvgXY] found x y
  set net [clock_buffer clock_slice_buffer_$index [lindex $half_nets [expr {$index / 4}]] [expr {$x - 500}] [expr {$y + 2000}]]
  [$inst findITerm sample_clk] connect $net
}

# latency of the slices' clock pins against the top's own registers
proc clock_report {file} {
  set out [open $file w]
  set slice_latency {}
  foreach pin [get_pins u_slice_*/sample_clk] {
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%8.1f ps  %s" $arrival [get_full_name $pin]]
    lappend slice_latency $arrival
  }
  set register_latency {}
  foreach pin [all_registers -clock sample_clk -clock_pins] {
    if {![string match u_slice_* [get_full_name $pin]]} {
      lappend register_latency [get_property $pin arrival_max_rise]
    }
  }
  puts $out [format "slice clock pins %.1f to %.1f ps, top registers %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$slice_latency] [tcl::mathfunc::max {*}$slice_latency] \
    [tcl::mathfunc::min {*}$register_latency] [tcl::mathfunc::max {*}$register_latency]]
  close $out
}
