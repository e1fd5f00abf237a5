set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# technology and cells, every threshold voltage
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}

# slow corner libraries
set corner_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend corner_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  lappend corner_libs $lib_dir/$macro.lib
}
foreach lib $corner_libs {
  read_liberty $lib
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}
