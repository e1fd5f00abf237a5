# worst setup paths of the fetch loop and its shared fanout, at SS, on a saved stage
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PATHS_DB)
if {$::env(PATHS_PROPAGATED) == 1} {
  set ::clock_tree_built 1
}
read_modes
source $platform/setRC.tcl
estimate_parasitics -placement

proc worst {title args} {
  puts "== $title"
  report_checks -path_delay max -corner ss -format full_clock_expanded -fields {fanout cap} -digits 1 {*}$args
}

# loop endpoints: each queue's next state, selected by the registered one-hot grant
worst "fetch loop, queue state endpoints" -to [get_cells u_queue_state.*]
worst "fetch loop, arbiter endpoints" -to [get_cells u_fetch_arbiter.*]

# shared refresh and slot room, which fan out to every queue
worst "shared refresh" -from [get_cells u_queue_state.refresh_*]
worst "slot room" -from [get_cells u_read_request.slot_*]
worst "whole block"
