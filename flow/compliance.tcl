set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(COMPLIANCE_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(COMPLIANCE_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

# boxes of a placed via, each as {layer x0 y0 x1 y1}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc placed_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return $via
}

# unpadded pin-dense cells: a neighbour other than fill within one site on either side
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signal_pins >= 6}] [$inst getName]]
}
set unpadded 0
set dense 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $cells $i] x0 x1 is_dense name
    if {!$is_dense} {
      continue
    }
    incr dense
    set left_tight [expr {$i > 0 && [lindex $cells $i-1 1] > $x0 - $site_width}]
    set right_tight [expr {$i < $last && [lindex $cells $i+1 0] < $x1 + $site_width}]
    if {$left_tight || $right_tight} {
      incr unpadded
      if {$unpadded <= 20} {
        note "unpadded: $name"
      }
    }
  }
}

# every M7 shape of every net, supplies and pins included, against the reserved tracks
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count pitch
set die [$block getDieArea]
set first [expr {$origin + int(ceil(double([$die xMin] - $origin) / $pitch)) * $pitch}]
set step [expr {4 * $pitch}]
set half [expr {[$m7 getWidth] / 2}]
set on_reserved 0

proc check_m7 {x0 x1 owner} {
  global first step half on_reserved
  set k [expr {int(floor(double($x1 + $half - $first) / $step))}]
  set track [expr {$first + $k * $step}]
  if {$k >= 0 && $track - $half < $x1 && $track + $half > $x0} {
    incr on_reserved
    if {$on_reserved <= 20} {
      note "reserved track at [expr {$track / double($::dbu)}] um: $owner"
    }
  }
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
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
        foreach box [via_boxes $via $x $y] {
          lappend shapes [list via {*}$box]
        }
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          foreach via_box [via_boxes [placed_via $box] $x $y] {
            lassign $via_box layer x0 y0 x1 y1
            if {$layer eq "M7"} {
              check_m7 $x0 $x1 "[$net getName] via"
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          check_m7 [$box xMin] [$box xMax] "[$net getName] strap"
        }
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$layer eq "M7"} {
      check_m7 $x0 $x1 "[$net getName] $kind"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        check_m7 [$box xMin] [$box xMax] "pin [$bterm getName]"
      }
    }
  }
}

# clock nets above the leaf drivers: nets of the clock tree whose loads are all buffers,
# inverters or clock gates; their wire below M6 counts unless within 1 um of a pin it serves
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set inputs 0
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      incr inputs
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  if {$inputs == 1 || [lindex $outputs 0] eq "GCLK" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return [[$iterm getInst] findITerm [lindex $outputs 0]]
  }
  return ""
}

set clock_nets {}
set frontier {}
foreach port $::env(COMPLIANCE_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "compliance: no clock port $port"
  }
  lappend frontier [$bterm getNet]
}
set trunks {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  set leaf 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set output [passes_clock $iterm]
    if {$output eq ""} {
      set leaf 1
    } elseif {[$output getNet] ne "NULL"} {
      lappend frontier [$output getNet]
    }
  }
  if {$loads > 0 && !$leaf} {
    lappend trunks $net
  }
}

set stub [expr {1 * $dbu}]
set low_layers {M1 M2 M3 M4 M5}
set trunk_wire 0
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
  }
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$layer ni $low_layers} {
      continue
    }
    set served 0
    foreach zone $pins {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x0 >= $zx0 && $y0 >= $zy0 && $x1 <= $zx1 && $y1 <= $zy1} {
        set served 1
        break
      }
    }
    if {!$served} {
      incr trunk_wire
      if {$trunk_wire <= 20} {
        note "clock trunk below M6: [$net getName] $kind on $layer at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"
      }
    }
  }
}

note "pin-dense cells: $dense"
note "clock nets above the leaf drivers: [llength $trunks] of [dict size $clock_nets]"
note "unpadded_pin_dense_cells $unpadded"
note "reserved_m7_track_shapes $on_reserved"
note "clock_trunk_shapes_below_m6 $trunk_wire"
close $report
