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

# top die and the block in it, both in dbu
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip wrapper]
$block setDefUnits [$tech getDbUnitsPerMicron]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(ROUTE_DIE) width height
lassign $::env(ROUTE_ORIGIN) origin_x origin_y
$block setDieArea [odb::new_Rect 0 0 $width $height]
source $::env(ROUTE_TRACKS)

set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $origin_x $origin_y
$inst setPlacementStatus FIRM

# blockages: layer and box a line
if {$::env(ROUTE_BLOCKAGES) ne ""} {
  set file [open $::env(ROUTE_BLOCKAGES)]
  while {[gets $file line] >= 0} {
    lassign $line name x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
  close $file
}

# nets: a "net NAME" line, then its terminals, "pin LAYER x0 y0 x1 y1" or "block PIN"
set nets {}
set net NULL
set file [open $::env(ROUTE_NETS)]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    net {
      set net [odb::dbNet_create $block [lindex $line 1]]
      lappend nets $net
      set count 0
    }
    pin {
      lassign $line - name x0 y0 x1 y1
      set bterm [odb::dbBTerm_create $net [$net getName]_[incr count]]
      $bterm setIoType [expr {$count == 1 ? "INPUT" : "OUTPUT"}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $name] $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
    }
    block {
      set iterm [$inst findITerm [lindex $line 1]]
      if {$iterm eq "NULL"} {
        error "abstract_route: no pin [lindex $line 1] on $::env(ROUTE_MACRO)"
      }
      $iterm connect $net
    }
    default {
      error "abstract_route: unreadable line '$line' in $::env(ROUTE_NETS)"
    }
  }
}
close $file

lassign [split $::env(ROUTE_LAYERS) -] bottom top
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -allow_congestion
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $bottom -top_routing_layer $top

# Every wire shape of the nets, vias by their boxes on routing layers. The check keeps its own
# walk, as it keeps its own track count, so that it rests on nothing the views script computes.
set out [open $::env(ROUTE_REPORT) w]
puts $out "DBU $dbu"
puts $out "BLOCK $origin_x $origin_y [expr {$origin_x + [$master getWidth]}] [expr {$origin_y + [$master getHeight]}]"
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
