# The top's clock balance on the routed, extracted layout, in the engineering
# top's closure (the production stepping's tree is frozen). The flow pads
# each clock group to the latest at the clock tree stage, on placement
# estimates, and the routed tree does not keep that balance: on the top of
# e0aa790, flat timing at SS put the slices' registers of u_slice_0 and
# u_slice_2 at up to 702.0 ps, their clock pins 391.3 and 391.2 ps against
# 352.1 to 365.6 ps at the other six, and the top's own registers from 577.5
# ps (sto_data[295]) to 679.0 ps, a spread of 124.5 ps across the hierarchy
# against the specification's 100 ps. Two steps, each judged on the round's
# extraction at SS:
#
# 1. The pads (fanout-one clock_pad_* buffers that the clock tree stage put
#    on the slices' branches) come out where that brings the latest slice
#    pin earlier and leaves no slice pin more than 5 ps before the earliest
#    one (remove_slice_pads, before the incremental global route).
# 2. Every slice whose clock pin, as planned after step 1, arrives a pad's
#    delay or more before the latest slice pin gets pads in front of that
#    pin, as many as bring it nearest the latest (pad_early_slices). Step 1
#    only takes pads out: on the top of ddf2341 the spread across the
#    hierarchy read 139.5 ps at SS, from 575.1 ps inside u_slice_7 to
#    714.6 ps inside u_slice_4, against 88.2 ps on 95538e6, where the balance
#    had brought the slices' pins within 15.4 ps of each other and both ends
#    lay inside slices (runs/signoff_grid_balance.rst); a slice's registers
#    spread some 73 ps behind its pin on their own, so the pins may differ
#    by little more than a pad. A pad that a later round finds too much
#    comes out by step 1, since it bears the same name.
# 3. Every register of the top whose clock arrives more than the window
#    before the latest register of the hierarchy (the slices' registers at
#    their pin plus the view's max_clock_tree_path at SS) gets one or two
#    buffers in front of its clock pin (pad_early_registers).
#
# A pad's delay is taken from the extraction (its output's arrival less its
# input's); the wire that it drove stays, joined to its input's net.

namespace eval ::clock_balance {}

proc ::clock_balance::pin_arrival {inst term} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$term]
  if {$pin eq ""} {
    error "clock_balance: no pin [$inst getName]/$term"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value < -1e6} {
    error "clock_balance: no clock arrival at [$inst getName]/$term"
  }
  return $value
}

# the pads on the path from the clock root to a slice's clock pin, from the
# pin upward
proc ::clock_balance::path_pads {term} {
  set pads {}
  set current $term
  while {1} {
    set net [$current getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    if {[string match clock_pad_* [$inst getName]] && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      lappend pads $inst
    }
    set current [$inst findITerm A]
    if {$current eq "NULL"} break
  }
  return $pads
}

# the slices' clock pins, their arrivals, and the pads that may come out;
# returns the removed pads' names and sets the slices' planned arrivals
proc remove_slice_pads {tolerance} {
  set block [ord::get_db_block]
  set arrivals {}
  set pad_slices {}
  set pad_insts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm sample_clk]
    if {$term eq "NULL"} continue
    set name [$inst getName]
    dict set arrivals $name [::clock_balance::pin_arrival $inst sample_clk]
    foreach pad [::clock_balance::path_pads $term] {
      dict lappend pad_slices [$pad getName] $name
      dict set pad_insts [$pad getName] $pad
    }
  }
  if {[dict size $arrivals] == 0} {
    error "clock_balance: no slice clock pin found"
  }
  set pad_delay {}
  dict for {name pad} $pad_insts {
    dict set pad_delay $name [expr {[::clock_balance::pin_arrival $pad Y] - [::clock_balance::pin_arrival $pad A]}]
  }
  set floor [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $tolerance}]
  set before [tcl::mathfunc::max {*}[dict values $arrivals]]
  set removed {}
  while {1} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set best ""
    set best_latest $latest
    dict for {name slices} $pad_slices {
      if {$name in $removed} continue
      set trial $arrivals
      set fits 1
      foreach slice $slices {
        set value [expr {[dict get $trial $slice] - [dict get $pad_delay $name]}]
        if {$value < $floor} {
          set fits 0
        }
        dict set trial $slice $value
      }
      if {!$fits} continue
      set trial_latest [tcl::mathfunc::max {*}[dict values $trial]]
      if {$trial_latest < $best_latest - 3.0} {
        set best $name
        set best_latest $trial_latest
      }
    }
    if {$best eq ""} break
    lappend removed $best
    foreach slice [dict get $pad_slices $best] {
      dict set arrivals $slice [expr {[dict get $arrivals $slice] - [dict get $pad_delay $best]}]
    }
  }
  foreach name $removed {
    set pad [dict get $pad_insts $name]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    foreach term $loads {
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    puts [format "clock_balance: %s out (%.1f ps), from the branch of %s" $name [dict get $pad_delay $name] [join [dict get $pad_slices $name] {, }]]
  }
  set ::clock_balance::slice_arrivals $arrivals
  puts [format "clock_balance: %d pads out; slice clock pins %.1f to %.1f ps, planned (latest %.1f ps before)" \
    [llength $removed] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $before]
  return $removed
}

source flow/zouk_blt/slice_view.tcl

# the constraints' global late derate, which the view's nominal insertion
# lacks: flat timing at SS put u_slice_0's registers 237.7 to 310.7 ps
# after its pin, against the view's 209.8 to 295.5 ps
proc ::clock_balance::late_derate {} {
  global level
  set file [open constraints/$level.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_timing_derate -late (\S+)\s*$} $text -> value]} {
    error "clock_balance: no global -late derate in constraints/$level.sdc"
  }
  return $value
}

# the slices whose clock pin arrives a step or more before the latest slice
# pin take buffers in front of it, up to three; the planned arrivals move
# by a step a buffer
proc pad_early_slices {step buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest [tcl::mathfunc::max {*}[dict values $::clock_balance::slice_arrivals]]
  set padded 0
  set pads 0
  dict for {name arrival} $::clock_balance::slice_arrivals {
    set count [expr {min(3, int(floor(($latest - $arrival) / double($step) + 0.5)))}]
    if {$count <= 0} continue
    set term [[$block findInst $name] findITerm sample_clk]
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "clock_balance: no shape of $name/sample_clk"
    }
    set pin [get_pins $name/sample_clk]
    for {set k 0} {$k < $count} {incr k} {
      set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $buffer_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_pad_slice -net_name clock_pad_slice_net]]
      if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
        error "clock_balance: no buffer was inserted in front of $name/sample_clk"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr pads
    }
    dict set ::clock_balance::slice_arrivals $name [expr {$arrival + $count * $step}]
    puts [format "clock_balance: %s at %.1f ps takes %d pads, planned %.1f ps (latest slice pin %.1f ps)" \
      $name $arrival $count [expr {$arrival + $count * $step}] $latest]
    incr padded
  }
  return $pads
}

# the top's registers more than the window before the hierarchy's latest
# register get buffers in front of their clock pins, one per step that
# they lack, two at most
proc pad_early_registers {window step buffer_cell} {
  lassign [slice_insertion] minimum maximum
  set slice_latest [expr {[tcl::mathfunc::max {*}[dict values $::clock_balance::slice_arrivals]] + $maximum * [::clock_balance::late_derate]}]
  set registers {}
  foreach pin [all_registers -clock sample_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice_* $name]} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value < -1e6} {
      error "clock_balance: no clock arrival at $name"
    }
    lappend registers [list $value $pin $name]
  }
  set registers [lsort -real -index 0 $registers]
  set top_latest [lindex $registers end 0]
  set latest [expr {max($slice_latest, $top_latest)}]
  set low [expr {$latest - $window}]
  set padded 0
  set pads 0
  foreach entry $registers {
    lassign $entry value pin name
    if {$value >= $low} break
    set count [expr {min(2, int(ceil(($low - $value) / $step)))}]
    set term [sta::sta_to_db_pin $pin]
    lassign [[$term getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set k 0} {$k < $count} {incr k} {
      set net [get_nets -of_objects $pin]
      set buffer [sta::sta_to_db_inst [insert_buffer -net $net -load_pins $pin -buffer_cell $buffer_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_skew_pad -net_name clock_skew_pad_net]]
      if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
        error "clock_balance: no buffer was inserted in front of $name"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr pads
    }
    incr padded
  }
  puts [format "clock_balance: latest register %.1f ps (slices %.1f, top %.1f); %d registers of the top before %.1f ps got %d pads (earliest %.1f ps at %s)" \
    $latest $slice_latest $top_latest $padded $low $pads [lindex $registers 0 0] [lindex $registers 0 2]]
  # the spread across the hierarchy as planned: the slices' registers at their
  # pins plus the view's insertion, the top's no earlier than the window
  set slice_earliest [expr {[tcl::mathfunc::min {*}[dict values $::clock_balance::slice_arrivals]] + $minimum * [::clock_balance::late_derate]}]
  set earliest [expr {min($slice_earliest, max($low, [lindex $registers 0 0]))}]
  puts [format "clock_balance: planned spread across the hierarchy %.1f ps (%.1f to %.1f ps; slices' earliest %.1f ps)" \
    [expr {$latest - $earliest}] $earliest $latest $slice_earliest]
  return $pads
}

# delay cells that setup can no longer carry come out here too, ahead of the
# slices' pads and the incremental global route (eco/delay_trim.tcl). The
# room kept for hold is the closure's hold margin, the production
# stepping's 5 ps of added hold uncertainty, and 5 ps for the merged net's
# new route. Tried alone, outside make, on the closure stage's database of
# 75c9536 and the first round's extraction of it: 69 of 239 such cells out,
# setup from -36.5 to -13.1 ps at SS (TNS -960.8 to -29.7 ps) and hold
# unchanged at -6.4 ps at FF, with the merged nets not yet routed again
source eco/delay_trim.tcl
trim_delay_cells $eco_setup_margin [expr {$eco_hold_margin + 10}]
