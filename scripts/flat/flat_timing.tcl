set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set with_parasitics [expr {$::env(FLAT_PARASITICS) eq "1"}]
set logs $::env(FLAT_LOG_DIR)
set slices 8
set skew_limit 100.0
set run "flat $corner $mode"

proc fail {message} {
  global run
  puts "$run: FAIL $message"
  exit 1
}

# an error of any command fails the run
proc checked {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0]: $message"
  }
  return $message
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# inputs
source flow/common/libs.tcl
set libs [concat [corner_libs $corner] $macro_libs]
set sdc_files [list constraints/zouk_blt_$mode.sdc constraints/zouk_blt.sdc]
# a revision's own constraints, read last (the production stepping's)
if {[info exists ::env(FLAT_REVISION_SDC)] && $::env(FLAT_REVISION_SDC) ne ""} {
  lappend sdc_files $::env(FLAT_REVISION_SDC)
}
set inputs [concat $libs [list $slice_netlist $top_netlist] $sdc_files]
if {$with_parasitics} {
  set slice_spef $::env(FLAT_SLICE_SPEF)/$corner.spef
  set top_spef $::env(FLAT_TOP_SPEF)/$corner.spef
  lappend inputs $slice_spef $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# libraries and netlists
foreach lib $libs {
  checked read_liberty $lib
}
checked read_verilog $slice_netlist
checked read_verilog $top_netlist
if {![checked link_design zouk_blt]} {
  fail "link of zouk_blt"
}

# every instance has a timing view except the kit's physical-only cells
set physical_only {TAPCELL_* FILLER* DECAP*}
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[get_lib_cells -quiet */$master] ne ""} continue
  if {1 in [lmap pattern $physical_only {string match $pattern $master}]} continue
  lappend unknown [get_full_name $cell]
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances without a timing view, first [lindex $unknown 0]"
}
for {set index 0} {$index < $slices} {incr index} {
  set slice [get_cells -quiet u_slice_$index]
  if {$slice eq "" || [get_property $slice ref_name] ne "blt_slice"} {
    fail "u_slice_$index is no blt_slice instance"
  }
}

# parasitics: the top's nets, then each slice copy's own. This OpenSTA drops
# the parasitics of a port net whose load is set after the SPEF, and reading
# the top's SPEF again would undo the join at the slice pins, so the SDC's
# loads are set first.
if {$with_parasitics} {
  foreach sdc $sdc_files {
    foreach line [read_lines $sdc] {
      if {[regexp {^\s*set_load\s} $line]} {
        checked eval $line
      }
    }
  }
  checked read_spef $top_spef
  for {set index 0} {$index < $slices} {incr index} {
    checked read_spef -path u_slice_$index $slice_spef
  }

  # every loaded net annotated; a SPEF of another design or path leaves nets bare
  set log $logs/annotation_${corner}_$mode.txt
  checked report_parasitic_annotation -report_unannotated > $log
  set bare {}
  set partial 0
  set section ""
  foreach line [read_lines $log] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      if {$section eq "partially unannotated"} {
        set partial $count
      }
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      # a driver with no load, such as a tree's dummy load, has no net to extract
      set pin [get_pins -quiet $driver]
      set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - ($pin ne "")}]
      if {$loads > 0} {
        lappend bare $driver
      }
    } elseif {$section eq "partially unannotated" && [regexp {^ {1,2}\S+$} $line]} {
      continue
    } else {
      fail "line not understood in $log: $line"
    }
  }
  if {$section eq ""} {
    fail "no annotation count in $log"
  }
  if {[llength $bare] || $partial} {
    fail "[llength $bare] loaded nets without parasitics (first [lindex $bare 0]) and $partial partly annotated, see $log"
  }
}

# constraints as signed off, with port budgets from the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  checked read_sdc $sdc
}
set_propagated_clock [all_clocks]

# every output port keeps the wire of its net
if {$with_parasitics} {
  foreach port [get_ports -quiet -filter "direction == output"] {
    sta::redirect_string_begin
    set found [expr {![catch {report_net [get_full_name $port]}]}]
    set text [sta::redirect_string_end]
    if {!$found || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || $wire == 0} {
      fail "output port [get_full_name $port] has lost its parasitics"
    }
  }
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which in shift leaves every register behind a gate unclocked. The gates' SE
# pins are held at 0 there instead, so the clock passes as it does on silicon.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {$mode eq "shift" && [llength $clock_gates]} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

# endpoints without a check
set log $logs/unconstrained_${corner}_$mode.txt
checked check_setup -unconstrained_endpoints -no_clock -verbose > $log
set counted {}
set listed {}
set kind ""
foreach line [read_lines $log] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (unconstrained endpoint|unclocked register/latch pin)s?\.$} $line -> count kind]} {
    dict set counted $kind $count
    dict set listed $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend listed $kind $pin
  } else {
    fail "line not understood in $log: $line"
  }
}
dict for {kind count} $counted {
  if {[llength [dict get $listed $kind]] != $count} {
    fail "$log counts $count ${kind}s but lists [llength [dict get $listed $kind]]"
  }
}
set unconstrained [expr {[dict exists $listed "unconstrained endpoint"] ? [dict get $listed "unconstrained endpoint"] : {}}]
set scan_inputs [llength [lsearch -all -glob $unconstrained */SI]]

# registers without a clock edge; a stopped edge is counted by no check above
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
set clock_pins {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "is_clock == 1"]] {
  dict set clock_pins [get_full_name $pin] $pin
}
set unclocked {}
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6} {
    lappend unclocked $name
  }
}
if {![dict size $clock_pins]} {
  fail "no register clock pins"
}

# slack over every path of the hierarchy
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -digits 1 -format full_clock_expanded > $logs/setup_${corner}_$mode.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -format full_clock_expanded > $logs/hold_${corner}_$mode.rpt

set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d unconstrained endpoints (%d scan inputs), %d of %d register clock pins unclocked" \
  $setup_wns $setup_tns $hold_wns $hold_tns [llength $unconstrained] $scan_inputs [llength $unclocked] [dict size $clock_pins]]
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0 && ![llength $unconstrained] && ![llength $unclocked]}]
puts "$run: [expr {$passed ? "PASS" : "FAIL"}] $figures"
set status [expr {!$passed}]

# Sample clock skew over the hierarchy, judged in func by the spread of the
# late rising arrival at every register and macro clock pin of the top and the
# slices. The spread covers pairs without a path between them, such as the
# registers of two slices. report_clock_skew leaves those out, but adds the
# setup uncertainty, the derates that setup and hold already count, and the
# clock pins of the clock gates, which sit early in the tree by design, so
# its figure is printed for comparison only.
if {$mode eq "func"} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock sample_clk] {
    dict set sinks [get_full_name $pin] $pin
  }
  # a register file's write clock has checks only, so all_registers leaves it out
  set macro_pins [get_pins -quiet -of_objects $macros -filter "is_clock == 1"]
  foreach pin $macro_pins {
    dict set sinks [get_full_name $pin] $pin
  }
  set arrivals {}
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6} {
      fail "no sample_clk arrival at $name"
    }
    lappend arrivals [list $arrival $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]

  # the port budgets count from the mean arrival, which here covers the whole
  # hierarchy, while the top's own sign-off counts only the top's registers
  set hierarchy_sum 0.0
  set own_sum 0.0
  set own_count 0
  foreach item $arrivals {
    lassign $item arrival name
    set hierarchy_sum [expr {$hierarchy_sum + $arrival}]
    if {![string match u_slice_* $name]} {
      set own_sum [expr {$own_sum + $arrival}]
      incr own_count
    }
  }
  puts [format "skew %s: mean sample_clk arrival %.1f ps over the hierarchy, %.1f ps over the top's %d own clock pins" \
    $corner [expr {$hierarchy_sum / [llength $arrivals]}] [expr {$own_count ? $own_sum / $own_count : 0}] $own_count]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set spread [expr {$latest - $earliest}]

  # this OpenSTA's report_clock_skew fails with -clocks, so the sample_clk
  # section is cut from the report of all clocks
  set log $logs/clock_skew_$corner.txt
  checked report_clock_skew -setup -digits 1 > $log
  set text [join [read_lines $log] "\n"]
  if {![regexp {Clock sample_clk\n(?:(?!Clock )[^\n]*\n)*?\s*(-?[0-9.]+) setup skew} $text -> reported]} {
    fail "setup skew of sample_clk not found in $log"
  }

  set passed [expr {$spread <= $skew_limit}]
  puts [format "skew %s: %s sample_clk spread %.1f ps over %d clock pins (%d of macros), %.1f ps at %s to %.1f ps at %s; report_clock_skew %.1f ps; limit %.0f ps" \
    $corner [expr {$passed ? "PASS" : "FAIL"}] $spread [llength $arrivals] [llength $macro_pins] $earliest $first $latest $last $reported $skew_limit]
  if {!$passed} {
    set status 1
  }
}
exit $status
