source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/3_place.odb
read_modes
source $platform/setRC.tcl
source $::env(FLOW_DIR)/rules.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* DHL* DLL* *ASRHQN*}

# clock gates move to SLVT, since the RVT tree misses the insertion budget from mid-north
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICGx\w+)_ASAP7_75t_[RL]$} $name {\1_ASAP7_75t_SL} slvt]} {
    $inst swapMaster [[ord::get_db] findMaster $slvt]
    incr gates
  }
}
puts "cts: $gates clock gates on SLVT"

# Each clock gate moves to the middle of the pins that it clocks. Gates that share an enable
# source were placed in a cluster far from their registers, and their long trunks crowded M6 and
# M7 there. The enables have slack to spare for the longer wire.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
check_placement
puts "cts: $moved clock gates moved to their loads"

# trunks are estimated on the layers they will take
set_wire_rc -clock -layers {M6 M7}

# the tree builder sizes the gates too, so it gets their SLVT cells alone
unset_dont_use {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use {ICG*_ASAP7_75t_SL}
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}
# No net of the tree gets the doubled spacing of a non-default rule. Between the reserved
# M7 tracks it left a trunk no room to change tracks on M7, and the router jogged on M4 and M5.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 60 -apply_ndr none
set_dont_use {*_ASAP7_75t_SL}
rules_confine_clock_nets

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# the tree's cells push the scan_en tree's loads apart, and its branches to the clock gates' SE pins grew past the slew limit
set_mode shift
repair_design
set_mode func
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement
rules_confine_clock_nets
global_connect

set report_dir $layout_dir/reports
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_wns > $report_dir/cts_wns.txt
report_tns > $report_dir/cts_tns.txt
report_worst_slack -min >> $report_dir/cts_wns.txt
report_tns -min >> $report_dir/cts_tns.txt
report_checks -path_delay max -group_path_count 10 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/cts_hold.txt
report_design_area > $report_dir/cts_area.txt

save_stage 4_cts
