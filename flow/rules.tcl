set rules_block [ord::get_db_block]
set rules_tech [[ord::get_db] getTech]
set rules_dbu [$rules_block getDbUnitsPerMicron]

# pin-dense cells get one site each side
set rules_dense_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 6} {
      lappend rules_dense_masters [$master getName]
    }
  }
}
set_placement_padding -masters $rules_dense_masters -left 1 -right 1
puts "rules: padding on [llength $rules_dense_masters] masters with six or more signal pins"

# every fourth M7 track from the die's west edge is reserved, supply nets included
proc rules_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "rules: no M7 tracks to reserve"
  }
  set die [$block getDieArea]
  lassign [$grid getGridPatternX 0] origin count pitch
  set first [expr {$origin + int(ceil(double([$die xMin] - $origin) / $pitch)) * $pitch}]
  set half [expr {[$layer getWidth] / 2}]
  set tracks {}
  for {set x $first} {$x + $half <= [$die xMax]} {incr x [expr {4 * $pitch}]} {
    lappend tracks $x
  }
  return [list $tracks $half [$die yMin] [$die yMax]]
}

proc rules_block_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  lassign [rules_reserved_tracks] tracks half y0 y1
  set existing 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      incr existing
    }
  }
  if {$existing == 0} {
    foreach x $tracks {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
    }
    puts "rules: [llength $tracks] reserved M7 tracks blocked"
  } elseif {$existing != [llength $tracks]} {
    error "rules: $existing M7 obstructions where [llength $tracks] tracks are reserved"
  }
}
rules_block_reserved_tracks

proc rules_release_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# signals on M1 to M7, clock nets above the leaf drivers on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# the clock network is traced from the clock sources through buffers, inverters and clock
# gates; a net none of whose loads is a register or macro is above the leaf drivers
proc rules_clock_output {iterm} {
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
  if {[llength $outputs] == 1 && ($inputs == 1 || [lindex $outputs 0] eq "GCLK" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
    return [[$iterm getInst] findITerm [lindex $outputs 0]]
  }
  return ""
}

proc rules_confine_clock_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set confined {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set output [rules_clock_output $iterm]
      if {$output eq ""} {
        set leaf 1
      } elseif {[$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend confined [$net getName]
    }
  }
  if {[llength $confined] > 0} {
    set_net_routing -layers M6-M7 [get_nets $confined]
  }
  puts "rules: [llength $confined] of [dict size $seen] clock nets are above the leaf drivers, kept on M6 and M7"
  return $confined
}

# shapes of a net's routed wire below M6 more than 1 um away from the pins it serves
proc rules_low_shapes {net} {
  set reach [[ord::get_db_block] getDbUnitsPerMicron]
  set zones {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] >= 6 || [$layer getRoutingLevel] == 0} {
        continue
      }
      set served 0
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set served 1
          break
        }
      }
      if {!$served} {
        lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# trunk nets whose routed wire leaves M6 and M7 away from its pins
proc rules_stray_clock_nets {names} {
  set block [ord::get_db_block]
  set strays {}
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [llength [rules_low_shapes $net]] > 0} {
      lappend strays $name
    }
  }
  return $strays
}

# fill of each threshold voltage, since a row's implant follows its cells
proc rules_fill {} {
  set masters {}
  foreach vt {R L SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${fill}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
}
