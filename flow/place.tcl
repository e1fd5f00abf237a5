source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/2_floorplan.odb
read_sdc $::env(SDC)
# the flow leaves scan_en free, so that its tree is repaired for slew and the shift paths for hold; sign-off holds it by mode
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/rules.tcl

# SLVT is kept for the clock tree; latches and plain flops only where the flow puts them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* DHL* DLL* ICG* *ASRHQN*}

# first placement, then the chains by location
global_placement -timing_driven -density 0.65
source $::env(FLOW_DIR)/scan_stitch.tcl

# the constraints are read again, since some of them name the lockup latches that stitching adds
read_sdc $::env(SDC)
# the flow leaves scan_en free, so that its tree is repaired for slew and the shift paths for hold; sign-off holds it by mode
unset_case_analysis [get_ports scan_en]

# every switching port gets a buffer of its own, so that no pin of the block's logic sits on a port
buffer_ports -inputs -outputs

# port buffering leaves out the core reset, so it gets a buffer by name
set reset_loads [[[ord::get_db_block] findNet core_rst_n] getITerms]
if {[llength $reset_loads] != 1 || ![string match BUF* [[[[lindex $reset_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net core_rst_n -buffer_cell BUFx2_ASAP7_75t_R -buffer_name core_rst_n_port -net_name core_rst_n_port
}

# new cells legalized, slews and fanout repaired, scan_en buffered as a tree
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set report_dir $layout_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_wns > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_worst_slack -min >> $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.txt
report_failing_paths > $report_dir/place_failing.txt
report_design_area > $report_dir/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

global_connect
save_stage 3_place

# congestion of a first global route, judged on M6
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
report_wire_length -summary -global_route

# held by continuous integration: constraints, macros and supplies
check_setup -verbose -unconstrained_endpoints > $report_dir/place_check_setup.txt
check_macros
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net has parts cut off from its pins"
  }
}
set check_file [open $report_dir/place_check_setup.txt]
set check_text [read $check_file]
close $check_file
if {[regexp {unconstrained endpoints} $check_text]} {
  error "place: unconstrained endpoints, see $report_dir/place_check_setup.txt"
}
