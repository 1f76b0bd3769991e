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
# tree); those that drive one load go, and the resize stage buffers the nets
# at their new length; its buffer trees stay (without them the synchronised
# reset's tree from repair_design missed setup by 613 ps)
proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
}
set placer_buffers [lmap inst [$block getInsts] {expr {[string match place* [$inst getName]] && [single_load $inst] ? [$inst getName] : [continue]}}]
if {[llength $placer_buffers] > 0} {
  remove_buffers {*}$placer_buffers
}
puts "place: [llength $placer_buffers] buffers of the placer removed"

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
foreach inst $held {
  $inst setPlacementStatus PLACED
}
