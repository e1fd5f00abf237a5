source $::env(FLOW_DIR)/setup.tcl
read_db $layout_dir/5_1_trunks.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
source $::env(FLOW_DIR)/rules.tcl
set trunks [rules_confine_clock_nets]
set block [ord::get_db_block]
set report_dir $layout_dir/reports

# nets whose slew or capacitance misses its limit on the extracted wires of the routed block
proc eco_missed_nets {report} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}

# The misses are long two-point nets to the banks, whose wire resistance slows the far end. A
# strong buffer halfway along each takes half the wire from the driver and drives the rest. The
# cells already placed are held, so that only the new buffers are legalized, and only the nets
# on either side of them are routed again.
set misses [eco_missed_nets $report_dir/eco_electrical_before.txt]
puts "eco: [llength $misses] nets miss slew or capacitance on the routed block"
report_worst_slack -max
report_worst_slack -min
if {[llength $misses] > 0} {
  remove_fillers
  global_route -start_incremental
  set rerouted {}
  foreach name $misses {
    set net [$block findNet $name]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found ix iy
      if {[$iterm isOutputSignal]} {
        set driver_x $ix
        set driver_y $iy
      } else {
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr loads
      }
    }
    set middle [list [expr {($driver_x + $x / $loads) / 2.0 / $rules_dbu}] [expr {($driver_y + $y / $loads) / 2.0 / $rules_dbu}]]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx12f_ASAP7_75t_R -location $middle \
      -buffer_name eco_slew -net_name eco_slew_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend rerouted $name [[[$inst findITerm Y] getNet] getName]
    puts "eco: [get_full_name $buffer] halfway along $name at $middle"
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_slew* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held_cells $inst
    }
  }
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -first_nets $trunks
}

# A trunk that the router keeps taking below M6 has those shapes held as obstructions while it
# is routed again, so that it finds a way on M6 and M7. The obstructions go once it has one.
set held {}
set strays [rules_stray_clock_nets $trunks]
for {set round 1} {[llength $strays] > 0 && $round <= 8} {incr round} {
  foreach name $strays {
    set net [$block findNet $name]
    foreach shape [rules_low_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      puts "eco: round $round, $name held off [$layer getName] at [expr {double($x0) / $rules_dbu}] [expr {double($y0) / $rules_dbu}]"
      lappend held [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -first_nets $trunks
  set strays [rules_stray_clock_nets $trunks]
}
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}
if {[llength $misses] > 0 || [llength $held] > 0} {
  puts "eco: [detailed_route_num_drvs] violations"
}
puts "eco: [llength $strays] trunks off M6 and M7"

if {[llength $misses] > 0} {
  rules_fill
}
check_placement
check_antennas -report_file $report_dir/eco_antenna.txt

puts "eco: [llength [eco_missed_nets $report_dir/eco_electrical.txt]] nets miss slew or capacitance after"
report_worst_slack -max
report_worst_slack -min

save_stage 5_2_eco
