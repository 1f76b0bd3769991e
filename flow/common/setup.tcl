set level $::env(LEVEL)
set build build/$level
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# the kit's Liberty has timing groups on outputs; pins snap to tracks
suppress_message STA 1212
suppress_message PPL 70

source flow/common/libs.tcl
source flow/$level/setup.tcl

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs extra_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
}

# hardened blocks' timing views, one a corner
proc block_libs {corner} {
  global block_views
  return [lmap name $block_views {string cat $name _$corner.lib}]
}

# and each block's view for min delays (flow/common/timing_view.tcl)
proc block_min_libs {corner} {
  global block_views
  return [lmap name $block_views {string cat $name _$corner.min.lib}]
}

# slow corner for setup; the fast one joins once hold is repaired
proc read_timing {corners} {
  global macro_libs extra_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [corner_libs $corner] $macro_libs $extra_libs] {
      read_liberty {*}$args $lib
    }
    foreach lib [block_libs $corner] min_lib [block_min_libs $corner] {
      read_liberty {*}$args -max $lib
      read_liberty {*}$args -min $min_lib
    }
  }
}

proc read_mode {mode} {
  global level
  read_sdc constraints/${level}_$mode.sdc
  read_sdc constraints/$level.sdc
}

# the flow times func with scan_en free, so that the shift paths get their
# hold repair too; scan_en itself is static in each mode, so only its slew and
# load are repaired, never its timing at the func period
proc read_flow_constraints {} {
  read_mode func
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc set_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc set_cell_limits {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc load_stage {stage {corners SS}} {
  global build
  read_db $build/$stage.odb
  read_timing $corners
  # once the tree is built, clocks are propagated and port budgets follow it
  if {$stage ni {floorplan global resize detail}} {
    set ::clock_tree_built 1
  }
  read_flow_constraints
  set_parasitics_model
  set_cell_limits
}

proc timing_summary {stage} {
  global reports
  set file $reports/$stage.timing.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  path_summary $reports/$stage.paths.txt max
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  path_summary $reports/$stage.hold_paths.txt min
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# worst paths, setup (max) or hold (min), one line each, by start and end
proc path_summary {file path_delay} {
  set out [open $file w]
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $out [format "%8.1f  %s  ->  %s" [sta::time_sta_ui [$path slack]] $from $to]
  }
  close $out
}
