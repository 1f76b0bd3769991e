# A clock-tree net whose far loads read slow: the loads beyond the widest
# gap in their distance from the driver get a buffer of their own, midway
# between the driver and their centre, so that each of the two wires is
# about half the length. The engineering top of e718998 had one tree net of
# 16 leaf buffers behind a BUFx24 (clknet_0_clock_gate_36), ten of them
# within 20 um of the driver and six 52 to 59 um away, which read 116.2 ps
# at SS and 126.2 ps at FF at the far six (the base limit is 120 ps, the
# production stepping's 90 ps); the closure's sizing cannot mend a wire.
# A net whose loads are all buffers or inverters of the tree is split where
# a load reads over the first limit. A leaf net is split only where its
# registers or clock gates read over the second limit and at most four of
# them (or the number given) lie beyond a gap of 20 um, since a leaf net's
# registers would otherwise change their clock arrival one by one: on the
# top of e0aa790 the output registers sto_data[256] to [263] stood some
# 90 um west of the rest of their leaf nets (clknet_4_4_0_clock_gate_36 and
# its neighbours, one to three of them on each), and sto_data[258]'s clock
# pin read 76.0 ps at SS and 70.9 ps at TT, against the command's clock
# slew limit of 60 ps at TT; clock pins of registers read 1.05 to 1.12
# times slower at SS than at TT there. The production stepping's tree is
# frozen, so this runs in the engineering top's closure and at the slice's
# global route (flow/blt_slice/groute.tcl). The top's closure allows eight:
# on the top of af2c58c, clknet_4_8_0_clock_gate_34 kept five registers
# 77 um beyond its widest gap, and sto_data[260]'s clock pin read 73.3 ps at
# TT at sign-off; the closure's timing repair runs after the split, in the
# same round.

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc is_tree_buffer {term} {
  return [regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]
}

proc split_slow_clock_nets {limit sink_limit buffer_cell {port_nets 0} {far_limit 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set slew [clock_pin_slew $pin]
    if {$slew <= ([is_tree_buffer $term] ? $limit : $sink_limit)} continue
    set net [$term getNet]
    dict set slow [$net getName] $net
  }
  set split 0
  dict for {name net} $slow {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    # a clock port's net is split only where the level asks for it, and
    # only ahead of buffers of the tree: its driver lies outside the level
    set from_port [expr {$driver eq "" && [llength [$net getBTerms]] == 1 && $port_nets}]
    if {($driver eq "" && !$from_port) || ($driver ne "" && [llength [$net getBTerms]] > 0)} {
      puts "clock_split: $name is driven by a port or by nothing of this level, and stays"
      continue
    }
    set kinds [lsort -unique [lmap term $loads {[[$term getInst] getMaster] getName}]]
    set leaf [expr {[llength [lsearch -all -inline -not -regexp $kinds {^(BUF|INV|CKINV)}]] > 0}]
    if {$from_port && [llength [lsearch -all -inline -not -regexp $kinds {^(BUF|INV|CKINV)}]] > 0} {
      puts "clock_split: $name is a port's net with loads other than the tree's buffers ([join $kinds {, }]), and stays"
      continue
    }
    if {[llength $loads] < ($from_port || !$leaf ? 2 : 4)} {
      puts "clock_split: $name has [llength $loads] loads ([join $kinds {, }]), and stays"
      continue
    }
    if {$from_port} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$driver getAvgXY] found driver_x driver_y
    }
    # a port's net: each load takes a buffer of its own midway from the
    # port, so that every branch behind the port gains one buffer and the
    # branches keep their delays against each other
    if {$from_port} {
      foreach term $loads {
        lassign [$term getAvgXY] found x y
        set load_x [expr {($driver_x + $x) / 2.0 / $dbu}]
        set load_y [expr {($driver_y + $y) / 2.0 / $dbu}]
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets $name] -load_pins [list $pin] -buffer_cell $buffer_cell \
          -location [list $load_x $load_y] -buffer_name clock_split -net_name clock_split_net]]
        if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
          error "clock_split: no buffer was inserted on $name"
        }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts [format "clock_split: %s: %s, %.1f um from the port, behind %s at (%.1f, %.1f)" $name [get_full_name $pin] \
          [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$buffer getName] $load_x $load_y]
      }
      incr split
      continue
    }
    set ranked {}
    foreach term $loads {
      lassign [$term getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    # the widest gap in distance from the driver. A leaf net keeps two loads
    # or more on the driver's side; a net of the tree's buffers may keep one,
    # or none where all its loads lie beyond a gap from the driver. On the
    # slice of 75c9536 the BUFx24 of clknet_4_0__leaf_sample_clk_regs drove
    # seven BUFx12f at 5.7, 23.5, 28.9, 34.5, 36.1, 38.5 and 43.4 um
    # (Manhattan), and four of the far six read 92 to 97 ps at SS on
    # sign-off's extraction; with two loads kept near, the widest gap left was
    # 7.1 um and the net stayed. Likewise a tree net of two or three loads
    # with one far (clknet_1_0__leaf_sample_clk of 9fdade7's slice, 106.4 ps
    # at 55 um) takes a buffer in front of the far one
    set cut -1
    set widest 0
    set first_gap [expr {$leaf ? 1 : -1}]
    for {set k $first_gap} {$k < [llength $ranked] - 1} {incr k} {
      if {$k < 0} {
        # the gap between the driver and the nearest load
        set gap [lindex $ranked 0 0]
        if {$gap > $widest} {
          set widest $gap
          set cut 0
        }
        continue
      }
      set gap [expr {[lindex $ranked [expr {$k + 1}] 0] - [lindex $ranked $k 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut [expr {$k + 1}]
      }
    }
    set least [expr {$leaf ? 20.0 : 10.0}]
    if {$cut < 0 || $widest < $least * $dbu} {
      puts [format "clock_split: %s has no gap of %.0f um among its loads' distances (widest %.1f um), and stays" $name $least [expr {$widest / double($dbu)}]]
      continue
    }
    set far [lrange $ranked $cut end]
    if {$leaf} {
      set far_kinds [lsort -unique [lmap entry $far {[[[lindex $entry 1] getInst] getMaster] getName}]]
      set far_slow [lmap entry $far {expr {[clock_pin_slew [get_pins [[[lindex $entry 1] getInst] getName]/[[[lindex $entry 1] getMTerm] getName]]] > $sink_limit ? 1 : [continue]}}]
      if {[llength $far] > $far_limit || [llength $far_slow] == 0 || [llength [lsearch -all -inline -regexp $far_kinds {^(BUF|INV|CKINV)}]] > 0} {
        puts [format "clock_split: %s is a leaf net whose %d loads beyond its widest gap (%.1f um) are not up to %d slow registers or clock gates, and stays" \
          $name [llength $far] [expr {$widest / double($dbu)}] $far_limit]
        continue
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set x [expr {($driver_x + $centre_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $centre_y) / 2.0 / $dbu}]
    set pins [lmap entry $far {get_pins [[[lindex $entry 1] getInst] getName]/[[[lindex $entry 1] getMTerm] getName]}]
    set worst [tcl::mathfunc::max {*}[lmap entry $far {clock_pin_slew [get_pins [[[lindex $entry 1] getInst] getName]/[[[lindex $entry 1] getMTerm] getName]]}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name clock_split -net_name clock_split_net]]
    if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
      error "clock_split: no buffer was inserted on $name"
    }
    set new_net [[$buffer findITerm Y] getNet]
    if {[llength [$new_net getITerms]] != [llength $far] + 1} {
      error "clock_split: [$buffer getName] drives [expr {[llength [$new_net getITerms]] - 1}] loads, not the [llength $far] far ones of $name"
    }
    $new_net setSigType CLOCK
    puts [format "clock_split: %s: %d of %d loads, %.1f to %.1f um from the driver and up to %s over %.0f ps, behind %s at (%.1f, %.1f) on %s" \
      $name [llength $far] [llength $loads] [expr {[lindex $far 0 0] / double($dbu)}] [expr {[lindex $far end 0] / double($dbu)}] \
      [format %.1f $worst] [expr {$leaf ? $sink_limit : $limit}] [$buffer getName] $x $y [$new_net getName]]
    incr split
  }
  return $split
}

# A clock port's net runs from the port to the buffers of the tree that it
# drives, behind the driver that the constraints give the port, and the
# tree builder places the root buffer at the tree's centre. On the slice of
# 95538e6 the root clkbuf_0_sample_clk stood at (59.9, 65.7), 101 um from
# the port at (81.5, 145.0) on the north edge, and its input read 88.9 ps
# at SS behind the constraints' BUFx4 (90.2 ps once a leaf net was split),
# against the production stepping's 90 ps; that wire's resistance sets the
# slew, which a stronger driver does not mend. Each tree buffer on a clock
# port's net farther than the distance from the port (Manhattan, at its
# input pin) moves across the port's edge towards it until it is at that
# distance; its own loads then lie further off, behind its stronger drive.
proc move_clock_roots_toward_ports {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[llength [get_ports -quiet [get_full_name $source]]] == 0} {
        continue
      }
      set bterm [$block findBTerm [get_full_name $source]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      # the edge that the port lies on sets the axis to move along
      set to_edge [dict create \
        south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}] \
        west [expr {$port_x - [$die xMin]}] east [expr {[$die xMax] - $port_x}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
      foreach term [[$bterm getNet] getITerms] {
        if {![$term isInputSignal] || ![is_tree_buffer $term]} {
          continue
        }
        lassign [$term getAvgXY] found x y
        set far [expr {abs($x - $port_x) + abs($y - $port_y) - $distance * $dbu}]
        if {$far <= 0} {
          continue
        }
        set inst [$term getInst]
        lassign [$inst getLocation] inst_x inst_y
        if {$edge in {north south}} {
          set step [expr {int(min($far, abs($y - $port_y))) * ($port_y > $y ? 1 : -1)}]
          $inst setLocation $inst_x [expr {$inst_y + $step}]
        } else {
          set step [expr {int(min($far, abs($x - $port_x))) * ($port_x > $x ? 1 : -1)}]
          $inst setLocation [expr {$inst_x + $step}] $inst_y
        }
        $inst setPlacementStatus PLACED
        puts [format "clock_root: %s on %s, %.1f um from the port on the %s edge, moves %.1f um towards it" \
          [$inst getName] [get_full_name $source] [expr {abs($x - $port_x) / double($dbu) + abs($y - $port_y) / double($dbu)}] \
          $edge [expr {abs($step) / double($dbu)}]]
        incr moved
      }
    }
  }
  return $moved
}
