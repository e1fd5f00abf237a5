add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core [$pdn_block getCoreArea]
proc pdn_um {value} {
  return [expr {$value / double($::pdn_dbu)}]
}

# M9 straps cross the rails and drop one single-cut stack onto each. A strap is centred on
# the middle track between two reserved M7 tracks, so every stack lands there on M7, and
# the pitch is a whole number of reserved pitches to keep each strap on such a track.
lassign [rules_reserved_tracks] pdn_reserved
set reserved_pitch [expr {[lindex $pdn_reserved 1] - [lindex $pdn_reserved 0]}]
set m7_pitch [expr {$reserved_pitch / 4}]
set m9_first ""
foreach x $pdn_reserved {
  if {$x + 2 * $m7_pitch >= [$pdn_core xMin] + 2 * $pdn_dbu} {
    set m9_first [expr {$x + 2 * $m7_pitch}]
    break
  }
}
set m9_width 0.8
set m9_pitch [pdn_um [expr {20 * $reserved_pitch}]]
set m9_offset [pdn_um [expr {$m9_first - [$pdn_core xMin]}]]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# M8 straps run midway between two rails, where they clear the stack pads of both rails.
# The grid builder leaves the rails under an M8 strap unconnected, so none lies on a rail.
set first_row [lindex [$pdn_block getRows] 0]
set row_height [pdn_um [[$first_row getSite] getHeight]]
set m8_width 0.12
set m8_pitch [expr {8 * $row_height}]
set m8_offset [expr {1.5 * $row_height}]
set m8_spacing [expr {4 * $row_height - $m8_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros reach the M9 straps over their M4 supply pins by the same single-column stacks
set macro_masters {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1

# The grid builder refuses every macro stack while the reserved M7 tracks are blocked, though
# each stack lands between them, so the blockages are lifted for the build and laid again.
rules_release_reserved_tracks
pdngen
rules_block_reserved_tracks

# A stack on a strap that a macro's edge cuts is centred on the part over the macro, so it
# can land on or beside a reserved track. Such stacks are taken out whole, vias and pads,
# which leaves the pin or rail to the stacks of its other crossings.
set m7 [[ord::get_db] getTech]
set m7 [$m7 findLayer M7]
lassign [rules_reserved_tracks] reserved_x reserved_half
set reserved_first [lindex $reserved_x 0]
set reserved_step [expr {[lindex $reserved_x 1] - $reserved_first}]
set reserved_reach [expr {$reserved_half + [$m7 getSpacing]}]
set removed_stacks 0
foreach net_name {VDD VSS} {
  set net [$pdn_block findNet $net_name]
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne $m7} {
          continue
        }
        set x0 [expr {$x + [$via_box xMin]}]
        set x1 [expr {$x + [$via_box xMax]}]
        set k [expr {int(floor(double($x1 + $reserved_reach - $reserved_first) / $reserved_step))}]
        set track [expr {$reserved_first + $k * $reserved_step}]
        if {$k >= 0 && $track - $reserved_reach < $x1 && $track + $reserved_reach > $x0} {
          dict set stacks "$x $y" 1
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set hit [dict exists $stacks [$box getViaXY]]
      } else {
        set layer [[$box getTechLayer] getName]
        set small [expr {[$box getDX] < 2 * $pdn_dbu && [$box getDY] < 2 * $pdn_dbu}]
        set hit 0
        if {$small && $layer in {M3 M4 M5 M6 M7 M8}} {
          foreach point [dict keys $stacks] {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        odb::dbSBox_destroy $box
      }
    }
  }
  incr removed_stacks [dict size $stacks]
}
puts "pdn: $removed_stacks stacks on reserved M7 tracks taken out"
