# every bus is registered once in the south strip, next to its pins; the
# placer left the registers of the north slices in the row channel, and a
# fence made it diverge (GPL-0305), so the registers are moved into the strip
# at their own x and held there while the rest of the logic is placed again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {round($die_margin * $dbu)}]
set strip_top [expr {round(($die_margin + $south_strip - $slice_halo) * $dbu)}]
set core_top [[$block getCoreArea] yMax]

# the timing-driven placer's repeaters stay where the registers were: chains
# of them were left in the row channel, and a strip register's path to its
# pin ran up to the channel and back twice (-191 ps on sto_data[33] after the
# tree; sto_ready[0] still ran to the row channel and back through one of
# them, -189 ps at sign-off); they go, before and after the second placement,
# and the resize stage buffers the nets at their new length. The synchronised
# reset's tree stays, since the tree that repair_design built in its place
# missed setup by 613 ps
proc tree_below {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend found [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_below [$output getNet]]
      }
    }
  }
  return $found
}
proc remove_placer_buffers {} {
  global block
  set reset_tree {}
  foreach inst [$block getInsts] {
    if {![string match u_reset_sync.* [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend reset_tree {*}[tree_below [$term getNet]]
      }
    }
  }
  set placer_buffers [lmap inst [$block getInsts] {expr {[string match place* [$inst getName]] && [$inst getName] ni $reset_tree ? [$inst getName] : [continue]}}]
  if {[llength $placer_buffers] > 0} {
    remove_buffers {*}$placer_buffers
  }
  puts "place: [llength $placer_buffers] buffers of the placer removed, [llength $reset_tree] cells of the reset tree kept"
}
remove_placer_buffers

set moved 0
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[$inst findITerm CLK] eq "NULL" || !(1 in [lmap pattern $port_register_patterns {string match $pattern $name}])} continue
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set y [expr {$strip_bottom + ($y - $strip_bottom) * ($strip_top - $height - $strip_bottom) / ($core_top - $strip_bottom)}]
  $inst setLocation $x [expr {max($strip_bottom, $y)}]
  $inst setPlacementStatus FIRM
  lappend held $inst
  incr moved
}
puts "place: $moved port registers held in the south strip"

# the register slices' own next-state logic joins its registers
proc driver_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}
set joined 0
foreach register $held {
  set front [list $register]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach inst $front {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
        set driver [driver_of $term]
        if {$driver eq "" || [$driver getPlacementStatus] eq "FIRM" || [$driver findITerm CLK] ne "NULL"} continue
        $driver setLocation {*}[$register getLocation]
        $driver setPlacementStatus FIRM
        lappend held $driver
        lappend next $driver
        incr joined
      }
    }
    set front $next
  }
}
puts "place: $joined cells of their next-state logic held beside them"


global_placement {*}$place_options -density $place_density -incremental
remove_placer_buffers
foreach inst $held {
  $inst setPlacementStatus PLACED
}
