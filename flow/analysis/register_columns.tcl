# analysis, not a stage: the registers of each top-level module of a database, counted in columns
# of 40 um from the die's west edge, to see which module's logic lies where along the centre band.
# run as  COLUMNS_DB=build/mcs/cts.odb openroad -no_init -no_splash -exit flow/analysis/register_columns.tcl
if {![info exists ::env(COLUMNS_DB)]} {
  error "register_columns: COLUMNS_DB is not set"
}
read_db $::env(COLUMNS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width 40.0
set columns [expr {int(ceil([[$block getDieArea] dx] / double($dbu) / $width))}]
set counts [dict create]
set totals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set module [lindex [split [$inst getName] .] 0]
  if {![string match u_* $module]} { set module top }
  set column [expr {int([lindex [$inst getLocation] 0] / double($dbu) / $width)}]
  dict incr counts "$module $column"
  dict incr totals $module
}
if {[dict size $totals] == 0} {
  error "register_columns: no register in $::env(COLUMNS_DB)"
}
set header [format "%-18s %6s" module flops]
for {set c 0} {$c < $columns} {incr c} {
  append header [format " %5d" [expr {int($c * $width)}]]
}
puts "register_columns: $header"
foreach module [lsort [dict keys $totals]] {
  set row [format "%-18s %6d" $module [dict get $totals $module]]
  for {set c 0} {$c < $columns} {incr c} {
    set n 0
    if {[dict exists $counts "$module $c"]} { set n [dict get $counts "$module $c"] }
    append row [format " %5d" $n]
  }
  puts "register_columns: $row"
}
