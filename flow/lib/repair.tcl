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

# a database is kept as the repair stage's once the nets over the slew and capacitance limits on its
# extracted wires are repaired on their own (flow/lib/repair_electrical.tcl), in sessions of their
# own. an electrical repair that stops, or whose route stops, leaves the database as it was; the log
# says so. REPAIR_ELECTRICAL=0 skips it.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "repair_before: $electrical pins over the slew limit by OpenSTA's count (its capacitance count misses some)"
proc keep {database reason} {
  puts "repair: $reason; $database kept"
  # file copy keeps the source's date, which make would take for a stale stage
  file copy -force $::build_dir/$database.odb $::build_dir/repair.odb
  file mtime $::build_dir/repair.odb [clock seconds]
  file copy -force $::build_dir/repair_before.spef $::build_dir/repair.spef
  exit
}
proc finish {database reason} {
  if {[info exists ::env(REPAIR_ELECTRICAL)] && $::env(REPAIR_ELECTRICAL) eq "0"} {
    keep $database "$reason; electrical repair skipped"
  }
  if {[catch {exec env ELECTRICAL_SOURCE=$database openroad -no_init -no_splash -exit \
        flow/lib/repair_electrical.tcl >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code end] == 4} {
      keep $database "$reason; no pin over the slew or capacitance limit"
    }
    keep $database "$reason; the electrical repair stopped ($message)"
  }
  source flow/lib/eco.tcl
  if {[catch {route_in_sessions $::build_dir/repair_placed.odb $::build_dir/repair_routed.odb \
        $::build_dir/reports/repair $::env(ROUTE_PRELOAD)} message]} {
    keep $database "$reason; the route after the electrical repair stopped ($message)"
  }
  exec openroad -no_init -no_splash -exit flow/lib/repair_report.tcl >@ stdout 2>@ stderr
  file copy -force $::build_dir/repair_routed.odb $::build_dir/repair.odb
  file mtime $::build_dir/repair.odb [clock seconds]
  puts "repair: $reason; electrical repair routed"
  exit
}

# a route that meets timing on its extracted wires keeps its cells
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  finish route "timing met on extracted wires"
}

# threshold-voltage swaps first, in a session of their own: they change no wire, so the extracted
# parasitics stay valid and nothing is rerouted
exec openroad -no_init -no_splash -exit flow/lib/repair_swap.tcl >@ stdout 2>@ stderr

# then repair and global reroute, detailed route, and the report on extracted wires, each in a session
# of its own: the router under jemalloc, as in the route stage, the others under glibc. an edit
# session that stops leaves the swapped route, so that the final stage and sign-off still judge the
# routed level; the log says so. a level whose edit session is known to stop skips it (REPAIR_EDIT=0).
if {[info exists ::env(REPAIR_EDIT)] && $::env(REPAIR_EDIT) eq "0"} {
  finish repair_swapped "edit session skipped"
}
if {[catch {exec openroad -no_init -no_splash -exit flow/lib/repair_edit.tcl >@ stdout 2>@ stderr} message]} {
  finish repair_swapped "the edit stopped ($message)"
}
source flow/lib/eco.tcl
route_in_sessions $build_dir/repair_placed.odb $build_dir/repair_routed.odb $build_dir/reports/repair $::env(ROUTE_PRELOAD)
exec openroad -no_init -no_splash -exit flow/lib/repair_report.tcl >@ stdout 2>@ stderr
file copy -force $build_dir/repair_routed.odb $build_dir/repair.odb
file mtime $build_dir/repair.odb [clock seconds]
