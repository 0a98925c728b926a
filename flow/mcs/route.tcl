source flow/lib/route.tcl

# the top's route is capped (route_end_iteration): top-12 reached its last two violations in its
# 32nd iteration and held them for ten more, 30 minutes on twelve threads. each round takes the
# wires off the nets that the report names and routes them again, in sessions of their own: the
# odb session under glibc (see the Makefile), the router under the stage's allocator
set violations [drt::detailed_route_num_drvs]
if {$violations == 0} {
  exit
}
source flow/lib/eco.tcl
file copy -force $build_dir/route.odb $build_dir/route_capped.odb
set database $build_dir/route_capped.odb
set drc $reports/route_drc.rpt
for {set round 1} {$round <= $route_fix_rounds && $violations > 0} {incr round} {
  exec env -u LD_PRELOAD FLOW_LEVEL=$::env(FLOW_LEVEL) FIX_DB=$database FIX_DRC=$drc FIX_OUT=$build_dir/route_fix.odb \
    openroad -no_init -no_splash -exit flow/lib/route_fix.tcl >@ stdout 2>@ stderr
  route_in_sessions $build_dir/route_fix.odb $build_dir/route_fixed.odb $reports/route_fix_$round \
    [expr {[info exists ::env(LD_PRELOAD)] ? $::env(LD_PRELOAD) : {}}]
  set drc $reports/route_fix_$round.drc.rpt
  set channel [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set database $build_dir/route_fixed.odb
  puts "route: $violations DRC violations after fix round $round"
}
file copy -force $database $build_dir/route.odb
file mtime $build_dir/route.odb [clock seconds]
