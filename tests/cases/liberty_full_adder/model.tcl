# A full adder's sum output has arcs from its own carry output (CON to SN). The block's timing
# model and the timer are compared on the hold paths from each input, with and without that arc.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SIMPLE_RVT_TT_nldm_211120.lib.gz AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
               OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
set here [file dirname [info script]]
read_verilog $here/block.v
link_design full_adder_block
read_sdc $here/block.sdc
write_timing_model -library_name full_adder_block_TT -cell_name full_adder_block $::env(MODEL_LIB)

proc hold_paths {label} {
  foreach port {a b ci} {
    foreach edge {rise fall} {
      puts "PATH $label $port $edge"
      report_checks -${edge}_from [get_ports $port] -path_delay min -digits 3
    }
  }
}
hold_paths with_carry_arc
set_disable_timing [get_cells u_fa] -from CON -to SN
hold_paths without_carry_arc
