# usage: synth.tcl OUT_DIR SDC TOP DEFINES FILES..., DEFINES one word of NAME=VALUE items
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set top [lindex $argv 2]
set defines [lindex $argv 3]
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# slow corner libraries
# SLVT is left out here, so that the clock tree can take it and stay within the Vt mix.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# the SRAM views are in ns and pF, so they come after the cells that set the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# cells that scan replacement or layout cannot use
# Flops map to DFFHQNx1..x3 alone, because the layout swaps each for the SDFHx1..x3 of its size.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top $top {*}$define_options $rtl_files

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -needed_arms
set_reset_inputs {core_rst_n cfg_rst_n}

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells *.u_icg]

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
