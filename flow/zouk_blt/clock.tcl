source flow/zouk_blt/trunk.tcl
source flow/zouk_blt/balance.tcl
set gate_master [[ord::get_db] findMaster [cell_name BUFx6f]]

# the stock tree put the slices on one macro tree with the register slices'
# clock gates, and without them it spread the top's registers over 235 ps,
# since its branch points fell on the slices and were legalised far off. The
# tree is built here from the floorplan instead: a root at the clock pin, a
# trunk down the vertical channel below it, matched branches along the south
# strip to eight taps, a tap for the north strip, and a small tree of its own
# to the slices' clock pins; the tree builder then makes only the local trees
# below the taps and the clock gates

# the slices and the top's own sinks leave the clock net
set port [$block findBTerm sample_clk]
set clock_net [$port getNet]
set slice_pins {}
foreach inst $slices {
  set term [$inst findITerm sample_clk]
  $term disconnect
  lappend slice_pins $term
}
set sinks [lmap term [$clock_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
foreach term $sinks {
  $term disconnect
}

# root and trunk
set root_net [trunk_buffer clock_root $trunk_master $clock_net $trunk_x $north_strip_y CLOCK]
set row_net [trunk_wire clock_trunk_north $root_net [list $trunk_x $north_strip_y] [list $trunk_x $row_channel_y] CLOCK]
set south_net [trunk_wire clock_trunk_south $row_net [list $trunk_x $row_channel_y] [list $trunk_x $south_strip_y] CLOCK]
set taps [south_branches clock_south $south_net CLOCK]

# the north strip's tap stands beside the root
set north_tap [trunk_buffer clock_tap_north $trunk_master $root_net $trunk_x $north_strip_y CLOCK]

# each sink takes the nearest tap; the north strip's sinks take its own
set tap_sinks {}
foreach term $sinks {
  lassign [$term getAvgXY] found x y
  if {$y >= $north_strip_bottom * $dbu} {
    dict lappend tap_sinks $north_tap $term
  } else {
    dict lappend tap_sinks [lindex [nearest_tap $taps $term] 0] $term
  }
}

# the register slices' clock gates drive trees of up to 129 registers over
# 72 um; the smallest gate took 200 ps from its clock pin to its registers at
# global route, and its enable, timed to the gate's clock pin, missed setup
set gate_cell [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach term $sinks {
  set inst [$term getInst]
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
  }
}

# below each tap, the clock gates and one buffer for the registers that no
# gate clocks, so that every register lies one gate below its tap and the
# gates can be balanced against each other
set gate_nets {}
set free_count 0
dict for {tap_net terms} $tap_sinks {
  set free {}
  foreach term $terms {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      $term connect $tap_net
      # the tree builder cannot find escaped names (CTS-0056)
      set gate_net [[[$term getInst] findITerm GCLK] getNet]
      $gate_net rename clock_gate_[llength $gate_nets]
      lappend gate_nets $gate_net
    } else {
      lappend free $term
    }
  }
  # registers up the vertical channels or in the row channel get a buffer
  # of their own beside them, one for each 20 um of the die's width: hung on
  # a strip's leaf by the tree builder, the smp_open registers halfway up
  # the south row's channels drew 50 to 70 um of wire and read 96.8 ps of
  # slew at TT
  set groups {}
  foreach term $free {
    lassign [$term getAvgXY] found x y
    if {$y > $south_row_bottom && $y < $north_row_top} {
      dict lappend groups [expr {int($x / double($dbu) / 20.0)}] $term
    } else {
      dict lappend groups strip $term
    }
  }
  dict for {group terms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set net [trunk_buffer clock_free_[incr free_count] $gate_master $tap_net \
      [expr {$sum_x / [llength $terms] / $dbu}] [expr {$sum_y / [llength $terms] / $dbu}] CLOCK]
    foreach term $terms {
      $term connect $net
    }
    lappend gate_nets $net
  }
}
set tap_nets [concat [lmap tap $taps {lindex $tap 0}] [list $north_tap]]

# local trees below the taps and the gates, and the fabric clock's own
clock_tree_synthesis \
  -clk_nets [concat [lmap net [concat $tap_nets $gate_nets] {$net getName}] [[[$block findBTerm hclk] getNet] getName]] \
  -root_buf [cell_name BUFx12f] \
  -buf_list [list [cell_name BUFx4] [cell_name BUFx6f] [cell_name BUFx12f]] \
  -sink_clustering_enable \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -apply_ndr none

# the slices' tree: from the root along the north strip to the north row's
# pins, and from the trunk's row channel stage along the channel to the south
# row's; each pin has a buffer of its own beside it
foreach row {north south} input [list $root_net $row_net] row_y [list $north_strip_y $row_channel_y] {
  foreach pair $column_pairs side {west east} {
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set pair_net [trunk_wire clock_slice_${row}_$side $input [list $trunk_x $row_y] [list $pair_x $row_y] CLOCK]
    foreach column_x $pair {
      foreach term $slice_pins {
        lassign [$term getAvgXY] found x y
        if {abs($x / double($dbu) - $column_x) > $slice_width / 2.0} continue
        if {($row eq "north") != ($y >= $north_row_bottom)} continue
        regexp {(\d+)$} [[$term getInst] getName] -> index
        set net [trunk_wire clock_slice_$index $pair_net [list $pair_x $row_y] [list [expr {$x / double($dbu)}] $row_y] CLOCK]
        $term connect $net
      }
    }
  }
}
