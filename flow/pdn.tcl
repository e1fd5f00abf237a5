add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are one track wide, on the middle track between two reserved ones
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core [$pdn_block getCoreArea]
lassign [rules_reserved_tracks] pdn_reserved
set reserved_pitch [expr {[lindex $pdn_reserved 1] - [lindex $pdn_reserved 0]}]
foreach x $pdn_reserved {
  if {$x + $reserved_pitch / 2 >= [$pdn_core xMin] + 2 * $pdn_dbu} {
    set first_gap [expr {$x + $reserved_pitch / 2}]
    break
  }
}
set m7_width 0.032
set m7_offset [expr {($first_gap - [$pdn_core xMin]) / double($pdn_dbu) - $m7_width / 2}]
set m7_spacing [expr {2 * $reserved_pitch / double($pdn_dbu) - $m7_width}]
set m7_pitch [expr {7 * $reserved_pitch / double($pdn_dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 3.312 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take the M5 straps over their M4 supply pins
set macro_masters {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
