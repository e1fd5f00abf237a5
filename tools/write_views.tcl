set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(VIEWS_DB)

# timing views, one corner a session, or the fast view takes the slow clock-to-output
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt C $corner] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # The constraints have no driving cell, which the timing model would count into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEWS_DIR)/tdc_$corner.spef
  write_timing_model -library_name tdc_$corner -cell_name tdc $::env(VIEWS_DIR)/tdc_$corner.lib
}

if {[info exists ::env(VIEWS_LEF)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set die [$block getDieArea]

  # Every option of the abstract writer covers the reserved M7 tracks: its merge joins the wires
  # across them, and the block's own reservations are written as obstructions. The other layers
  # are kept as written, and the M7 obstructions are drawn again below from the metal alone.
  write_abstract_lef $::env(VIEWS_LEF).written

  # reserved tracks, every fourth from the die's west edge
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch
  set first [expr {$origin + int(ceil(double([$die xMin] - $origin) / $pitch)) * $pitch}]
  set step [expr {4 * $pitch}]
  set half [expr {[$m7 getWidth] / 2}]
  # Obstructions are the metal as drawn: the chip's router keeps its own spacing from them, and
  # metal grown by the spacing would end on the reserved wires and close them.
  set bloat 0

  # M7 metal of the routed nets, the supply pads and the pins
  set metal {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
              if {[$box getTechLayer] eq $m7} {
                lappend metal [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              }
            }
          } elseif {[$shape getTechLayer] eq $m7} {
            lappend metal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $m7} {
              lappend metal [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # A growth, if any, is cut back where it would reach a reserved wire. Metal that lies on a
  # reserved track itself is kept whole, so that the track check of the abstract fails on it.
  set columns [dict create]
  set cut 0
  set on_track 0
  foreach box $metal {
    lassign $box x0 y0 x1 y1
    set metal_x0 $x0
    set metal_x1 $x1
    set x0 [expr {max([$die xMin], $x0 - $bloat)}]
    set y0 [expr {max([$die yMin], $y0 - $bloat)}]
    set x1 [expr {min([$die xMax], $x1 + $bloat)}]
    set y1 [expr {min([$die yMax], $y1 + $bloat)}]
    set pieces [list [list $x0 $x1]]
    set k [expr {int(floor(double($x0 - $first + $half) / $step))}]
    for {set track [expr {$first + max(0, $k) * $step}]} {$track - $half < $x1} {incr track $step} {
      if {$track + $half <= $x0} {
        continue
      }
      if {$track + $half > $metal_x0 && $track - $half < $metal_x1} {
        incr on_track
        continue
      }
      incr cut
      set kept {}
      foreach piece $pieces {
        lassign $piece a b
        if {$a < $track - $half} {
          lappend kept [list $a [expr {min($b, $track - $half)}]]
        }
        if {$b > $track + $half} {
          lappend kept [list [expr {max($a, $track + $half)}] $b]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      dict lappend columns $piece [list $y0 $y1]
    }
  }

  # pieces of one column joined where they meet
  set obstructions {}
  dict for {column spans} $columns {
    lassign $column x0 x1
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      lassign $span y0 y1
      if {$y0 <= $high} {
        set high [expr {max($high, $y1)}]
      } else {
        lappend obstructions [list $x0 $low $x1 $high]
        set low $y0
        set high $y1
      }
    }
    lappend obstructions [list $x0 $low $x1 $high]
  }
  puts "views: [llength $metal] M7 shapes grown by [expr {$bloat / double($dbu)}] um into [llength $obstructions] obstructions, $cut cut back at a reserved track, $on_track on one"

  # the written abstract with its M7 obstructions replaced
  set written [open $::env(VIEWS_LEF).written]
  set lef [open $::env(VIEWS_LEF) w]
  set in_obs 0
  set skipping 0
  set replaced 0
  while {[gets $written line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set skipping [expr {[lindex $words 1] eq "M7"}]
      if {$skipping} {
        incr replaced
        puts $lef "    LAYER M7 ;"
        foreach box [lsort -integer -index 0 [lsort -integer -index 1 $obstructions]] {
          puts $lef [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
        }
        continue
      }
    } elseif {$in_obs && $words eq "END"} {
      set in_obs 0
      set skipping 0
    }
    if {!$skipping} {
      puts $lef $line
    }
  }
  close $written
  close $lef
  if {$replaced != 1} {
    error "views: the written abstract has $replaced M7 obstruction layers, not one"
  }
  file delete $::env(VIEWS_LEF).written
}
