# Buffers on nets whose routes detour. repair_design buffers a net along its
# Steiner tree, which runs straight across a macro; where the macro blocks
# the horizontal layers and the channel beside it is full, the global route
# goes round the macro's far end, and the routed slew is two or three times
# the limit (the slice's wire14933/A: 24 um between the pins, 166 um of
# route, 299 ps at SS). Such a net gets buffers at even steps along its own
# global route, walked from the driver to the load over touching guides.
# Shared by the closure round and the production ECO.

# the pins over the transition limit, from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc boxes_touch {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

proc box_holds {box x y} {
  return [expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}]
}

# the centres of the guides from the driver's to the load's, shortest walk
# first; empty when the guides do not join the two
proc guide_path {net from to} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  set count [llength $boxes]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set distance {}
  set previous {}
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {[box_holds [lindex $boxes $i] $from_x $from_y]} {
      dict set distance $i 0.0
      lappend queue $i
    }
  }
  # a plain relaxation: the guides of one net are few
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [box_center [lindex $boxes $i]] x y
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $i || ![boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} continue
      lassign [box_center [lindex $boxes $j]] next_x next_y
      set step [expr {[dict get $distance $i] + abs($next_x - $x) + abs($next_y - $y)}]
      if {![dict exists $distance $j] || $step < [dict get $distance $j] - 1} {
        dict set distance $j $step
        dict set previous $j $i
        lappend queue $j
      }
    }
  }
  set best ""
  dict for {i length} $distance {
    if {[box_holds [lindex $boxes $i] $to_x $to_y] && ($best eq "" || $length < [dict get $distance $best])} {
      set best $i
    }
  }
  if {$best eq ""} {
    return {}
  }
  set path {}
  for {set i $best} {1} {set i [dict get $previous $i]} {
    set path [linsert $path 0 [box_center [lindex $boxes $i]]]
    if {![dict exists $previous $i]} break
  }
  return [concat [list $from] $path [list $to]]
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# the point at a share of the path's length
proc path_point {path share} {
  set goal [expr {$share * [path_length $path]}]
  set walked 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$walked + $step >= $goal && $step > 0} {
      set t [expr {($goal - $walked) / $step}]
      return [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $path end]
}

# buffers on each two-pin net whose slew misses and whose global route runs
# over twice the pins' distance and 40 um longer; one buffer for each
# `pitch` um of route. Returns the number of buffers
proc buffer_detours {pitch buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set done {}
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set terms [$net getITerms]
    if {[llength $terms] != 2 || [llength [$net getBTerms]] != 0} continue
    set driver [lindex [lmap t $terms {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$term getAvgXY] found load_x load_y
    set path [guide_path $net [list $driver_x $driver_y] [list $load_x $load_y]]
    if {$path eq {}} {
      puts "detour: [$net getName] has no joined global route"
      continue
    }
    set length [expr {[path_length $path] / double($dbu)}]
    set direct [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
    if {$length < 2.0 * $direct || $length < $direct + 40.0} continue
    set count [expr {max(1, int(round($length / $pitch)) - 1)}]
    set points [lmap k [lrange [lsearch -all [lrepeat [expr {$count + 1}] x] x] 1 end] {path_point $path [expr {double($k) / ($count + 1)}]}]
    puts [format "detour: %s, %.1f um of route for %.1f um between its pins, %d buffers" [$net getName] $length $direct $count]
    # from the driver on: each buffer drives the rest of the net
    set current $net
    foreach point $points {
      lassign $point x y
      # the names get a number appended; the buffer drives the old net
      set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets [$current getName]] -buffer_cell $buffer_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name detour_buffer -net_name detour_net]]
      if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
        error "detour: no buffer was inserted on [$current getName]"
      }
      incr added
      set current [[$buffer findITerm Y] getNet]
    }
  }
  return $added
}
