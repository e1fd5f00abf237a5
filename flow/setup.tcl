set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# technology and cells, every threshold voltage
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}

# slow corner for setup, fast corner for hold; the macros have a typical view only
define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  set corner_libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
      lappend corner_libs $lib_dir/asap7sc7p5t_[string map [list % $vt C $kit_corner] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    lappend corner_libs $lib_dir/$macro.lib
  }
  foreach lib $corner_libs {
    read_liberty -corner $corner $lib
  }
  dict set ::scene_libs $corner $corner_libs
}

# both sign-off modes: functional paths with scan_en held at 0, and the shift paths with the
# scan_en tree timed at the tester's clocks; each read adds to its mode as read_sdc does
proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {![info exists ::shift_scenes]} {
    dict for {corner libs} $::scene_libs {
      define_scene shift_$corner -mode shift -liberty $libs
    }
    set ::shift_scenes 1
  }
  if {[info exists ::clock_tree_built]} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# macros upright, inside the core, on the grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}
