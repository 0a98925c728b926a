source flow/mcs/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
open_stage global_place

set block [ord::get_db_block]
set synchronizers [read_synchronizers $build_dir/synchronizers.txt]

# clock port behind each clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  if {[dict exists $::clock_ports_by_net $net]} {
    return [dict get $::clock_ports_by_net $net]
  }
  set port {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  set iterm [driver $net]
  if {$port eq {} && $iterm ne {}} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input {}
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne {} && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  dict set ::clock_ports_by_net $net $port
  return $port
}

# the top's scan flops by clock
set clock_ports_by_net {}
set flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $synchronizers [string map {\\ {}} [$inst getName]]]} {
    error "synchronizer flop [$inst getName] is a scan flop"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', not core_clk or fab_clk"
  }
  dict lappend flops $clock [flop_entry $inst]
}

# core chain i enters lane i from scan_in[i], and leaves it for an equal share of the top's core_clk
# flops: four stripes west to east, each split at the band's middle between the lane above and the
# lane below, so the lanes' equal segments keep the eight chains within one flop of each other
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane$} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    dict set lanes $lane [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[dict size $lanes] != 8} {
  error "scan stitch: expected 8 lanes, found [dict size $lanes]"
}
set core [lsort -integer -index 1 [dict get $flops core_clk]]
set shares {}
for {set stripe 0} {$stripe < 4} {incr stripe} {
  set first [expr {$stripe * [llength $core] / 4}]
  set last [expr {($stripe + 1) * [llength $core] / 4 - 1}]
  set part [lsort -integer -index 2 [lrange $core $first $last]]
  set half [expr {[llength $part] / 2}]
  lappend shares [lrange $part $half end] [lrange $part 0 [expr {$half - 1}]]
}

# each share goes to the lane nearest its centroid among those not yet taken
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set taken {}
set chain_of_share {}
foreach share $shares {
  set sum_x 0
  set sum_y 0
  foreach flop $share {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set x [expr {$sum_x / [llength $share]}]
  set y [expr {$sum_y / [llength $share]}]
  set best {}
  dict for {lane entry} $lanes {
    if {$lane in $taken} continue
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $lane $distance]
    }
  }
  lappend taken [lindex $best 0]
  dict set chain_of_share [lindex $best 0] $share
}

set chain_file [open $build_dir/scan_chains.txt w]
set wire_length 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set lane [lindex [dict get $lanes $chain] 0]
  set lane_in [$lane findITerm scan_in]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  if {[$lane_in getNet] ne [$scan_in getNet]} {
    error "scan stitch: scan_in\[$chain\] does not reach [$lane getName]"
  }
  set lane_out [$lane findITerm scan_out]
  set lane_net [$lane_out getNet]
  if {$lane_net eq "NULL"} {
    set lane_net [odb::dbNet_create $block lane_scan_out_$chain]
    $lane_out connect $lane_net
  }
  puts $chain_file "$chain core_clk [string map {\\ {}} [$lane getName]]"
  set order [leaf_order [dict get $chain_of_share $chain] $band_height]
  incr wire_length [stitch_chain $block $lane_net [$lane getBBox] $order \
    [$block findBTerm scan_out\[$chain\]] $chain_file "$chain core_clk"]
  lappend lengths [llength $order]
}

# the fab_clk chain
set order [leaf_order [dict get $flops fab_clk] $band_height]
set port [$block findBTerm scan_in\[8\]]
incr wire_length [stitch_chain $block [$port getNet] [$port getBBox] $order [$block findBTerm scan_out\[8\]] $chain_file "8 fab_clk"]
lappend lengths [llength $order]
close $chain_file

puts [format "scan stitch: 9 chains, top flops %s after each lane (core_clk) and %s (fab_clk), %.0f um of SI wire" \
  [join [lrange $lengths 0 end-1] /] [lindex $lengths end] [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
save_stage stitch
