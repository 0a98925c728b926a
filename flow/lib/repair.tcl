source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
open_routing_stage route
set_thread_count $route_threads
file mkdir $build_dir/reports

# extraction writes into the database's wires: a routed lane saved after it held 77,470 violations
# in the router's own check, against 288 before. no session that has extracted saves a database,
# and each step after this one opens the database again.
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/repair_before.spef
report_stage_timing repair_before
puts [format "repair_before: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# a route that meets timing on its extracted wires is kept as it is
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  # file copy keeps route.odb's date, which make would take for a stale stage
  file copy -force $build_dir/route.odb $build_dir/repair.odb
  file mtime $build_dir/repair.odb [clock seconds]
  file copy -force $build_dir/repair_before.spef $build_dir/repair.spef
  puts "repair: timing met on extracted wires, route kept"
  exit
}

# threshold-voltage swaps first, in a session of their own: they change no wire, so the extracted
# parasitics stay valid and nothing is rerouted
exec openroad -no_init -no_splash -exit flow/lib/repair_swap.tcl >@ stdout 2>@ stderr

# then repair and global reroute, detailed route, and the report on extracted wires, each in a session
# of its own: the router under jemalloc, as in the route stage, the others under glibc. an edit
# session that stops leaves the swapped route, so that the final stage and sign-off still judge the
# routed level; the log says so. a level whose edit session is known to stop skips it (REPAIR_EDIT=0).
proc keep_swapped {reason} {
  puts "repair: $reason; the swapped route is kept"
  file copy -force $::build_dir/repair_swapped.odb $::build_dir/repair.odb
  file mtime $::build_dir/repair.odb [clock seconds]
  file copy -force $::build_dir/repair_before.spef $::build_dir/repair.spef
  exit
}
if {[info exists ::env(REPAIR_EDIT)] && $::env(REPAIR_EDIT) eq "0"} {
  keep_swapped "edit session skipped"
}
if {[catch {exec openroad -no_init -no_splash -exit flow/lib/repair_edit.tcl >@ stdout 2>@ stderr} message]} {
  keep_swapped "the edit stopped ($message)"
}
source flow/lib/eco.tcl
route_in_sessions $build_dir/repair_placed.odb $build_dir/repair_routed.odb $build_dir/reports/repair $::env(ROUTE_PRELOAD)
exec openroad -no_init -no_splash -exit flow/lib/repair_report.tcl >@ stdout 2>@ stderr
file copy -force $build_dir/repair_routed.odb $build_dir/repair.odb
file mtime $build_dir/repair.odb [clock seconds]
