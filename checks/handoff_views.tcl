set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set out [open $::env(HANDOFF_REPORT) w]
read_lef $lef_dir/asap7_tech_1x_201209.lef

if {$::env(HANDOFF_MODE) eq "netlist"} {
  # the routed netlist on the cells' and the macros' views
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  dict for {master count} $masters {
    puts $out "MASTER $master $count"
  }
  foreach net [$block getNets] {
    puts $out "NET [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [$net getName]"
  }
} else {
  # a wrapper that places the block by its abstract and its timing views
  read_lef $::env(HANDOFF_LEF)
  foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      puts $out "TERM [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getSigType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  foreach cell [get_lib_cells -quiet */$::env(HANDOFF_CELL)] {
    puts $out "LIBERTY [get_full_name $cell] [llength [get_lib_pins -quiet [get_full_name $cell]/*]]"
  }
}
close $out
