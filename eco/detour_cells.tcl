# Logic cells placed far from everything that they connect: the cells that
# they reach through chains of buffers, and the ports. Global placement of
# the top left some in the channels between the slices, and the flow's
# repair then buffered the long wires to and from them. On the top of
# e0aa790 the NOR2 _22829_, which joins two registers of g_port[0].u_sto
# (at y = 9 to 16 um) to the port sto_last[0] (y = 0), stood in the row
# channel at (66.2, 165.5), 156.6 um outside the box of its ends; the path
# went up the west channel and back down through 19 buffers, and missed
# setup by 8.4 ps after three closure rounds. A cell on a path that misses
# the repair's setup margin, more than a reach outside that box, moves to
# the middle of its ends; the buffers of its chains go, and the repair that
# follows buffers the new wires again. Buffers next to a port stay, as do
# delay cells (hold) and the clock tree. Only in the engineering top's
# closure: the production stepping moves no cell more than 2 um.

namespace eval ::detours {}

proc ::detours::is_chain_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

# the ends that a pin reaches through chain buffers, toward its drivers
# (in) or its loads (out), and the chain buffers on the way
proc ::detours::ends {term side} {
  set ends {}
  set buffers {}
  set seen {}
  set stack [list $term]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$current getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {$other eq $current} continue
      if {$side eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set inst [$other getInst]
      if {[::detours::is_chain_buffer $inst]} {
        lappend buffers [$inst getName]
        lappend stack [$inst findITerm [expr {$side eq "in" ? "A" : "Y"}]]
      } else {
        lassign [$other getAvgXY] found x y
        lappend ends [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $ends $buffers]
}

proc ::detours::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# returns the moved cells' names
proc untangle_detours {reach slack_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^(BUF|HB|TAP|DECAP|FILL|TIE)} [$master getName]]} continue
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        lappend outputs $term
      }
    }
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL" || [[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} continue
    set slack [get_property [get_pins [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack >= $slack_limit} continue
    lappend candidates $inst
  }
  set all_buffers {}
  foreach inst $candidates {
    set ends {}
    set buffers {}
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term isInputSignal]} {
        lassign [::detours::ends $term in] found_ends found_buffers
      } elseif {[$term isOutputSignal]} {
        lassign [::detours::ends $term out] found_ends found_buffers
      } else {
        continue
      }
      lappend ends {*}$found_ends
      lappend buffers {*}$found_buffers
    }
    if {[llength $ends] < 2} continue
    set xs [lmap end $ends {lindex $end 0}]
    set ys [lmap end $ends {lindex $end 1}]
    lassign [$inst getLocation] x y
    set outside_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
    set outside_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
    set outside [expr {($outside_x + $outside_y) / double($dbu)}]
    if {$outside <= $reach} continue
    set new_x [::detours::median $xs]
    set new_y [::detours::median $ys]
    $inst setLocation [expr {round($new_x)}] [expr {round($new_y)}]
    dict set moved [$inst getName] 1
    lappend all_buffers {*}$buffers
    puts [format "far_cell: %s (%s) at (%.1f, %.1f), %.1f um outside the box of its %d ends, moves to (%.1f, %.1f); %d chain buffers go" \
      [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $outside [llength $ends] \
      [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [llength $buffers]]
  }
  set all_buffers [lsort -unique $all_buffers]
  # remove_buffers with no argument strips every buffer of the design
  if {[llength $all_buffers]} {
    foreach name $all_buffers {
      if {[$block findInst $name] eq "NULL"} {
        error "far_cell: chain buffer $name not found"
      }
    }
    # one name an argument: an unmatched argument, too, strips every buffer
    remove_buffers {*}$all_buffers
    set left 0
    foreach name $all_buffers {
      if {[$block findInst $name] ne "NULL"} {
        incr left
      }
    }
    puts "far_cell: [expr {[llength $all_buffers] - $left}] of [llength $all_buffers] chain buffers removed"
  }
  return $moved
}
