source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set report_dir $layout_dir/reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_wns > $report_dir/final_wns.txt
report_tns > $report_dir/final_tns.txt
report_worst_slack -min >> $report_dir/final_wns.txt
report_checks -path_delay max -group_path_count 10 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_hold.txt
report_clock_skew > $report_dir/final_skew.txt
check_placement

save_stage 6_final
