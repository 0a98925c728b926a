source flow/lib/route.tcl

# the top's route is capped (route_end_iteration): top-12 reached its last two violations in its
# 32nd iteration and held them for ten more, 30 minutes on twelve threads. each round takes the
# wires off the nets that the report names and routes them again for a few iterations, in sessions
# of their own: the odb session under glibc (see the Makefile), the router under the stage's
# allocator. on top-12's capped route a round took its two violations to 114, 26, 3 and 2 in four
# iterations and held 2 after that
set violations [drt::detailed_route_num_drvs]
if {$violations == 0} {
  exit
}
file copy -force $build_dir/route.odb $build_dir/route_capped.odb
set database $build_dir/route_capped.odb
set drc $reports/route_drc.rpt
set preload [expr {[info exists ::env(LD_PRELOAD)] ? $::env(LD_PRELOAD) : {}}]
# a round that stops leaves the last database that was routed
if {[catch {
  for {set round 1} {$round <= $route_fix_rounds && $violations > 0} {incr round} {
    exec env -u LD_PRELOAD FLOW_LEVEL=$::env(FLOW_LEVEL) FIX_STEP=clear FIX_DB=$database FIX_DRC=$drc \
      FIX_OUT=$build_dir/route_fix.odb openroad -no_init -no_splash -exit flow/lib/route_fix.tcl >@ stdout 2>@ stderr
    set drc $reports/route_fix_$round.drc.rpt
    exec env LD_PRELOAD=$preload FLOW_LEVEL=$::env(FLOW_LEVEL) FIX_STEP=route FIX_ITERATIONS=8 FIX_DB=$build_dir/route_fix.odb FIX_DRC=$drc \
      FIX_OUT=$build_dir/route_fixed.odb openroad -no_init -no_splash -exit flow/lib/route_fix.tcl >@ stdout 2>@ stderr
    set channel [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set database $build_dir/route_fixed.odb
    puts "route: $violations DRC violations after fix round $round"
  }
} message]} {
  puts "route: fix round stopped ($message); $database is kept"
}
file copy -force $database $build_dir/route.odb
file mtime $build_dir/route.odb [clock seconds]
