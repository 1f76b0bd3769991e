set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# threshold flavours: the first one gives the flops, ties and clock buffers
set vt_list {L R SL}
set primary_vt [lindex $vt_list 0]

# corners by the kit's file tag
proc corner_libs {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc primary_seq_lib {corner} {
  global lib_dir primary_vt
  return $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_${corner}_nldm_220123.lib
}

# kit macros, typical view only
set macro_names {fakeram_256x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $platform/lef/$name.lef
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# x1p and xp sizes are barred as in the kit's flow; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

proc cell_name {base} {
  global primary_vt
  return ${base}_ASAP7_75t_$primary_vt
}
