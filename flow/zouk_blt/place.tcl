# every bus is registered once in the south strip, next to its pins; the
# placer left the registers of the north slices in the row channel, and a
# fence made it diverge (GPL-0305), so the registers are moved into the strip
# at their own x and held there while the rest of the logic is placed again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {round($die_margin * $dbu)}]
set strip_top [expr {round(($die_margin + $south_strip - $slice_halo) * $dbu)}]
set core_top [[$block getCoreArea] yMax]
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
