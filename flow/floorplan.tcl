source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $layout_dir/floorplan_plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/rules.tcl

# macros by master, in the order of their wrapper's number
dict for {master places} $macro_plan {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp {(\d+)[^0-9]*$} [$inst getName] -> index] || ![dict exists $places $index]} {
        error "floorplan: no place for [$inst getName]"
      }
      lassign [dict get $places $index] x y orientation
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      lappend found $index
    }
  }
  if {[lsort -integer $found] ne [lsort -integer [dict keys $places]]} {
    error "floorplan: $master instances [lsort $found] do not match the plan"
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $layout_dir/pins.tcl

check_macros
save_stage 2_floorplan
