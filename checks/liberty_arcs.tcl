set corner $::env(ARCS_CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

set database $::env(ARCS_DB)
set sdc $::env(ARCS_SDC)
set spef $::env(ARCS_SPEF)
source [file join [file dirname [info script]] timed_block.tcl]

set out [open $::env(ARCS_REPORT) w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port [all_inputs] {
  puts $out "PORT [get_full_name $port] input [expr {[lsearch -exact $inputs $port] < 0 ? "clock" : "data"}]"
}
foreach port $outputs {
  puts $out "PORT [get_full_name $port] output data [expr {[sta::port_ext_pin_cap $port max] * 1e15}]"
}

proc report_arc {out port direction edge delay pass} {
  set side [expr {$direction eq "input" ? "from" : "to"}]
  puts $out "ARC [get_full_name $port] $edge $delay $pass"
  with_output_to_variable text {report_checks -${edge}_$side $port -path_delay $delay -digits 3}
  puts $out $text
  puts $out "END"
}

# port paths with the constraints as written, then the output paths again without the
# on-chip derates, because the model's delays take the top's derates like any cell's
foreach port $inputs {
  foreach edge {rise fall} {
    foreach delay {max min} {
      report_arc $out $port input $edge $delay derated
    }
  }
}
foreach port $outputs {
  foreach edge {rise fall} {
    foreach delay {max min} {
      report_arc $out $port output $edge $delay derated
    }
  }
}
unset_timing_derate
foreach port $outputs {
  foreach edge {rise fall} {
    foreach delay {max min} {
      report_arc $out $port output $edge $delay plain
    }
  }
}

# clock insertion at the registers, as the model's clock tree paths give it
foreach clock [all_clocks] {
  set low ""
  set high ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  if {$low ne ""} {
    puts $out "INSERTION [get_full_name [get_property $clock sources]] $low $high"
  }
}
close $out
