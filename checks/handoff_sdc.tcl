set corner $::env(HANDOFF_SDC_CORNER)
set platform $::env(HANDOFF_SDC_PLATFORM)
set sdc $::env(HANDOFF_SDC_FILE)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
source [file join [file dirname [info script]] .. flow asap7_libs.tcl]
set out [open $::env(HANDOFF_SDC_REPORT) w]

# the block's timer reads the routed block, the hand-off's reads the netlist alone
if {$::env(HANDOFF_SDC_SIDE) eq "block"} {
  read_block $platform $::env(HANDOFF_SDC_DB)
}
foreach lib [asap7_libs $platform $corner] {
  read_liberty $lib
}
if {$::env(HANDOFF_SDC_SIDE) eq "handoff"} {
  read_verilog $::env(HANDOFF_SDC_NETLIST)
  link_design $::env(HANDOFF_SDC_CELL)
}

# guards for the hand-off read: no file outside the SDC's folder, no query that finds nothing
namespace eval ::handoff_sdc {
  variable folder [file normalize [file dirname $::sdc]]
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
}

proc ::handoff_sdc::resolved {path} {
  set path [file normalize $path]
  for {set hops 0} {$hops < 16 && ![catch {file readlink $path} target]} {incr hops} {
    set path [file normalize [file join [file dirname $path] $target]]
  }
  return $path
}

proc ::handoff_sdc::refuse_outside {command path} {
  variable folder
  set path [resolved $path]
  if {[string first $folder/ $path] != 0} {
    error "$command of $path, outside the constraints' folder $folder"
  }
}

proc ::handoff_sdc::guard {} {
  variable queries
  rename ::source ::handoff_sdc::real_source
  proc ::source {args} {
    ::handoff_sdc::refuse_outside source [lindex $args end]
    uplevel 1 [list ::handoff_sdc::real_source {*}$args]
  }
  rename ::read_sdc ::handoff_sdc::real_read_sdc
  proc ::read_sdc {args} {
    ::handoff_sdc::refuse_outside read_sdc [lindex $args end]
    uplevel 1 [list ::handoff_sdc::real_read_sdc {*}$args]
  }
  foreach query $queries {
    rename ::$query ::handoff_sdc::real_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::handoff_sdc::real_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matched nothing"
      }
      return $found
    }]
  }
}

proc ::handoff_sdc::unguard {} {
  variable queries
  foreach command [concat source read_sdc $queries] {
    rename ::$command {}
    rename ::handoff_sdc::real_$command ::$command
  }
}

# The block reads its parasitics before the constraints, as sign-off does, so that the
# helper picks its register from the routed arrivals.
if {$::env(HANDOFF_SDC_SIDE) eq "block"} {
  read_spef $::env(HANDOFF_SDC_SPEF)
  set ::clock_tree_built 1
  puts "handoff_sdc: reading $sdc"
  set failed [catch {read_sdc $sdc} message]
  puts "handoff_sdc: read $sdc"
} else {
  ::handoff_sdc::guard
  puts "handoff_sdc: reading $sdc"
  set failed [catch {read_sdc $sdc} message]
  puts "handoff_sdc: read $sdc"
  ::handoff_sdc::unguard
}
if {$failed} {
  puts $out "ERROR [string map {\n { }} $message]"
  close $out
  exit 1
}
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(HANDOFF_SDC_SPEF)

# worst slack at each port, setup and hold
foreach name $::env(HANDOFF_SDC_PORTS) {
  set port [get_ports -quiet [list $name]]
  if {[llength $port] != 1} {
    puts $out "MISSING $name"
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach path [find_timing_paths $side $port -path_delay $delay] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $out "SLACK $name $check [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]"
  }
}
puts $out "DONE"
close $out
