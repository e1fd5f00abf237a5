source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/5_2_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
check_placement

# saved ahead of extraction, which drops the router's patches
save_stage 6_final

set report_dir $layout_dir/reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
report_wns > $report_dir/final_wns.txt
report_tns > $report_dir/final_tns.txt
report_worst_slack -min >> $report_dir/final_wns.txt
report_tns -min >> $report_dir/final_tns.txt
report_checks -path_delay max -group_path_count 10 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_hold.txt
report_clock_skew > $report_dir/final_skew.txt
report_clock_latency > $report_dir/final_latency.txt
report_design_area > $report_dir/final_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
