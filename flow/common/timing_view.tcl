source flow/common/setup.tcl

# the flow's own level by default; the hand-off and the ECO name another
# revision's database, its slice views and its added constraints
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : $build}]
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

# one corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top
set corner $::env(CORNER)
read_db $database
read_timing $corner
set ::clock_tree_built 1
set_parasitics_model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# the session's own extraction timed the clock nets short (the slice's
# registers at 124 to 205 ps at SS, against 202 to 318 ps from the written
# file, which sign-off reads), so the view is timed from the file
write_spef $out/${top}_$corner.spef

# write_timing_model counts the clock port's driving cell into every arc, and
# set_drive 0 leaves the cell in place, so the view is timed from a copy of
# the constraints without set_driving_cell
set file [open constraints/$level.sdc]
set text [read $file]
close $file
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text] == 0 || [string match *set_driving_cell* $text]} {
  error "timing_view: set_driving_cell could not be taken out of constraints/$level.sdc"
}
set views_sdc $out/${top}_views_$corner.sdc
set file [open $views_sdc w]
puts -nonewline $file $text
close $file
read_sdc constraints/${level}_func.sdc
read_sdc $views_sdc
if {[info exists ::env(REVISION_SDC)]} {
  read_sdc $::env(REVISION_SDC)
}
# the file is read after the constraints: this OpenSTA drops the parasitics
# of a port net whose load is set after the SPEF, and the slice's FF view
# read so timed its clock pin to res_data[0] 6.8 ps longer at every load
# (206.7 against 199.9 ps at 1.44 fF), which hid hold misses at the top
read_spef $out/${top}_$corner.spef

set lib $out/${top}_$corner.lib
set model $out/${top}_$corner.model.lib
write_timing_model -library_name ${top}_$corner $model

# write_timing_model times every arc nominally, without the constraints'
# derates, and a clocked output's arc from its latest path alone, which the
# top then takes for hold as well. On the slice at FF the model's check at
# sti_data[0] read 10 to 16 ps short of the slice's own derated timing, and
# res_valid's early arrival 224.4 ps against 296.7 ps in the model. A level
# with one clock therefore measures each port's worst setup and hold slack
# with its constraints' derates, with zero port delays and no uncertainty,
# and its view gets those figures: the checks moved, the outputs' arcs
# scaled, and a second view for min delays (flow/common/view_corrections.py).
# The top's own global derates, the same as the level's, then apply to them.
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  puts "timing_view: [llength $clocks] clocks; the view keeps the model's nominal arcs, with no view for min delays"
  file rename -force $model $lib
} else {
  set clock [lindex $clocks 0]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set derates {}
  foreach kind {early late} {
    if {![regexp -line "^\\s*set_timing_derate -$kind (\\S+)\\s*$" $text -> value]} {
      error "timing_view: no global -$kind derate in constraints/$level.sdc"
    }
    lappend derates $value
  }
  if {![regexp -line {^\s*set_load (\S+) \[all_outputs\]\s*$} $text -> load]} {
    error "timing_view: no set_load on all outputs in constraints/$level.sdc"
  }
  # ports that the constraints time by exceptions of their own, such as the
  # asynchronous reset, keep the model's figures
  set excepted {}
  foreach {match name} [regexp -all -inline {set_(?:max_delay|min_delay|false_path|multicycle_path)[^\n]*-from \[get_ports ([^\]\s]+)\]} $text] {
    lappend excepted $name
  }
  set sources [lmap port [get_property $clock sources] {get_full_name $port}]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in [concat $sources $excepted] ? [continue] : $port}}]
  set outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $excepted ? [continue] : $port}}]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  set ports $out/${top}_$corner.ports
  set file [open $ports w]
  foreach direction {input output} list [list $inputs $outputs] {
    foreach port $list {
      puts $file "$direction [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  close $file
  puts [exec python3 flow/common/view_corrections.py $model $ports [get_property $clock period] $load {*}$derates \
    $lib $out/${top}_$corner.min.lib]
}
