set stitch_block [ord::get_db_block]
set chain_count 12

# clock root of a clock pin, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::scan_roots([$net getName])]} {
    return $::scan_roots([$net getName])
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "POWER"} {
        lappend inputs $input
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [scan_clock_root [$inst findITerm CLK]]
    } elseif {[llength $inputs] == 1} {
      set root [scan_clock_root [lindex $inputs 0]]
    }
  }
  set ::scan_roots([$net getName]) $root
  return $root
}

# instance names of the synchronizers, from the RTL
set sync_names {}
foreach file $::env(RTL_FILES) {
  set source [read [open $file]]
  set start 0
  while {[regexp -start $start -indices {\m(?:tdc_sync|tdc_reset_sync)\M} $source range]} {
    set at [expr {[lindex $range 1] + 1}]
    set rest [string range $source $at end]
    if {[regexp {^\s*#\s*\(} $rest]} {
      set depth 0
      set open [string first ( $rest]
      for {set i $open} {$i < [string length $rest]} {incr i} {
        set c [string index $rest $i]
        if {$c eq "("} {incr depth} elseif {$c eq ")"} {incr depth -1}
        if {$depth == 0} {break}
      }
      set rest [string range $rest [expr {$i + 1}] end]
    }
    if {[regexp {^\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(} $rest -> name]} {
      lappend sync_names $name
    }
    set start $at
  }
}
set sync_names [lsort -unique $sync_names]

# scan flops with place and clock, and the synchronizer first stages among them
set flops {}
set groups [dict create]
foreach inst [$stitch_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan stitch: no clock root for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $root]
  foreach name $sync_names {
    if {[regexp "^(.*(?:^|\\.)$name\\.)" [$inst getName] -> prefix]} {
      dict lappend groups $prefix $inst
    }
  }
}
set first_stages {}
dict for {prefix members} $groups {
  foreach inst $members {
    set net [[$inst findITerm D] getNet]
    set from_group 0
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[lsearch -exact $members $driver] >= 0} {
        set from_group 1
        break
      }
      set inputs [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {!$from_group} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "scan stitch: [llength $flops] scan flops, [llength $first_stages] synchronizer first stages in [dict size $groups] synchronizers"

# the stage that each first stage feeds, found by tracing the group's D pins back through buffers and inverters
set follower [dict create]
dict for {prefix members} $groups {
  foreach inst $members {
    if {[lsearch -exact $first_stages [$inst getName]] >= 0} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[lsearch -exact $members $driver] >= 0} {
        if {[lsearch -exact $first_stages [$driver getName]] >= 0} {
          dict set follower [$driver getName] $inst
        }
        break
      }
      set inputs [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}
if {[dict size $follower] != [llength $first_stages]} {
  error "scan stitch: [dict size $follower] of [llength $first_stages] synchronizer first stages have a second stage"
}
set followers [lmap name [dict keys $follower] {[dict get $follower $name] getName}]

# chains by location: clock domains from west to east, cut into equal slices along x,
# each slice walked in columns, so that few chains change clock
set roots [lsort -unique [lmap flop $flops {lindex $flop 3}]]
set domain_x {}
foreach root $roots {
  set members [lsearch -all -inline -index 3 $flops $root]
  set sum 0
  foreach flop $members {
    incr sum [lindex $flop 1]
  }
  lappend domain_x [list $root [expr {$sum / [llength $members]}]]
}
set sorted {}
foreach entry [lsort -integer -index 1 $domain_x] {
  lappend sorted {*}[lsort -integer -index 1 [lsearch -all -inline -index 3 $flops [lindex $entry 0]]]
}
set flops $sorted
set domain_order [lmap entry [lsort -integer -index 1 $domain_x] {lindex $entry 0}]
set port_root ""
foreach root $roots {
  if {$port_root eq "" || [llength [lsearch -all -index 3 $flops $root]] > [llength [lsearch -all -index 3 $flops $port_root]]} {
    set port_root $root
  }
}
set total [llength $flops]
set column_width 10000
set chains {}
set slices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set from [expr {$chain * $total / $chain_count}]
  set to [expr {($chain + 1) * $total / $chain_count - 1}]
  set slice [lrange $flops $from $to]
  # Within a column the flops of one clock gate follow each other, groups ordered by their mean
  # height. A shift from one gated branch to another crosses the tree's skew and needs hold
  # buffers; within one branch it needs none.
  set group_sum [dict create]
  set group_count [dict create]
  foreach flop $slice {
    set column [expr {[lindex $flop 1] / $column_width}]
    set group [list $column [[[lindex $flop 0] findITerm CLK] getNet]]
    dict incr group_sum $group [lindex $flop 2]
    dict incr group_count $group
  }
  set walked {}
  foreach flop $slice {
    set column [expr {[lindex $flop 1] / $column_width}]
    set gate [[[lindex $flop 0] findITerm CLK] getNet]
    set group [list $column $gate]
    set height [expr {[dict get $group_sum $group] / [dict get $group_count $group]}]
    set sign [expr {$column % 2 ? -1 : 1}]
    lappend walked [list {*}$flop $column [expr {$sign * $height}] [$gate getName] [expr {$sign * [lindex $flop 2]}]]
  }
  set walked [lsort -integer -index 7 $walked]
  set walked [lsort -index 6 $walked]
  set walked [lsort -integer -index 5 $walked]
  set walked [lsort -integer -index 4 $walked]

  # the scan ports' own clock at both ends and the other clocks in the middle, with a
  # lockup latch at each change
  set main [lsearch -all -inline -index 3 $walked $port_root]
  set half [expr {[llength $main] / 2}]
  set ordered [lrange $main 0 $half-1]
  foreach root $domain_order {
    if {$root ne $port_root} {
      lappend ordered {*}[lsearch -all -inline -index 3 $walked $root]
    }
  }
  lappend ordered {*}[lrange $main $half end]
  lappend slices $ordered
}

# each first stage is followed in its chain by its own second stage, so that it feeds that flop alone
set placed_followers {}
set paired {}
foreach ordered $slices {
  set kept {}
  foreach flop $ordered {
    set name [[lindex $flop 0] getName]
    if {[lsearch -exact $followers $name] >= 0} {
      continue
    }
    lappend kept $flop
    if {[dict exists $follower $name]} {
      set next [dict get $follower $name]
      set entry [lsearch -inline -index 0 $flops $next]
      if {[lindex $entry 3] ne [lindex $flop 3]} {
        error "scan stitch: $name and its second stage are on different clocks"
      }
      lappend kept $entry
      lappend placed_followers [$next getName]
    }
  }
  lappend paired $kept
}
if {[llength $placed_followers] != [llength $followers]} {
  error "scan stitch: [llength $placed_followers] of [llength $followers] second stages placed after their first stage"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $paired $chain]
  set chain_roots [lsort -unique [lmap flop $ordered {lindex $flop 3}]]

  if {[llength $chain_roots] > 2 || [lindex $ordered 0 3] ne $port_root} {
    error "scan stitch: chain $chain spans clocks $chain_roots"
  }

  # a chain never ends on a synchronizer's first stage
  set last [expr {[llength $ordered] - 1}]
  for {set i $last} {$i >= 0 && [lsearch -exact $first_stages [[lindex $ordered $i 0] getName]] >= 0} {incr i -1} {}
  if {$i < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  if {$i != $last} {
    set keep [lindex $ordered $i]
    if {[lindex $keep 3] ne [lindex $ordered $last 3]} {
      error "scan stitch: chain $chain ends in a clock that holds only synchronizer first stages"
    }
    set ordered [lreplace $ordered $i $i]
    lappend ordered $keep
  }
  lappend chains $ordered
}

# wiring: scan_in, flops and lockup latches, a buffer to scan_out
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set order_file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$stitch_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port for chain $chain"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $stitch_block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\]"

  set previous $in_net
  set previous_root ""
  set previous_clock ""
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y root
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $stitch_block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $stitch_block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $order_file "lockup [$latch getName] $previous_root"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $stitch_block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    set previous_root $root
    set previous_clock $clock_net
    puts $order_file "flop [$inst getName] $root"
  }

  # the tied-off driver of scan_out gives way to the chain
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set feeding {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend feeding [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $feeding {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          set tie [[lindex [$net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $stitch_block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chains $chain end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $order_file "end $chain [llength [lindex $chains $chain]]"
}
close $order_file
set lengths [lsort -integer [lmap chain $chains {llength $chain}]]
puts "scan stitch: $chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops, $lockups lockup latches"
