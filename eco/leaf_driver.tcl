source flow/common/setup.tcl

# a clock leaf whose registers all lie far from its driver: the driver moves
# to the middle of its registers, and its two nets are routed again by
# eco/route.tcl. The tree builder's dummy load stays where it is
set out $::env(ECO_OUT)
file mkdir $out/reports
read_db $::env(ECO_START)
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_route -start_incremental

# DRIVER names one instance as the database spells it, backslashes and all
set name $::env(DRIVER)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "leaf_driver: no instance $name"
}
set out_net ""
set in_net ""
foreach term [$inst getITerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$term isOutputSignal]} {
    set out_net $net
  } else {
    set in_net $net
  }
}
set sum_x 0
set sum_y 0
set registers 0
foreach term [$out_net getITerms] {
  if {[$term isOutputSignal] || ![[[$term getInst] getMaster] isSequential]} continue
  lassign [[$term getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr registers
}
if {$registers == 0} {
  error "leaf_driver: $name drives no register"
}
set x [expr {$sum_x / $registers}]
set y [expr {$sum_y / $registers}]
puts "leaf_driver: $name from [$inst getLocation] to $x $y ($registers registers)"
$inst setLocation $x $y

# every other cell stays put while the driver is legalised
set locked {}
foreach other [$block getInsts] {
  if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
    $other setPlacementStatus LOCKED
    lappend locked $other
  }
}
detailed_placement
foreach other $locked {
  $other setPlacementStatus PLACED
}
puts "leaf_driver: $name legalised at [$inst getLocation]"

set changed [list [$out_net getName] [$in_net getName]]
foreach net_name $changed {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set channel [open $out/eco_nets.txt w]
puts $channel [join $changed \n]
close $channel
write_db $out/eco_placed.odb
