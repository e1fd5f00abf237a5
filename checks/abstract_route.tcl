set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

foreach lef [concat $::env(ROUTE_TECH_LEF) $::env(ROUTE_CELL_LEF) $::env(ROUTE_LEF)] {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(ROUTE_MACRO)]
if {$master eq "NULL"} {
  error "abstract_route: no macro $::env(ROUTE_MACRO) in $::env(ROUTE_LEF)"
}

# top die, the block's width and a margin on the north and south
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip wrapper]
$block setDefUnits [$tech getDbUnitsPerMicron]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ROUTE_MARGIN) * $dbu)}]
set width [$master getWidth]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
source $::env(ROUTE_TRACKS)

set inst [odb::dbInst_create $block $master u_block]
$inst setLocation 0 $margin
$inst setPlacementStatus FIRM

# one net a line: name and the centre x of its north and south pins in dbu
set layer [$tech findLayer $::env(ROUTE_PIN_LAYER)]
set pin_width [$layer getWidth]
set pin_length [expr {round($::env(ROUTE_PIN_LENGTH) * $dbu)}]
set nets {}
set plan [open $::env(ROUTE_NETS)]
while {[gets $plan line] >= 0} {
  lassign $line name north south
  set net [odb::dbNet_create $block $name]
  lappend nets $net
  foreach {side x y0 y1 direction} [list n $north [expr {$height - $pin_length}] $height INPUT s $south 0 $pin_length OUTPUT] {
    set bterm [odb::dbBTerm_create $net ${name}_$side]
    $bterm setIoType $direction
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] $y1
    $bpin setPlacementStatus FIRM
  }
}
close $plan

# The global router needs a layer in each direction, so it gets the one above, and the detailed
# route keeps to the wrapper's layer alone. A net can then change track nowhere.
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(ROUTE_PIN_LAYER) -top_routing_layer $::env(ROUTE_PIN_LAYER)

# every wire shape of the nets, vias by their boxes on routing layers
set out [open $::env(ROUTE_REPORT) w]
puts $out "DBU $dbu"
puts $out "BLOCK 0 $margin $width [expr {$margin + [$master getHeight]}]"
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "NET [$net getName] unrouted"
    continue
  }
  puts $out "NET [$net getName] routed"
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            puts $out "SHAPE [$net getName] [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
          }
        }
      } else {
        puts $out "SHAPE [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
puts $out "END"
close $out
