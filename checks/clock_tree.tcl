set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CLOCK_TREE_CORNER)

if {[file extension $::env(CLOCK_TREE_DB)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $::env(CLOCK_TREE_DB)
} else {
  read_db $::env(CLOCK_TREE_DB)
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

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TREE_SPEF)

# Skew and insertion are read without the on-chip variation derates, which belong to the timing checks.
unset_timing_derate

# rising arrival at every flop and latch clock pin; clock gates and macros are not registers here
foreach clock $::env(CLOCK_TREE_CLOCKS) {
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "clock tree: no arrival at [get_full_name $pin]"
    }
    incr count
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    error "clock tree: no register clock pin on $clock"
  }
  puts [format "CLOCK %s %s sinks %d min %.1f max %.1f earliest %s latest %s" $clock $corner $count \
    [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
}
