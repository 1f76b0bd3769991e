set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc instances_of {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $plain]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# macro groups
set window_a [instances_of fakeram_256x64 $window_a_pattern]
set window_b [instances_of fakeram_256x64 $window_b_pattern]
set state_a [instances_of fakeregfile_128x64 $state_a_pattern]
set state_b [instances_of fakeregfile_128x64 $state_b_pattern]
foreach {group count} {window_a 3 window_b 3 state_a 2 state_b 2} {
  if {[llength [set $group]] != $count} {
    error "floorplan: $group has [llength [set $group]] macros, not $count"
  }
}
lassign [master_size fakeram_256x64] window_width window_height
lassign [master_size fakeregfile_128x64] state_width state_height

# square core at the utilisation, at least three window macros high
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {max(3 * $window_height, sqrt(($macro_area + $cell_growth * $cell_area) / $target_utilisation))}]
set core_height [snap $core_side $row_height]
set core_width [snap $core_side $site_width]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]

# the macros' M4 pins sit 0.06 um above a multiple of the M4 track pitch in
# their own frame, so a macro's y must be a multiple of that pitch for its
# pins to lie on tracks; off by half a pitch, the router finds no access
set m4_pitch 0.048
set macro_bottom [snap $core_bottom $m4_pitch]

# window halves stand on the west and east edges, pins facing the middle
set y $macro_bottom
# stacked macros keep a small gap, since a wire to the lowest pin of the
# upper one otherwise breaks M4 spacing to the lower one's edge
foreach name $window_a {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y + $window_height + $window_gap}]
}
set y $macro_bottom
foreach name $window_b {
  place_macro -macro_name $name -location [list [expr {$core_right - $window_width}] $y] -orientation R0 -exact
  set y [expr {$y + $window_height + $window_gap}]
}

# state macros in two facing columns, the working set between them; the
# lower macro of each column stands near the south edge and the upper one at
# the north edge, so that the window A half's buses to the quantile
# estimator cross the columns in one wide gap at mid height
set state_a_x [snap [expr {$core_left + $window_width + $state_west_channel}] $site_width]
set state_b_x [snap [expr {$state_a_x + $state_width + $state_middle_channel}] $site_width]
set state_south_y [snap [expr {$core_bottom + $state_bottom}] $m4_pitch]
set state_north_y [expr {floor(($core_top - $state_top - $state_height) / $m4_pitch) * $m4_pitch}]
foreach name_a $state_a name_b $state_b y [list $state_south_y $state_north_y] {
  place_macro -macro_name $name_a -location [list $state_a_x $y] -orientation MY -exact
  place_macro -macro_name $name_b -location [list $state_b_x $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows stop short of every macro, and every row segment ends in a tap
tapcell -distance 25 \
  -tapcell_master [cell_name TAPCELL] \
  -endcap_master [cell_name TAPCELL] \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# room for hold and transition buffers at the macro pins and the port registers
set window_a_edge [expr {$core_left + $window_width + $macro_halo}]
set window_b_edge [expr {$core_right - $window_width - $macro_halo}]
create_blockage -region [list $window_a_edge $core_bottom [expr {$window_a_edge + $buffer_room}] $core_top] -max_density $buffer_room_density
create_blockage -region [list [expr {$window_b_edge - $buffer_room}] $core_bottom $window_b_edge $core_top] -max_density $buffer_room_density
foreach x [list [expr {$state_a_x + $state_width + $macro_halo}] [expr {$state_b_x - $macro_halo - $buffer_room}]] {
  foreach y [list $state_south_y $state_north_y] {
    create_blockage -region [list $x $y [expr {$x + $buffer_room}] [expr {$y + $state_height}]] -max_density $buffer_room_density
  }
}
create_blockage -region [list $window_a_edge $core_bottom $window_b_edge [expr {$core_bottom + $buffer_room}]] -max_density $buffer_room_density

# pins: buses on the south edge between the window columns, the rest on the north
proc place_edge_pins {names edge from to} {
  global die_height
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set south_pins [concat \
  smp_valid smp_ready smp_first [bus_bits smp_data 24] \
  res_valid res_ready [bus_bits res_data 32] \
  sti_valid sti_ready sti_last [bus_bits sti_data 128] \
  sto_valid sto_ready sto_last [bus_bits sto_data 128]]
place_edge_pins $south_pins south [expr {$core_left + $window_width + 1.0}] [expr {$core_right - $window_width - 1.0}]

set north_pins [concat \
  cfg_valid [bus_bits cfg_rank 5] [bus_bits cfg_shift 3] [bus_bits cfg_k 8] [bus_bits cfg_vmin 16] cfg_flush \
  sample_rst_n sample_clk scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] \
  sts_tile_out sts_flush_done sts_frame_err sts_image_err]
set north_middle [expr {($core_left + $core_right) / 2}]
place_edge_pins $north_pins north [expr {$north_middle - 20.0}] [expr {$north_middle + 20.0}]

source flow/blt_slice/power.tcl
