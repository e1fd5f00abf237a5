source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/2_floorplan.odb
read_modes
source $platform/setRC.tcl
source $::env(FLOW_DIR)/rules.tcl

# SLVT is kept for the clock tree; latches and plain flops only where the flow puts them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* DHL* DLL* ICG* *ASRHQN*}

# first placement, then the chains by location
# Timing weights the nets, but the placer keeps none of its own buffers: it sizes them from the
# wires of a half-spread placement, and repair later adds what the placed wires need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65
source $::env(FLOW_DIR)/scan_stitch.tcl

# the constraints are read again, since some of them name the lockup latches that stitching adds
read_modes

# every switching port gets a buffer of its own, so that no pin of the block's logic sits on a port;
# shift mode, where scan_en is no constant, gives scan_en its buffer and its tree
set_mode shift
buffer_ports -inputs -outputs

# port buffering leaves out the core reset, so it gets a buffer by name
set reset_loads [[[ord::get_db_block] findNet core_rst_n] getITerms]
if {[llength $reset_loads] != 1 || ![string match BUF* [[[[lindex $reset_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net core_rst_n -buffer_cell BUFx2_ASAP7_75t_R -buffer_name core_rst_n_port -net_name core_rst_n_port
}

# new cells legalized, slews and fanout repaired, scan_en buffered as a tree
estimate_parasitics -placement
repair_design
set_mode func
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
