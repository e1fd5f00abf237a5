# The full adder block's timing model as the writer gives it, and the timer's requirements at its
# inputs from the flow's own script, for the test of the model's raised arcs.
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
set ::liberty_timer_out $::env(TIMER_TABLE)
source $::env(LIBERTY_TIMER)
