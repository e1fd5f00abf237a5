# The block's own setup and hold requirement at each data input, by clock and data edge, in the
# timing session that has just written the block's timing model of one corner and mode. Sourced
# with ::liberty_timer_out naming the table to write. A requirement is the time before (setup) or
# after (hold) the clock's edge at the port by which the input must arrive, without the clock
# uncertainty, as a Liberty constraint arc states it.
set out [open $::liberty_timer_out w]
puts $out "# port\tedge\tcheck\tclock\trequirement_ps\tendpoint"
set rows 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        # register and clock-gate checks only; a max_delay or an output delay is no constraint arc
        if {[$path_end is_unconstrained] || [$path_end is_path_delay] || [$path_end is_output_delay]} {
          continue
        }
        if {!([$path_end is_check] || [$path_end is_gated_clock])} {
          continue
        }
        set clock [$path_end target_clk]
        if {$clock eq "NULL"} {
          continue
        }
        set path [$path_end path]
        set delay_through [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {$check eq "setup"} {
          set requirement [expr {$delay_through + $margin - $latency}]
        } else {
          set requirement [expr {$margin + $latency - $delay_through}]
        }
        puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name $edge $check [get_name $clock] \
          [expr {$requirement * 1e12}] [get_full_name [$path_end pin]]]
        incr rows
      }
    }
  }
}
close $out
if {!$rows} {
  error "liberty timer: no constraint arc found at any input"
}
