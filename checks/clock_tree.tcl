set corner $::env(CLOCK_TREE_CORNER)

set database $::env(CLOCK_TREE_DB)
set sdc $::env(CLOCK_TREE_SDC)
set spef $::env(CLOCK_TREE_SPEF)
source [file join [file dirname [info script]] timed_block.tcl]

# Skew and insertion are read without the on-chip variation derates, which belong to the timing checks.
unset_timing_derate

# rising arrival at every flop and latch clock pin; clock gates and macros are not registers here
foreach clock $::env(CLOCK_TREE_CLOCKS) {
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "clock tree: no arrival at [get_full_name $pin]"
    }
    incr count
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    error "clock tree: no register clock pin on $clock"
  }
  puts [format "CLOCK %s %s sinks %d min %.1f max %.1f earliest %s latest %s" $clock $corner $count \
    [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
}
