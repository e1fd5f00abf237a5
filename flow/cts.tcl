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
set block [ord::get_db_block]
set loads [dict create]
set moved 0
foreach inst [$block getInsts] {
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
  dict set loads $inst [list $x $y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  incr moved
}

# A group of gates whose registers all spread over one unit has its middles on one spot, and
# the router then takes their trunks below M6 to leave it. Each group named in SPREAD_GATES is
# laid out on a grid over the median box of its registers, in the order of the gates' middles,
# and held there while the tree is built, since the tree builder moves gates to their branches.
set spread {}
foreach pattern $::env(SPREAD_GATES) {
  set group [lmap inst [dict keys $loads] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $group] < 2} {
    error "cts: SPREAD_GATES pattern $pattern matches [llength $group] clock gates"
  }
  set box {}
  foreach index {2 3 4 5} {
    set values [lsort -integer [lmap inst $group {lindex [dict get $loads $inst] $index}]]
    lappend box [lindex $values [expr {[llength $values] / 2}]]
  }
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(sqrt([llength $group] * double($x1 - $x0) / ($y1 - $y0))))}]
  set rows [expr {int(ceil([llength $group] / double($columns)))}]
  set by_y [lsort -integer -index 2 [lmap inst $group {list $inst {*}[lrange [dict get $loads $inst] 0 1]}]]
  for {set row 0} {$row < $rows} {incr row} {
    set members [lsort -integer -index 1 [lrange $by_y [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
    set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]
    set column 0
    foreach member $members {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double([llength $members]))}]
      [lindex $member 0] setLocation $x $y
      lappend spread [lindex $member 0]
      incr column
    }
  }
  puts [format "cts: %d gates of %s spread on %d rows over (%.1f, %.1f) to (%.1f, %.1f) um" [llength $group] $pattern \
    $rows {*}[lmap value $box {expr {$value / double([$block getDbUnitsPerMicron])}}]]
}
detailed_placement
check_placement
puts "cts: $moved clock gates moved to their loads"
foreach inst $spread {
  $inst setPlacementStatus LOCKED
}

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
foreach inst $spread {
  $inst setPlacementStatus PLACED
}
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
