set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_db $::env(VIEWS_DB)

# timing views, one corner a session, or the fast view takes the slow clock-to-output
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt C $corner] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # The constraints have no driving cell, which the timing model would count into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEWS_DIR)/tdc_$corner.spef
  write_timing_model -library_name tdc_$corner -cell_name tdc $::env(VIEWS_DIR)/tdc_$corner.lib
}

if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef $::env(VIEWS_LEF)
}
