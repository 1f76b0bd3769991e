yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/common/libs.tcl
source flow/$level/setup.tcl

# cells and macros as black boxes
set synth_libs [concat [corner_libs SS] $macro_libs $extra_libs]
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach name [concat $macro_names $blackbox_modules] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse, keeping the units named in the level's setup
foreach name $keep_modules {
  setattr -mod -set keep_hierarchy 1 $name*
}
synth -top $top -flatten -run :fine
share -aggressive
opt -full -purge

# fine, with no adder cells and no generic abc pass
synth -top $top -run fine:check -noabc
opt -purge

# flops keep the names of the registers they hold
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}
dfflibmap -liberty [primary_seq_lib SS] {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt

# a synchroniser's second stage drives its output port and so took the port's
# name; give it back its register name
foreach module [tee -q -s result.string select -list-mod blt_sync*] {
  foreach cell [tee -q -s result.string select -list $module/t:*DFF*] {
    set name [lindex [split $cell /] end]
    if {[string match {q[$\[]*} $name]} {
      yosys cd $module
      yosys rename $name stage2_$name
      yosys cd
    }
  }
}

# logic for delay at the sample clock
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell [cell_name BUFx2]"
puts $constr "set_load 3.898"
close $constr
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out_dir/abc.constr -D $abc_period]
foreach lib [corner_libs SS] {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
setundef -zero
splitnets
opt_clean -purge

# the kept synchronisers join the flat netlist under their stage names
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# hardened blocks are placed with no override, so their elaborated
# parameters leave the netlist
foreach name $blackbox_modules {
  set cells [tee -q -s result.string dump t:$name]
  foreach param [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
    if {![string match {parameter*} $param]} {
      setparam -unset $param t:$name
    }
  }
}

# ties and pass-through buffers
hilomap -singleton -hicell [cell_name TIEHIx1] H -locell [cell_name TIELOx1] L
insbuf -buf [cell_name BUFx2] A Y
opt_clean -purge

tee -o $out_dir/synth_check.txt check -mapped
tee -o $out_dir/synth_stat.txt stat {*}[concat {*}[lmap lib $synth_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
