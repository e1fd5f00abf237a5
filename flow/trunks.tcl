source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
source $::env(FLOW_DIR)/rules.tcl
set trunks [rules_confine_clock_nets]
set report_dir $layout_dir/reports

# A route that needs many rounds can end its loop with trunks still off M6 and M7. Their wires
# are taken out and routed again, trunks first, until none is left or the rounds run out.
set strays [rules_stray_clock_nets $trunks]
for {set round 1} {[llength $strays] > 0 && $round <= 12} {incr round} {
  puts "trunks: round $round, [llength $strays] trunks off M6 and M7: [lsort $strays]"
  foreach name $strays {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  detailed_route -output_drc $report_dir/trunks_drc.rpt -first_nets $trunks
  set strays [rules_stray_clock_nets $trunks]
}
puts "trunks: [llength $strays] trunks off M6 and M7"
check_antennas -report_file $report_dir/trunks_antenna.txt
check_placement

save_stage 5_1_trunks
