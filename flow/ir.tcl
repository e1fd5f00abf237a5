source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IR_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# the platform gives M8, M9 and their vias no resistance; the values are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_layer_rc -via V8 -resistance 6.3e-3

if {[file exists $::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# macro powers are the specification's, since their Liberty views hold no usable power
set macro_power {fakeram_256x128 0.003 fakeram7_128x64 0.0015}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr macros
  }
}
if {$macros != 10} {
  error "ir: $macros macros found, 10 expected"
}

set report_dir $layout_dir/reports
report_power -corner ss > $report_dir/ir_power.txt

# fed along every M9 strap, as the parent joins the block's pins
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type FULL -voltage_file $report_dir/ir_${net}.csv
}
