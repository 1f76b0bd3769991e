# Port budgets as sign-off times them, in a session with several corners.
#
# The constraints reference each port budget to the register whose clock
# arrival is nearest the clock's mean (at_mean_arrival). Sign-off loads one
# corner a run, with its parasitics read first, and so takes the register
# nearest the mean at that corner alone; a repair session that loads SS and
# FF, and reads the constraints before its parasitics, takes the register
# nearest both means as they stand without parasitics. On the engineering
# top of e718998 the third closure round's session referenced the sample
# clock's budgets to g_port[5].u_sti.out_data[11] (635.0 ps at SS) where
# sign-off's SS run took g_port[4].u_sti.out_data[58] (622.8 ps), and the
# round read sto_last[0] at +8.5 ps of setup where sign-off read -3.6 ps
# on the same arrival.
#
# record_port_budgets goes before the constraints are read and keeps every
# port delay that names a reference pin; align_port_budgets goes after the
# parasitics, and moves each kept delay by the difference between its
# reference register and the register that sign-off would take: max delays
# at the setup corner, min delays at the hold corner. An input's budget
# follows the register (its arrival is the register's clock plus the
# delay), an output's the other way (its required time is the register's
# clock less the delay). The other two checks, setup at the hold corner and
# hold at the setup corner, keep that offset, which they do not decide.

namespace eval ::port_budgets {
  variable kept {}
  variable recording 0
}

proc record_port_budgets {} {
  foreach kind {input output} {
    set command ::sta::set_${kind}_delay_cmd
    if {[info commands ::port_budgets::${kind}_delay] eq ""} {
      rename $command ::port_budgets::${kind}_delay
      proc $command {pin edge clock clock_edge reference source network side add delay} [string map [list KIND $kind] {
        if {$::port_budgets::recording && $reference ne "NULL"} {
          lappend ::port_budgets::kept [list KIND $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
        }
        ::port_budgets::KIND_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
      }]
    }
  }
  set ::port_budgets::kept {}
  set ::port_budgets::recording 1
}

# the clock arrival of a register's clock pin at each corner, midway
# between early and late, as the sign-off command's at_mean_arrival measures it
proc ::port_budgets::arrival {pin clock} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} {
    error "port_budgets: [sta::get_full_name $pin] has no rising arrival of $clock"
  }
  return [dict get $rising $clock]
}

# the register that a session with only this corner loaded would take
proc ::port_budgets::pick {pins clock corner mean} {
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $clock $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_budgets: no register of $clock has a rising arrival at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc align_port_budgets {setup_corner hold_corner} {
  set ::port_budgets::recording 0
  set kept $::port_budgets::kept
  if {![llength $kept]} {
    error "port_budgets: the constraints set no port delay with a reference pin"
  }
  # each referenced clock's offsets, by reference pin and side
  set offsets {}
  set moved 0
  foreach entry $kept {
    lassign $entry kind pin edge clock clock_edge reference source network side add delay
    set clock_name [sta::get_name $clock]
    set reference_name [sta::get_full_name $reference]
    if {![dict exists $offsets $clock_name $reference_name]} {
      lassign [::clock_arrival::measure $clock_name] name pins means
      set own [::port_budgets::arrival $reference $clock_name]
      foreach {role corner} [list max $setup_corner min $hold_corner] {
        if {![dict exists $means $corner] || ![dict exists $own $corner]} {
          error "port_budgets: no arrival of $clock_name at $corner"
        }
        set chosen [::port_budgets::pick $pins $clock_name $corner [dict get $means $corner]]
        set offset [expr {[dict get [::port_budgets::arrival $chosen $clock_name] $corner] - [dict get $own $corner]}]
        dict set offsets $clock_name $reference_name $role $offset
        puts [format "port_budgets: %s budgets referenced to %s here; sign-off at %s takes %s, %+.1f ps (%s delays)" \
          $clock_name $reference_name $corner [sta::get_full_name $chosen] [expr {$offset * 1e12}] $role]
      }
    }
    set sides [expr {$side eq "min_max" ? {min max} : [list $side]}]
    foreach one $sides {
      set offset [dict get $offsets $clock_name $reference_name $one]
      set value [expr {$kind eq "input" ? $delay + $offset : $delay - $offset}]
      ::sta::set_${kind}_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $one $add $value
      incr moved
    }
  }
  puts "port_budgets: $moved port delays moved onto sign-off's references"
  return $moved
}
