# analysis, not a stage: clock arrivals of a globally routed database on placement estimates
# against global-route estimates, per clock buffer, and the elig_arb spread both ways. 'own' is a
# buffer's change less its driver's, so the rows point at the stage where the two estimates part.
# usage: DB=build/mcs/global_route.odb FLOW_LEVEL=mcs LANE_VIEWS_DIR=build/lane/views \
#          openroad -no_init -no_splash -exit flow/analysis/clock_compare.tcl
source flow/mcs/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
open_stage $::env(DB) {SS FF}
set ::clock_tree_built 1
read_constraints $sdc_func
flow_overrides
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set bufs {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || ![is_buffer_master $m]} continue
  set y [$inst findITerm Y]
  if {$y eq "NULL" || [$y getNet] eq "NULL" || [[$y getNet] getSigType] ne "CLOCK"} continue
  lappend bufs $inst
}
foreach mode {placement global_routing} {
  estimate_parasitics -$mode
  foreach inst $bufs {
    set a [clock_arrival [sta_pin [$inst findITerm Y]] max]
    if {[string is double -strict $a]} { set arr($mode,[$inst getName]) $a }
  }
  report_clock_quality $mode SS {u_elig_arb.*}
}
set rows {}
foreach inst $bufs {
  set n [$inst getName]
  if {![info exists arr(placement,$n)] || ![info exists arr(global_routing,$n)]} continue
  set net [[$inst findITerm Y] getNet]
  set delta [expr {$arr(global_routing,$n) - $arr(placement,$n)}]
  set own $delta
  set drv [net_driver [[$inst findITerm A] getNet]]
  if {$drv ne "" && [info exists arr(global_routing,[[$drv getInst] getName])] && [info exists arr(placement,[[$drv getInst] getName])]} {
    set p [[$drv getInst] getName]
    set own [expr {$delta - ($arr(global_routing,$p) - $arr(placement,$p))}]
  }
  lappend rows [list $n $own $delta $arr(placement,$n) [llength [$net getITerms]]]
}
set rows [lsort -real -decreasing -index 1 $rows]
puts "clock buffers: [llength $rows]"
foreach r [lrange $rows 0 40] { puts [format "%-60s own %+7.1f ps, total %+7.1f ps (placement %.1f, %d pins on its net)" {*}$r] }
