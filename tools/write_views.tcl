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

  # The parasitics come before the constraints, because the constraints' helper picks its
  # reference register from the clock arrivals it sees when the SDC is read.
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  # The constraints have no driving cell, which the timing model would count into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # the functional model comes with the SPEF, a model of another mode (shift) alone
  set top [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "tdc"}]
  if {[info exists ::env(VIEWS_MODE)]} {
    set library ${top}_$::env(VIEWS_MODE)_$corner
  } else {
    set library ${top}_$corner
    write_spef $::env(VIEWS_DIR)/${top}_$corner.spef
  }
  set lib_out [expr {[info exists ::env(VIEWS_LIB_DIR)] ? $::env(VIEWS_LIB_DIR) : $::env(VIEWS_DIR)}]
  write_timing_model -library_name $library -cell_name $top $lib_out/$library.lib

  # the timer's own requirement at each input, from which the model's easier arcs are raised
  if {[info exists ::env(VIEWS_TIMER)]} {
    set ::liberty_timer_out $lib_out/$library.arcs.tsv
    source $::env(VIEWS_TIMER)
  }
}

if {[info exists ::env(VIEWS_LEF)]} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]

  # The abstract writer leaves gaps between the merged shapes of M1 to M6, M8 and M9, and every
  # option of it covers the reserved M7 tracks. Its pins are kept, and the obstructions of every
  # routing layer up to the supply pins are drawn again below.
  write_abstract_lef $::env(VIEWS_LEF).written

  # pins by layer
  set signal_pins [dict create]
  set supply_pins [dict create]
  set top 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict lappend supply_pins $layer $shape
          set top [expr {max($top, [$layer getRoutingLevel])}]
        } else {
          dict lappend signal_pins $layer $shape
        }
      }
    }
  }
  if {!$top} {
    error "views: the block has no supply pins"
  }
  if {[dict exists $signal_pins $m7]} {
    error "views: [llength [dict get $signal_pins $m7]] pin shapes on M7, which the M7 obstructions would cover"
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }

  # end-of-line rules of each layer from the kit's technology LEF, in dbu
  set tech_lef [expr {[info exists ::env(VIEWS_TECH_LEF)] ? $::env(VIEWS_TECH_LEF) : "$platform/lef/asap7_tech_1x_201209.lef"}]
  set file [open $tech_lef]
  regsub -all {#[^\n]*} [read $file] {} text
  close $file
  set end_rules [dict create]
  foreach layer $layers {
    set name [$layer getName]
    if {![regexp "\nLAYER $name\\s(.*?)\nEND $name\\s" $text -> rules]} {
      error "views: no layer $name in $tech_lef"
    }
    set found {}
    foreach {-> space width within} [regexp -all -inline {SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)} $rules] {
      lappend found [lmap value [list $space $width $within] {expr {round($value * $dbu)}}]
    }
    dict set end_rules $layer $found
  }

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
  # A block wire that ends on the next track has the chip wire within its end-of-line window.
  foreach rule [dict get $end_rules $m7] {
    lassign $rule eol_space eol_width eol_within
    if {$eol_width > $width && $eol_within > $spacing} {
      set spacing [expr {max($spacing, $eol_space)}]
    }
  }
  set half [expr {$width / 2 + $spacing}]
  puts "views: [llength $tracks] reserved M7 tracks, wire [expr {$width / double($dbu)}] um, spacing [expr {$spacing / double($dbu)}] um, channel [expr {2 * $half / double($dbu)}] um"

  # The obstructions carry their layer's minimum width as design-rule width, because the router
  # reads the spacing to an obstruction from its width and would keep the wide-metal spacing from
  # every channel, pin opening and block edge. Block metal near the outline is checked below to
  # keep its own spacing from a default wire outside, and block M7 metal beside a channel too.
  set reach 0
  foreach layer $layers {
    set reach [expr {max($reach, [$layer getSpacing [$die dx] [$die dx]])}]
  }
  set metal {}
  set outline {}
  proc views_shape {layer x0 y0 x1 y1} {
    global m7 die reach metal outline
    if {$layer eq $m7} {
      lappend metal [list $x0 $y0 $x1 $y1]
    }
    if {min($x0 - [$die xMin], $y0 - [$die yMin], [$die xMax] - $x1, [$die yMax] - $y1) < $reach} {
      lappend outline [list $layer $x0 $y0 $x1 $y1]
    }
  }

  # metal of the routed nets, the supply nets and the instances near the outline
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
              if {[[$box getTechLayer] getType] eq "ROUTING"} {
                views_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
              }
            }
          } else {
            views_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
            if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
              views_shape [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            }
          }
        } else {
          views_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    set inside [expr {min([$bounds xMin] - [$die xMin], [$bounds yMin] - [$die yMin], [$die xMax] - [$bounds xMax], [$die yMax] - [$bounds yMax])}]
    if {$inside >= $reach} {
      continue
    }
    set transform [$inst getTransform]
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set rect [$box getBox]
        $transform apply $rect
        views_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }

  # Every block M7 shape must lie outside the channels, and a wide one must keep its own wider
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

  # wide block metal against a default wire just outside the outline
  set close {}
  foreach item $outline {
    lassign $item layer x0 y0 x1 y1
    set shape_width [expr {max(min($x1 - $x0, $y1 - $y0), [$layer getWidth])}]
    foreach {gap run} [list [expr {$x0 - [$die xMin]}] [expr {$y1 - $y0}] [expr {[$die xMax] - $x1}] [expr {$y1 - $y0}] \
                            [expr {$y0 - [$die yMin]}] [expr {$x1 - $x0}] [expr {[$die yMax] - $y1}] [expr {$x1 - $x0}]] {
      set outside [$layer getSpacing [$layer getWidth] $run]
      set needed [$layer getSpacing $shape_width $run]
      if {$needed > $outside && $gap + $outside < $needed} {
        lappend close [list [$layer getName] $x0 $y0 $x1 $y1 $gap]
      }
    }
  }
  puts "views: [llength $outline] block shapes within [expr {$reach / double($dbu)}] um of the outline, [llength $close] wide ones closer to it than their spacing asks"
  foreach item [lrange $close 0 9] {
    lassign $item name x0 y0 x1 y1 gap
    puts "views: $name shape [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}] um is [expr {$gap / double($dbu)}] um inside the outline"
  }
  if {[llength $close]} {
    error "views: wide block metal lies too close to the outline for obstructions of minimum rule width"
  }

  # openings: each pin with the spacing that the rules ask around it, and the M7 channels
  set openings [dict create]
  foreach pins [list $signal_pins $supply_pins] {
    dict for {layer shapes} $pins {
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set narrow [expr {min($x1 - $x0, $y1 - $y0)}]
        set side [$layer getSpacing [expr {max($narrow, [$layer getWidth])}] [expr {max($x1 - $x0, $y1 - $y0)}]]
        set end [$layer getSpacing [expr {max($narrow, [$layer getWidth])}] $narrow]
        foreach rule [dict get $end_rules $layer] {
          lassign $rule eol_space eol_width
          if {$narrow < $eol_width} {
            set end [expr {max($end, $eol_space)}]
          }
        }
        if {$x1 - $x0 < $y1 - $y0} {
          lassign [list $side $end] across along
        } else {
          lassign [list $end $side] across along
        }
        dict lappend openings $layer [list [expr {max([$die xMin], $x0 - $across)}] [expr {max([$die yMin], $y0 - $along)}] \
                                           [expr {min([$die xMax], $x1 + $across)}] [expr {min([$die yMax], $y1 + $along)}]]
      }
    }
  }
  foreach track $tracks {
    dict lappend openings $m7 [list [expr {max([$die xMin], $track - $half)}] [$die yMin] [expr {min([$die xMax], $track + $half)}] [$die yMax]]
  }

  # obstructions: the die less the openings, in vertical slabs joined where they match
  proc views_cover {die openings} {
    set edges [list [$die xMin] [$die xMax]]
    foreach box $openings {
      lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set openings [lsort -integer -index 0 $openings]
    set next 0
    set active {}
    set runs [dict create]
    set cover {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
      while {$next < [llength $openings] && [lindex $openings $next 0] <= $x0} {
        lappend active [lindex $openings $next]
        incr next
      }
      set active [lmap box $active {expr {[lindex $box 2] > $x0 ? $box : [continue]}}]
      set gaps {}
      set reach [$die yMin]
      foreach box [lsort -integer -index 1 $active] {
        if {[lindex $box 1] > $reach} {
          lappend gaps [list $reach [lindex $box 1]]
        }
        set reach [expr {max($reach, [lindex $box 3])}]
      }
      if {$reach < [$die yMax]} {
        lappend gaps [list $reach [$die yMax]]
      }
      set following [dict create]
      foreach gap $gaps {
        dict set following $gap [expr {[dict exists $runs $gap] ? [dict get $runs $gap] : $x0}]
      }
      dict for {gap start} $runs {
        if {![dict exists $following $gap]} {
          lappend cover [list $start [lindex $gap 0] $x0 [lindex $gap 1]]
        }
      }
      set runs $following
    }
    dict for {gap start} $runs {
      lappend cover [list $start [lindex $gap 0] [$die xMax] [lindex $gap 1]]
    }
    return $cover
  }

  set obstructions [dict create]
  foreach layer $layers {
    set cover [views_cover $die [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]]
    dict set obstructions $layer $cover
    set area 0.0
    foreach box $cover {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set count [expr {[dict exists $openings $layer] ? [llength [dict get $openings $layer]] : 0}]
    puts [format "views: %s %d obstructions over %.2f%% of the die, %d openings" [$layer getName] [llength $cover] \
      [expr {100.0 * $area / (double([$die dx]) * [$die dy])}] $count]
  }

  # the written abstract with the routing layers' obstructions replaced
  set written [open $::env(VIEWS_LEF).written]
  set lef [open $::env(VIEWS_LEF) w]
  set names [lmap layer $layers {$layer getName}]
  set in_obs 0
  set skipping 0
  set replaced 0
  while {[gets $written line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
      incr replaced
      puts $lef $line
      foreach layer $layers {
        puts $lef "    LAYER [$layer getName] DESIGNRULEWIDTH [expr {[$layer getWidth] / double($dbu)}] ;"
        foreach box [dict get $obstructions $layer] {
          lassign $box x0 y0 x1 y1
          set box [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
          puts $lef [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {expr {$value / double($dbu)}}]]
        }
      }
      continue
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set skipping [expr {[lindex $words 1] in $names}]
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
    error "views: the written abstract has $replaced obstruction sections, not one"
  }
  file delete $::env(VIEWS_LEF).written
}
