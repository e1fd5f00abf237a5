# the routed block timed at one corner: expects database, corner, sdc and spef to be set
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {[file extension $database] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}

# one corner a session; the macros have a typical view only
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt C $corner] $group]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# The parasitics are read before the constraints, because the SDC helper picks its reference
# register from the arrivals it sees when they are read, and sign-off reads them on an extracted block.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
