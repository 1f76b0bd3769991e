# Detailed routing after a repair on a routed database: only the nets whose
# pins changed lose their wires and are routed again along their global
# routes, which the incremental global route has already made. Shared by the
# closure round and the production ECO.
#
# The detailed router can stop before its first iteration when a pin on an
# untouched net has no access point left beside a moved or new cell
# (DRT-1231). That net's wires go too, and the router runs again. Nets at
# a few router markers after a run are routed again, up to three times
# unless the caller asks for fewer.

# the nets named at a detailed route report's markers
proc marked_nets {file} {
  set nets {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      dict set nets $name 1
    }
    close $channel
  }
  return [dict keys $nets]
}

# the number of markers in a detailed route report; a missing report is
# no count at all
proc marker_count {file} {
  if {![file exists $file]} {
    return unknown
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# a net whose pins changed has lost its detailed wires already; the wires of
# the others named go here
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "reroute: no net $name"
      continue
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# the nets on pins that the router found without an access point
proc inaccessible_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $message] {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} continue
    set term [$inst findITerm $pin_name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

# route the changed nets in detail; returns the markers that remain. With a
# retry database, a stop at a pin without access point ends the session:
# the stuck nets lose their wires, the database is written there, and the
# session exits with code 3 for the caller to run again in a new session
# (on the top, routes made after such a stop within one session stood at
# 28,239 markers after 64 iterations). Without one, the router runs again
# in this session
proc reroute_changed {names report iterations {label reroute} {retry_db ""} {passes 3}} {
  puts "$label: [llength $names] changed nets are routed again, [destroy_wires $names] of them still with detailed wires"
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set stuck [inaccessible_nets "$message\n$log"]
    if {$stuck eq {} || $attempt >= 5} {
      error "$label: detailed route stopped: $message"
    }
    puts "$label: [llength $stuck] nets with pins that lost their access points lose their wires too: [join [lrange $stuck 0 9] { }]"
    destroy_wires $stuck
    if {$retry_db ne ""} {
      write_db $retry_db
      puts "$label: written to $retry_db for a new session"
      exit 3
    }
  }
  # the nets at a few markers are routed again; thousands of markers mean
  # a route that did not converge, and another pass would not mend it
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set marked [marked_nets $report]
    if {$marked eq {} || [marker_count $report] > 200} break
    puts "$label: pass $pass routes the [llength $marked] nets at the router's markers again"
    destroy_wires $marked
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
  set markers [marker_count $report]
  puts "$label: $markers router violations"
  return $markers
}
