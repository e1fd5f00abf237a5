# technology, cells of every threshold voltage, macros
proc asap7_lefs {platform} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    lappend lefs $platform/lef/$macro.lef
  }
  return $lefs
}

# cells at one kit corner (SS, TT or FF) and the macros, which have a typical view only
proc asap7_libs {platform corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_C_nldm_211120.lib.gz INVBUF_%_C_nldm_220122.lib.gz OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz SEQ_%_C_nldm_220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt C $corner] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
  return $libs
}

# routed block from its database, or from a DEF on the kit's LEF
proc read_block {platform database} {
  if {[file extension $database] eq ".def"} {
    foreach lef [asap7_lefs $platform] {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
}
