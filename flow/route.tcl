source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
source $::env(FLOW_DIR)/rules.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* DHL* DLL* *ASRHQN* ICG*}
rules_confine_clock_nets

# global route, repair on its parasitics, route again where cells moved
set report_dir $layout_dir/reports
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement
set trunks [rules_confine_clock_nets]
global_route -end_incremental

# trunks are routed first and give way last, so that no other net pushes them off M6 and M7
detailed_route -output_drc $report_dir/route_drc.rpt -first_nets $trunks

# The router gives up the layer range of a few trunks, more so in a route that does not close
# in one call. Their wires are taken out, and further calls route them again and clear what
# is left.
for {set round 1} {$round <= 8} {incr round} {
  set strays [rules_stray_clock_nets $trunks]
  puts "route: [detailed_route_num_drvs] violations, [llength $strays] trunks off M6 and M7"
  if {[llength $strays] == 0 && [detailed_route_num_drvs] == 0} {
    break
  }
  foreach name $strays {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -first_nets $trunks
}
check_antennas -report_file $report_dir/route_antenna.txt

rules_fill
check_placement

report_wns > $report_dir/route_wns.txt
report_tns > $report_dir/route_tns.txt
report_worst_slack -min >> $report_dir/route_wns.txt
report_checks -path_delay max -group_path_count 10 > $report_dir/route_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/route_hold.txt
report_wire_length -summary

save_stage 5_route
