source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
set handle [open $build_dir/synchronizers.txt]
set synchronizers {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set synchronizers $name 1
}
close $handle

# plain flops become scan flops of the same drive and Vt, with SE on the scan enable. until the chains are stitched,
# each SI takes its own flop's output, so that no scan input floats or goes untimed.
# flops with an asynchronous clear (DFFASRHQN: reset synchronizers, west_ready, east_valid) have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[dict exists $synchronizers [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set async 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { incr async }
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops and $async async-clear flops kept"
save_stage scan
