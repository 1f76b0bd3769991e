source flow/common/setup.tcl

# clock leaves whose registers all lie far from their driver: each such
# driver moves to the middle of its registers, and its two nets are routed
# again by eco/route.tcl. On the slice of 9fdade7 the leaf of
# u_result_stage.g_entry[11].entry_clk read 67.5 ps at TT (the sign-off
# command's clock slew limit is 60 ps) with its BUFx12f driver 12 to 17 um
# from all 8 of its registers; the closure's leaf split (eco/clock_split.tcl)
# wants a gap between near and far loads, which such a leaf does not have.
# A leaf is a clock net whose loads are registers or clock gates only; the
# tree builder's dummy loads stay where they are. LEAF_REACH (um, 10 unless
# given) is the least distance from the driver to its nearest register,
# and a leaf moves only where a register's clock pin reads over LEAF_SLEW
# (ps at SS on the extraction ECO_SPEF, 62 unless given: the command's
# 60 ps at TT, with the margin of eco/clock_split.tcl). Macros' clock
# buffers and leaves of one register are left alone: on that slice 22 leaf
# drivers stood 10 um or more from every register, 11 of them in front of
# macros or single registers, and only the one leaf read slow
set out $::env(ECO_OUT)
file mkdir $out/reports
read_db $::env(ECO_START)
read_timing SS
set ::clock_tree_built 1
read_flow_constraints
set_parasitics_model
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(LEAF_REACH)] ? $::env(LEAF_REACH) : 10}]
set slew_limit [expr {[info exists ::env(LEAF_SLEW)] ? $::env(LEAF_SLEW) : 62}]
remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_route -start_incremental

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the tree builder's dummy load: a cell whose output drives nothing
proc dummy_load {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# {driver out_net in_net x y registers nearest_um} of each far leaf
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
  set out_net ""
  set in_net ""
  set inputs 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      set out_net $net
    } else {
      set in_net $net
      incr inputs
    }
  }
  if {$out_net eq "" || $inputs != 1 || [$out_net getSigType] ne "CLOCK" || [llength [$out_net getBTerms]] > 0} continue
  set registers {}
  set leaf 1
  foreach term [$out_net getITerms] {
    if {[$term getInst] eq $inst} continue
    set master [[$term getInst] getMaster]
    if {[dummy_load [$term getInst]]} continue
    if {![$master isSequential] || [$master isBlock]} {
      set leaf 0
      break
    }
    lappend registers [$term getInst]
  }
  if {!$leaf || [llength $registers] < 2} continue
  lassign [cell_centre $inst] dx dy
  set nearest ""
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [cell_centre $register] rx ry
    set distance [expr {hypot($rx - $dx, $ry - $dy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$nearest < $reach} continue
  set slew 0
  foreach term [$out_net getITerms] {
    if {[$term getInst] eq $inst} continue
    set pin [get_pins [$term getName]]
    if {[llength $pin] != 1} {
      error "leaf_driver: no single timing pin for [$term getName]"
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$slew <= $slew_limit} continue
  set count [llength $registers]
  lappend leaves [list $inst $out_net $in_net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $nearest $slew]
}
puts "leaf_driver: [llength $leaves] leaf drivers at least $reach um from every register, with a clock pin over $slew_limit ps"
set channel [open $out/eco_nets.txt w]
if {[llength $leaves] == 0} {
  close $channel
  exit
}

set moved {}
foreach leaf $leaves {
  lassign $leaf inst out_net in_net x y count nearest slew
  puts [format "leaf_driver: %s from %s to %d %d (%d registers, nearest %.1f um, %.1f ps)" \
    [$inst getName] [$inst getLocation] $x $y $count $nearest $slew]
  $inst setLocation $x $y
  lappend moved $inst
}

# every other cell stays put while the drivers are legalised
set locked {}
foreach other [$block getInsts] {
  if {[lsearch -exact $moved $other] < 0 && [$other getPlacementStatus] eq "PLACED"} {
    $other setPlacementStatus LOCKED
    lappend locked $other
  }
}
detailed_placement
foreach other $locked {
  $other setPlacementStatus PLACED
}

set changed {}
foreach leaf $leaves {
  lassign $leaf inst out_net in_net
  puts "leaf_driver: [$inst getName] legalised at [$inst getLocation]"
  foreach net [list $out_net $in_net] {
    lappend changed [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
puts $channel [join [lsort -unique $changed] \n]
close $channel
write_db $out/eco_placed.odb
