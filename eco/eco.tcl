source flow/common/setup.tcl
set start $::env(ECO_START)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

# the engineering layout under the production constraints, on its own
# extraction
read_db $start
read_timing {SS FF}
set ::clock_tree_built 1
# the port budgets are moved onto sign-off's reference registers once the
# parasitics are read (eco/port_budgets.tcl)
source eco/port_budgets.tcl
record_port_budgets
read_flow_constraints
# the production stepping's constraints, or none: the engineering top's
# closure repairs under the base constraints (ECO_MODE=closure)
set eco_closure [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "closure"}]
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
# the closure repairs data nets to the production stepping's 90 ps (the
# flow's own repair aims 25% under the base limit of 120 ps for the same
# reason), so that the production ECO finds little left
if {$eco_closure} {
  set_max_transition [expr {120 * (100 - $route_slew_margin) / 100.0}] [current_design]
}
set_parasitics_model
set_cell_limits
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
proc read_extracted {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(ECO_SPEF)
align_port_budgets SS FF
timing_summary eco_start
report_check_types -max_slew -max_capacitance -violators > $reports/eco_start.electrical.rpt

# each net's pins with their cells and places, to find the nets that the
# repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[[$term getInst] getMaster] getName] [[$term getMTerm] getName] [[$term getInst] getLocation]}]]
  }
  return $pins
}
proc cell_places {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_nets [net_pins]
set start_cells [cell_places]
set channel [open $out/start_cells.txt w]
dict for {name place} $start_cells {
  puts $channel [list $name {*}$place]
}
close $channel

# a later round reads the cells' places before the first round: a cell that
# an earlier round moved is not resized again, so that no cell moves twice
set origin_cells {}
if {[info exists ::env(ECO_ORIGIN_CELLS)] && $::env(ECO_ORIGIN_CELLS) ne ""} {
  set channel [open $::env(ECO_ORIGIN_CELLS)]
  foreach line [split [string trim [read $channel]] \n] {
    dict set origin_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  puts "eco: [dict size $origin_cells] cells' places before the first round"
}

# the cells that drive the clock tree stay as they are in the production
# stepping, whose clock tree is frozen; the repair leaves clock nets alone,
# so a change here is undone and reported. The engineering top's closure may
# size the tree's buffers up where their pins read slow
set tree_cells {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set tree_cells [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco: [dict size $tree_cells] cells drive the clock tree"
set frozen_tree_cells $tree_cells
if {$eco_closure} {
  set frozen_tree_cells {}
}

# the top's registers keep their sizes: a resized register's clock pin
# changes its leaf net, which is then routed again, and the production top
# of 20d75df, whose ECO had resized scan registers of the south strip, read
# 82.3 ps of clock slew at TT at sto_data[258] against 65.4 ps before it.
# The repair may use no register cell (dont_touch on the registers instead
# stopped it: no buffer may go in front of a dont_touch cell's pin)
set register_cells {}
if {$level eq "zouk_blt"} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} {
        lappend register_cells {*}[get_lib_cells -quiet */[$master getName]]
      }
    }
  }
  puts "eco: [llength $register_cells] register cells barred from the repair"
}

# margins of the repair: a slew margin of 20% took 2,902 cells of the slice,
# 7.3% of its instances and past the stepping's 6%, and 5% took 735; the
# production constraints already hold the raised hold uncertainty, so the
# hold margin is small
set eco_slew_margin 5
set eco_setup_margin 10
set eco_hold_margin 3
# the engineering top's closure keeps the flow's setup margin: flat timing
# read the top's input paths into the register slices 16 ps worse than the
# top's own run with the slices' timing views (sti_data[799] to
# g_port[6].u_sti.out_data[31], -17.7 against -1.9 ps at SS on the release
# candidate of 20d75df), and it leaves hold margin for the production
# stepping's 5 ps of added hold uncertainty
if {$eco_closure} {
  set eco_setup_margin $setup_margin
  set eco_hold_margin 5
}
# the closure's third round repairs setup with the delay cells free to take
# smaller sizes (hold repair then adds HB1xp67 cells where hold needs them),
# and resized cells may move 2 um on each axis: after two rounds the top's
# worst paths ran from sti_data inputs through two HB4xp67 cells of the
# flow's hold repair (120 ps each at SS), and the setup repair could not
# size up their BUFx2 input buffer within 1 um (sti_data[697] to
# g_port[5].u_sti.out_data[57] at -19.9 ps)
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# a round of the production stepping that takes the hold mend alone
# (ECO_MEND_ONLY, set by eco/eco.mk where the last round met setup and the
# electrical limits on its own extraction but read hold under 2 ps): no
# repair_design and no setup or hold repair, whose changes its route would
# time only after it, so that only the endpoints' own nets are routed again
set eco_mend_only [expr {!$eco_closure && [info exists ::env(ECO_MEND_ONLY)] && $::env(ECO_MEND_ONLY) ne ""}]
if {$eco_mend_only} {
  puts "eco: round $eco_round takes the hold mend alone"
}
set free_delay_cells [expr {$eco_closure && $eco_round >= 3}]
# the top's long wires: sized on global-route estimates, BUFx2 and BUFx3
# wire buffers of the production top of 20d75df read up to 118.7 ps at
# their outputs once routed (sto_last[0] at -86.1 ps of setup through two of
# them), so the top's repair buffers its wires with stronger cells
set wire_buffer_barred {}
if {$level eq "zouk_blt"} {
  set wire_buffer_barred [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_*}]
}
# the top's hold repair: the production top of 20d75df took HB4xp67 cells
# (127 ps at SS each) for hold misses of a few picoseconds, two of them in
# front of g_port[6].u_sti.skid_data[105], whose setup then read -41.8 ps;
# the smallest delay cell and a setup margin keep the repair's steps small
set hold_cells $delay_cells
set hold_setup_margin 0
if {$level eq "zouk_blt"} {
  set hold_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
  set hold_setup_margin $eco_setup_margin
}
# the legaliser takes whole microns on each axis; 2 um on both would allow
# a diagonal move of 2.7 um, so 1 um on each keeps every move under 2 um
set eco_max_move {1 1}
if {$free_delay_cells} {
  set eco_max_move {2 2}
}

# slew and capacitance first, then setup, then hold at both corners; no
# buffer is removed, since the stepping only adds, resizes and moves
remove_fillers
# logic cells of failing paths far from all that they connect move to the
# middle of it, without the buffers of their chains (eco/detour_cells.tcl);
# before the incremental global route, whose estimate of a merged net then
# stops (GRT-0703). Legalised as new cells are
set detour_cells {}
if {$eco_closure} {
  source eco/detour_cells.tcl
  set detour_cells [untangle_detours 40 $eco_setup_margin]
  puts "eco: [dict size $detour_cells] cells far from their ends moved"
}
# the clock tree balanced again on this extraction (eco/clock_balance.tcl):
# pads come out of the latest slices' branches here, ahead of the
# incremental global route, and the top's early registers get theirs below
if {$eco_closure && $level eq "zouk_blt"} {
  source eco/clock_balance.tcl
  puts "eco: [llength [remove_slice_pads 5]] clock pads out of the slices' branches"
}
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental
source flow/common/detour.tcl
puts "eco: [buffer_detours 60 [cell_name BUFx12f]] buffers on detoured nets"

# an output port whose only driver is a buffer far from the port's pin: the
# wire between them is the port's slew, which no size of the buffer mends
# (scan_out[31] read 184 ps behind a BUFx24 on the closure's trial). In the
# engineering top's closure the buffer moves beside the pin, is legalised as
# a new cell is, and the repair then buffers the wire in front of it
set moved_port_buffers {}
proc move_port_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set terms [[$bterm getNet] getITerms]
    if {[llength $terms] != 1 || [llength [[$bterm getNet] getBTerms]] != 1} continue
    set driver [[lindex $terms 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver getPlacementStatus] ne "PLACED"} continue
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$driver getLocation] x y
    if {hypot($px - $x, $py - $y) < $reach * $dbu} continue
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set nx [expr {min(max($px, [$core xMin]), [$core xMax] - $width)}]
    set ny [expr {min(max($py, [$core yMin]), [$core yMax] - $height)}]
    $driver setLocation $nx $ny
    dict set moved [$driver getName] 1
  }
  return $moved
}
if {$eco_closure} {
  set moved_port_buffers [move_port_buffers 40]
  puts "eco: [dict size $moved_port_buffers] buffers of output ports move beside their pins"
}

if {$eco_closure && $level eq "zouk_blt"} {
  puts "eco: [pad_early_slices 25 [cell_name BUFx4]] clock pads in front of early slices' clock pins"
  puts "eco: [pad_early_registers 92 25 [cell_name BUFx4]] clock pads in front of early registers"
}

# the engineering top's tree nets whose far loads read over the production
# stepping's 90 ps, and leaf nets whose few far registers or clock gates
# read over 62 ps at SS (the command's 60 ps at TT, with margin), get a
# buffer in front of those loads (eco/clock_split.tcl)
if {$eco_closure} {
  source eco/clock_split.tcl
  puts "eco: [split_slow_clock_nets 90 62 [cell_name BUFx12f] 0 8] clock nets split"
}

# the port or cell pin that a timing report names, or ""
proc report_pin {block pin} {
  set split [string last / $pin]
  if {$split < 0} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      puts "eco: no port for $pin"
      return ""
    }
    return $bterm
  }
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set term_name [string range $pin [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    puts "eco: no instance for $pin"
    return ""
  }
  set term [$inst findITerm $term_name]
  return [expr {$term eq "NULL" ? "" : $term}]
}
# the signal nets of this level with a pin over the slew or capacitance
# limit on the extraction, by the timer's report; every other signal net is
# set dont_touch, and the list of those is returned
proc keep_clean_nets {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set violating {}
  set parsed 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin]} continue
    incr parsed
    set term [report_pin $block $pin]
    set net [expr {$term eq "" ? "NULL" : [$term getNet]}]
    if {$net eq "NULL"} {
      error "eco: no net for the violating pin $pin"
    }
    dict set violating [$net getName] 1
  }
  if {$parsed != [regexp -all {\(VIOLATED\)} $text]} {
    error "eco: [regexp -all {\(VIOLATED\)} $text] violations reported, $parsed parsed"
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[dict exists $violating [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept $net
  }
  puts "eco: [dict size $violating] nets with pins over the electrical limits on the extraction"
  return $kept
}

set_dont_use $delay_cells
if {$wire_buffer_barred ne {}} {
  set_dont_use $wire_buffer_barred
}
if {$register_cells ne {}} {
  set_dont_use $register_cells
}
# the engineering top's closure: repair_design judges nets by its own
# estimate, and on the top of af2c58c it buffered 1,443 nets in the first
# round, among them the last wire of scan_in[4] to u_slice_1/scan_in[0],
# which read 83.9 ps at SS on extraction against the closure's 90 ps (setup
# +35.0 ps before the round, -25.6 ps after its two new BUFx4f cells). Nets
# whose pins all meet the limits on the extraction are kept from it
# (dont_touch) while it runs: tried on that top (with the leaf split taking
# up to eight far registers), the first round then
# buffered 1,044 nets and ended at -16.6 ps of setup (-25.6 ps before), with
# the scan port's path at +37.2 ps
set kept_nets {}
if {$eco_closure} {
  set kept_nets [keep_clean_nets]
  puts "eco: [llength $kept_nets] nets that meet the electrical limits on the extraction kept from repair_design"
}
if {!$eco_mend_only} {
  repair_design -slew_margin $eco_slew_margin -cap_margin 10
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
if {$free_delay_cells} {
  unset_dont_use $delay_cells
}
if {!$eco_mend_only} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
}
# with the delay cells free, the repair's threshold-voltage swaps took them
# for buffers: in the third closure round of 6cb3fb6 six BUFx3 wire buffers
# on u_slice_1/scan_out[1] to scan_out[5] became HB3xp67 (setup -10.8 to
# -310.9 ps). Such a cell takes its own buffer at the new threshold voltage
if {$free_delay_cells} {
  set_dont_use $delay_cells
  set swapped_back 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set start_master [lindex [dict get $start_cells $name] 0]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] || [string match HB* $start_master]} continue
    regexp {_(ASAP7_75t_[A-Z]+)$} $master -> flavor
    set buffer [[ord::get_db] findMaster [regsub {ASAP7_75t_[A-Z]+$} $start_master $flavor]]
    if {$buffer eq "NULL"} {
      set buffer [[ord::get_db] findMaster $start_master]
    }
    $inst swapMaster $buffer
    incr swapped_back
  }
  puts "eco: $swapped_back cells that the setup repair swapped to delay cells are buffers again"
}
if {$wire_buffer_barred ne {}} {
  unset_dont_use $wire_buffer_barred
}
unset_dont_use $hold_cells
if {$eco_mend_only} {
  puts "eco: no hold repair in a round of the hold mend alone"
} elseif {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin -skip_buffer_removal} message]} {
  puts "eco: hold repair stopped: $message"
}
# the production stepping: endpoints that the hold repair leaves under its
# margin take delay cells in front of their own pins (eco/hold_mend.tcl)
if {!$eco_closure} {
  source eco/hold_mend.tcl
}
set_dont_use $delay_cells

# repair_design judges a net by its own estimate of the route, and leaves
# alone a net whose extracted route reads slower: on the slice of ceef46b a
# second round found 20 pins over the limit and left 14 of them as they
# were (place9404/A at 104.4 ps). Such a net's driver takes the next
# stronger size of its cell, timed on the extracted wire that it keeps,
# until its pins meet the limit. Sequential cells and the clock tree's
# cells keep their sizes
proc drive_strength {master} {
  if {![regexp {^(.+)x(\d+|p\d+|\d+p\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master match base drive fast suffix]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [list $base $suffix $value]
}
proc stronger_master {master} {
  global dont_use_cells
  set own [drive_strength $master]
  if {$own eq {}} {
    return {}
  }
  lassign $own base suffix value
  set pins [lsort [lmap term [[[ord::get_db] findMaster $master] getMTerms] {$term getName}]]
  set best {}
  set best_value {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_strength $name]
      if {$other eq {} || [lindex $other 0] ne $base || [lindex $other 1] ne $suffix} continue
      if {[lindex $other 2] <= $value} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] ne $pins} continue
      if {$best eq {} || [lindex $other 2] < $best_value} {
        set best $name
        set best_value [lindex $other 2]
      }
    }
  }
  # the largest size of its cell takes a faster threshold voltage instead
  if {$best eq {}} {
    set faster [dict get {ASAP7_75t_R ASAP7_75t_L ASAP7_75t_L ASAP7_75t_SL ASAP7_75t_SL {}} $suffix]
    set name [string map [list _$suffix _$faster] $master]
    if {$faster ne {} && [[ord::get_db] findMaster $name] ne "NULL"} {
      set best $name
    }
  }
  return $best
}
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
# the cell of this level that drives a net, or ""
proc net_driver {net} {
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  return $driver
}
# the cell that drives a pin named in a slew report: the pin's own cell for
# an output, the driver of its net for an input or a port
proc pin_driver {block pin} {
  set term [report_pin $block $pin]
  if {$term eq "" || [$term getNet] eq "NULL"} {
    return ""
  }
  if {[string match *BTerm* $term]} {
    return [net_driver [$term getNet]]
  }
  if {[$term isOutputSignal]} {
    return [$term getInst]
  }
  return [net_driver [$term getNet]]
}
proc upsize_slow_drivers {tree_cells} {
  global upsized_drivers register_drivers
  set block [ord::get_db_block]
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
      set driver [pin_driver $block $pin]
      if {$driver eq "" || [dict exists $tree_cells [$driver getName]]} continue
      if {[[$driver getMaster] isBlock]} continue
      if {[[$driver getMaster] isSequential]} {
        dict set register_drivers [$driver getName] 1
        continue
      }
      dict set drivers [$driver getName] $driver
    }
    set count 0
    dict for {name driver} $drivers {
      set stronger [stronger_master [[$driver getMaster] getName]]
      if {$stronger eq {}} continue
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      dict set upsized_drivers $name 1
      incr count
    }
    puts "eco: round $round of the drivers' sizes: $count drivers stronger"
    incr resized $count
    if {$count == 0} break
  }
  return $resized
}
set upsized_drivers {}
set register_drivers {}
upsize_slow_drivers $frozen_tree_cells

set block [ord::get_db_block]
dict for {name master} $frozen_tree_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco: $name of the clock tree was resized to [[$inst getMaster] getName], and is $master again"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# new cells are legalised first, around every cell that was there; then
# each resized cell within the move limit, around all the others. A resized
# cell that finds no room within the limit gets its old size back, which
# fits where it stood
proc legalise {movable args} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::teeStringBegin
  set failed [catch {detailed_placement {*}$args}]
  set log [utl::teeStringEnd]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set unplaced {}
  if {$failed} {
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
      lappend unplaced $name
    }
    if {$unplaced eq {}} {
      error "eco: detailed placement failed without naming a cell"
    }
  }
  return $unplaced
}
set block [ord::get_db_block]
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict exists $moved_port_buffers $name] || [dict exists $detour_cells $name]} {
    dict set new_cells $name 1
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set resized_cells $name 1
  }
}
dict for {name _} $resized_cells {
  if {$eco_closure || ![dict exists $origin_cells $name]} continue
  lassign [dict get $origin_cells $name] master x y
  lassign [dict get $start_cells $name] start_master start_x start_y
  if {$x != $start_x || $y != $start_y} {
    puts "eco: $name moved in an earlier round and is $start_master again"
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $start_master]
    dict unset resized_cells $name
  }
}
# the kit macros' pin edges: new cells stay out of a band in front of them
# while they are legalised. Twenty changed cells within 3.5 um of a state
# macro's pin edge left the detailed router with spacing markers there that
# it did not clear. The cells already there stay where they are
set eco_pin_band 3.5
proc pin_edge_bands {depth} {
  global macro_names
  set block [ord::get_db_block]
  set reach [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set counts {west 0 east 0 south 0 north 0}
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
      set pin [$term getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set distances [list west [expr {$x - $x1}] east [expr {$x2 - $x}] south [expr {$y - $y1}] north [expr {$y2 - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr counts $edge
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    switch $edge {
      west {set band [list [expr {$x1 - $reach}] $y1 $x1 $y2]}
      east {set band [list $x2 $y1 [expr {$x2 + $reach}] $y2]}
      south {set band [list $x1 [expr {$y1 - $reach}] $x2 $y1]}
      north {set band [list $x1 $y2 $x2 [expr {$y2 + $reach}]]}
    }
    lassign $band bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, [$core xMin])}]
    set by1 [expr {max($by1, [$core yMin])}]
    set bx2 [expr {min($bx2, [$core xMax])}]
    set by2 [expr {min($by2, [$core yMax])}]
    if {$bx2 > $bx1 && $by2 > $by1} {
      lappend bands [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
    }
  }
  return $bands
}
set bands [pin_edge_bands $eco_pin_band]
puts "eco: [llength $bands] bands in front of the kit macros' pin edges"
set unplaced [legalise $new_cells]
foreach band $bands {
  odb::dbBlockage_destroy $band
}
if {$unplaced ne {}} {
  error "eco: new cells found no room: $unplaced"
}
# each failed attempt names the cells that found no room, which take their
# old sizes back at the next faster threshold voltage where the kit has one
# of the same footprint, so that they keep their own place, else their old
# cells; the top's repair left a few at each of five attempts. The
# production top of 0db9ee5 kept sto_data[615] at 100.5 ps of slew at SS
# behind output2281, a BUFx2 that found no room as a BUFx3 within the
# production stepping's 1 um move limit
proc same_footprint_faster {master} {
  if {![regexp {_(ASAP7_75t_[A-Z]+)$} $master match suffix]} {
    return {}
  }
  set faster [dict get {ASAP7_75t_R ASAP7_75t_L ASAP7_75t_L ASAP7_75t_SL ASAP7_75t_SL {}} $suffix]
  if {$faster eq {}} {
    return {}
  }
  set name [string map [list _$suffix _$faster] $master]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return {}
  }
  return $name
}
# in the engineering top's closure, a driver sized up for its slow pins
# that finds no room takes its old size back and a buffer beside it, which
# drives its loads: on the top of af2c58c the NAND2x1 _16081_ drove 9.9 fF
# (one OA21x2 input 21 um away) at 122.7 ps at SS, and found no room as a
# NAND2x2 in three rounds, the last two already at SLVT. A register that
# drives a slow pin keeps its size (its clock pin is on the tree), and takes
# such a buffer at both levels and in both steppings: on the production
# slice of 07b0658 the scan flop u_swapper.in_beat[64] (SDFHx3) drove
# hold12888/A at 92.7 ps at SS after a third round
set isolated_drivers $register_drivers
for {set attempt 1} {$attempt <= 30} {incr attempt} {
  # a failed legalisation may leave cells moved or flipped. The orientation
  # goes first: set after the place, it moves a cell's origin, and a scan
  # flop of the top that went back from R0 to MX came down one row onto its
  # neighbour
  dict for {name _} $resized_cells {
    set inst [$block findInst $name]
    $inst setOrient [lindex [dict get $start_cells $name] 3]
    $inst setLocation {*}[lrange [dict get $start_cells $name] 1 2]
  }
  set unplaced [legalise $resized_cells -max_displacement $eco_max_move]
  if {$unplaced eq {}} break
  foreach name $unplaced {
    set inst [$block findInst $name]
    lassign [dict get $start_cells $name] master x y orient
    set faster [same_footprint_faster $master]
    if {$eco_closure && [dict exists $upsized_drivers $name]} {
      set faster {}
      dict set isolated_drivers $name 1
    }
    if {$faster ne {} && $faster ne [[$inst getMaster] getName]} {
      puts "eco: $name finds no room as [[$inst getMaster] getName] within the move limit, and takes $faster in its own place"
      $inst swapMaster [[ord::get_db] findMaster $faster]
      $inst setOrient $orient
      $inst setLocation $x $y
      continue
    }
    puts "eco: $name finds no room as [[$inst getMaster] getName] within the move limit, and is $master again"
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    dict unset resized_cells $name
  }
}
if {$unplaced ne {}} {
  error "eco: resized cells found no room: $unplaced"
}
set isolating_buffers {}
set dbu [$block getDbUnitsPerMicron]
dict for {name _} $isolated_drivers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    if {$loads eq {} || [llength [$net getBTerms]] > 0} {
      puts "eco: [$net getName] of $name drives no cell pin only, and takes no buffer"
      continue
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell [cell_name BUFx6f] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name slew_split -net_name slew_split_net]]
    if {$buffer eq "NULL"} {
      error "eco: no buffer was inserted behind $name"
    }
    dict set isolating_buffers [$buffer getName] 1
    puts "eco: $name drives [llength $loads] loads through [$buffer getName] ([[$buffer getMaster] getName]) beside it"
  }
}
if {[dict size $isolating_buffers] > 0} {
  set unplaced [legalise $isolating_buffers]
  if {$unplaced ne {}} {
    error "eco: buffers beside drivers found no room: $unplaced"
  }
}

# what the repair touched: counts for the log, and the cells and nets that
# the routing session takes up
set added 0
set resized 0
set moved 0
set largest_move 0.0
set changed_cells {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    lappend changed_cells $name
    continue
  }
  lassign [dict get $start_cells $name] master x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
  if {$master ne [[$inst getMaster] getName] || $move > 0} {
    lappend changed_cells $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$move > 0} {
    incr moved
    set largest_move [expr {max($largest_move, $move)}]
  }
}
puts [format "eco: %d cells added, %d resized, %d moved (largest move %.3f um)" $added $resized $moved $largest_move]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco.congestion.rpt

set changed_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend changed_nets $name
  }
}
puts "eco: [llength $changed_nets] nets changed"
foreach {file names} [list $out/eco_cells.txt $changed_cells $out/eco_nets.txt $changed_nets] {
  set channel [open $file w]
  puts $channel [join $names \n]
  close $channel
}
# every cell legal before the route; the route's own check comes after
# an hour of routing at the top
check_placement -verbose
write_db $out/eco_placed.odb
