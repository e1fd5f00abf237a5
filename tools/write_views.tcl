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
  # the functional model comes with the SPEF, a model of another mode (shift) alone
  if {[info exists ::env(VIEWS_MODE)]} {
    set library tdc_$::env(VIEWS_MODE)_$corner
  } else {
    set library tdc_$corner
    write_spef $::env(VIEWS_DIR)/tdc_$corner.spef
  }
  write_timing_model -library_name $library -cell_name tdc $::env(VIEWS_DIR)/$library.lib
}

if {[info exists ::env(VIEWS_LEF)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set die [$block getDieArea]

  # Every option of the abstract writer covers the reserved M7 tracks: its merge joins the wires
  # across them, and the block's own reservations are written as obstructions. The other layers
  # are kept as written, and M7 is closed below but for one channel along each reserved track.
  write_abstract_lef $::env(VIEWS_LEF).written

  # reserved tracks, every fourth from the die's west edge
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch
  set first [expr {$origin + int(ceil(double([$die xMin] - $origin) / $pitch)) * $pitch}]
  set step [expr {4 * $pitch}]
  set width [$m7 getWidth]
  set tracks {}
  for {set track $first} {$track - $width / 2 < [$die xMax]} {incr track $step} {
    lappend tracks $track
  }

  # channel width from the rules for a default wire along the whole die
  set spacing [$m7 getSpacing $width [$die dy]]
  set tech_lef [expr {[info exists ::env(VIEWS_TECH_LEF)] ? $::env(VIEWS_TECH_LEF) : "$platform/lef/asap7_tech_1x_201209.lef"}]
  set file [open $tech_lef]
  set text [read $file]
  close $file
  if {![regexp {\nLAYER M7\s(.*?)\nEND M7\s} $text -> rules]} {
    error "views: no layer M7 in $tech_lef"
  }
  # A block wire that ends on the next track has the chip wire within its end-of-line window.
  foreach {-> eol_space eol_width eol_within} [regexp -all -inline {SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)} $rules] {
    set eol_space [expr {round($eol_space * $dbu)}]
    if {$eol_width * $dbu > $width && $eol_within * $dbu > $spacing} {
      set spacing [expr {max($spacing, $eol_space)}]
    }
  }
  set half [expr {$width / 2 + $spacing}]
  puts "views: [llength $tracks] reserved M7 tracks, wire [expr {$width / double($dbu)}] um, spacing [expr {$spacing / double($dbu)}] um, channel [expr {2 * $half / double($dbu)}] um"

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
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          incr pins
        }
      }
    }
  }
  if {$pins} {
    error "views: $pins pin shapes on M7, which the M7 obstructions would cover"
  }

  # Every block shape must lie outside the channels, and a wide one must keep its own wider
  # spacing from the reserved wire, so that the chip wire sees the minimum spacing only.
  set inside {}
  set crowded {}
  foreach box $metal {
    lassign $box x0 y0 x1 y1
    set k [expr {max(0, int(floor(double($x0 - $first - $half) / $step)))}]
    for {set track [expr {$first + $k * $step}]} {$track - $half < $x1 + $step} {incr track $step} {
      if {$track + $half > $x0 && $track - $half < $x1} {
        lappend inside [list [expr {($track - $first) / $step * 4}] $box]
        continue
      }
      set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
      set needed [$m7 getSpacing [expr {max($shape_width, $width)}] [expr {$y1 - $y0}]]
      set gap [expr {max($x0 - $track - $width / 2, $track - $width / 2 - $x1)}]
      if {$needed > $spacing && $gap < $needed} {
        lappend crowded [list [expr {($track - $first) / $step * 4}] $box]
      }
    }
  }
  puts "views: [llength $metal] M7 shapes of the block, [llength $inside] inside a channel, [llength $crowded] wide ones closer to a reserved wire than their spacing"
  foreach {kind found} [list "inside the channel of" $inside "too close to" $crowded] {
    foreach item [lrange $found 0 9] {
      lassign $item number box
      puts "views: M7 shape [lmap value $box {expr {$value / double($dbu)}}] um $kind track $number"
    }
  }
  if {[llength $inside] || [llength $crowded]} {
    error "views: block M7 metal lies in the reserved channels"
  }

  # obstructions between the channels, the whole height of the die
  set obstructions {}
  set west [$die xMin]
  foreach track $tracks {
    if {$track - $half > $west} {
      lappend obstructions [list $west [$die yMin] [expr {$track - $half}] [$die yMax]]
    }
    set west [expr {$track + $half}]
  }
  if {$west < [$die xMax]} {
    lappend obstructions [list $west [$die yMin] [$die xMax] [$die yMax]]
  }
  puts "views: [llength $obstructions] M7 obstructions"

  # The router reads the spacing to an obstruction from its width, and would keep the wide
  # spacing from every channel edge. The metal beside a channel is of the default width (checked
  # above), so the obstructions are given that width for their rules.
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
        puts $lef "    LAYER M7 DESIGNRULEWIDTH [expr {$width / double($dbu)}] ;"
        foreach box $obstructions {
          lassign $box x0 y0 x1 y1
          set box [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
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
