# Delay cells that a path's setup can no longer carry come out of the top's
# routed layout where hold keeps room without them, in the engineering top's
# closure only (sourced at the end of eco/clock_balance.tcl, which
# eco/eco.tcl reads in that closure alone, ahead of the incremental global
# route; the slice's closure and the production stepping do not read it).
#
# The flow's hold repair, at the clock tree and route stages, judged the
# top's input paths before the ECO moves the port budgets onto sign-off's
# reference registers: on the top of 75c9536, sti_data[173] reached
# g_port[1].u_sti.skid_data through two HB4xp67 cells of the route stage's
# hold repair, one of the clock tree stage's and an input buffer, at setup
# -36.5 ps at SS (the three delay cells 131, 174 and 125 ps) with hold
# +77.0 ps at FF (the same cells 45, 64 and 43 ps there). The closure's
# repair only adds and resizes, and its rounds buffered the delay cells'
# slow outputs, which made setup worse: -62.0 ps after the first round and
# -70.9 ps after the second.
#
# A delay cell goes when its output's setup slack is under the closure's
# setup margin and its output's hold slack, less the cell's own earliest
# delay, keeps at least the given room; worst setup first, with the timer
# brought up to date after each removal, so that cells in one chain are
# judged one at a time. The cell's loads join its input net, and its output
# net goes, as a removed clock pad's does (eco/clock_balance.tcl); the
# merged net is routed again by the round's incremental route.

namespace eval ::clock_balance {}

proc ::clock_balance::pin_of {inst term} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$term]
  if {$pin eq ""} {
    error "delay_trim: no pin [$inst getName]/$term"
  }
  return $pin
}

proc ::clock_balance::number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "delay_trim: no $property at [get_full_name $pin]"
  }
  return $value
}

# the cell's earliest delay, from input to output, at whichever edge is the
# shorter
proc ::clock_balance::min_delay {inst} {
  set in [::clock_balance::pin_of $inst A]
  set out [::clock_balance::pin_of $inst Y]
  set delays {}
  foreach edge {rise fall} {
    set a [::clock_balance::number $in arrival_min_$edge]
    set y [::clock_balance::number $out arrival_min_$edge]
    if {abs($a) > 1e6 || abs($y) > 1e6} {
      error "delay_trim: no $edge arrival at [$inst getName]"
    }
    lappend delays [expr {$y - $a}]
  }
  return [tcl::mathfunc::min {*}$delays]
}

# returns the removed cells' names
proc trim_delay_cells {setup_margin keep} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match HB*xp67_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    if {[$output getSigType] eq "CLOCK" || [$input getSigType] eq "CLOCK"} continue
    # a delay cell that drives a port keeps it
    if {[llength [$output getBTerms]] > 0} continue
    set slack [::clock_balance::number [::clock_balance::pin_of $inst Y] slack_max]
    if {$slack < $setup_margin} {
      lappend candidates [list $slack $inst]
    }
  }
  set removed {}
  set kept 0
  foreach entry [lsort -real -index 0 $candidates] {
    set inst [lindex $entry 1]
    set out [::clock_balance::pin_of $inst Y]
    set setup [::clock_balance::number $out slack_max]
    if {$setup >= $setup_margin} continue
    set hold [::clock_balance::number $out slack_min]
    set delay [::clock_balance::min_delay $inst]
    if {$hold - $delay < $keep} {
      incr kept
      continue
    }
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    foreach term $loads {
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed $name
    puts [format "delay_trim: %s out (setup %.1f ps, hold %.1f ps, earliest delay %.1f ps)" $name $setup $hold $delay]
  }
  puts [format "delay_trim: %d of %d delay cells under %.1f ps of setup out, %d keep them for hold" \
    [llength $removed] [llength $candidates] $setup_margin $kept]
  return $removed
}
