source tests/lib/check.tcl
level_settings
open_design SCAN $build_dir/stitch.odb

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

# input port behind a net through buffers, inverters and clock gates, with a ~ for each inversion
proc source_port {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set port {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne {} || [$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input {}
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne {} && [$input getNet] ne "NULL"} {
      set port [source_port [$input getNet]]
      if {[string match INV* $master] || [string match CKINV* $master]} {
        set port [expr {[string match ~* $port] ? [string range $port 1 end] : "~$port"}]
      }
    }
  }
  dict set ::sources $net $port
  return $port
}

# scan inputs, lanes and output ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[$master isBlock] && $pin eq "scan_in"} {
      lappend loads [list lane $inst]
    } elseif {[is_buffer [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set loads [concat $loads [scan_loads $output]]
      }
    }
  }
  return $loads
}

# reference data
set synchronizers [read_synchronizers]
set handle [open $build_dir/scan_chains.txt]
set listed {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line chain clock name
  dict lappend listed $chain $name
}
close $handle

# a lane's segment, for the length of the top's chains
set lane_flops 0
if {$level eq "mcs"} {
  set handle [open build/lane/scan_chains.txt]
  set lane_flops [llength [split [string trim [read $handle]] "\n"]]
  close $handle
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set sources {}

# chains by level
# the lane has one segment on its one clock; the top has eight core_clk chains, each through its
# lane first, and one fab_clk chain
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend scan_inputs [$bterm getName]
  }
}
set chains {}
if {$level eq "lane"} {
  set chains {{0 scan_in scan_out clock}}
  result "chains" [expr {$scan_inputs eq "scan_in"}] "scan inputs [lsort $scan_inputs], planned scan_in alone"
} else {
  for {set chain 0} {$chain < 9} {incr chain} {
    lappend chains [list $chain scan_in\[$chain\] scan_out\[$chain\] [expr {$chain < 8 ? "core_clk" : "fab_clk"}]]
  }
  result "chains" [expr {[llength $scan_inputs] == 9 && [$block findBTerm scan_in\[8\]] ne "NULL"}] \
    "[llength $scan_inputs] scan_in ports, planned 8 core_clk chains and 1 fab_clk chain"
}

# trace each chain
set member {}
set top_lengths {}
set lengths {}
foreach entry $chains {
  lassign $entry chain scan_in scan_out expected_clock
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL"} {
    result "chain $chain ends" 0 "no port $scan_in"
    continue
  }
  set net [$port getNet]
  set order {}
  set lanes_passed {}
  set ending {}
  while {$ending eq {}} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {[llength $order] ? [plain_name [lindex $order end]] : $scan_in}]
      set ending "[llength $loads] scan loads after $after"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ending $target
    } elseif {[dict exists $member $target]} {
      set ending "[plain_name $target] already in chain [dict get $member $target]"
    } else {
      dict set member $target $chain
      lappend order $target
      if {$kind eq "lane"} {
        lappend lanes_passed [plain_name $target]
        set net [[$target findITerm scan_out] getNet]
        if {$net eq "NULL"} {
          set ending "[plain_name $target] with an open scan_out"
        }
      } else {
        set net [[$target findITerm QN] getNet]
      }
    }
  }
  set top_flops [expr {[llength $order] - [llength $lanes_passed]}]
  lappend lengths [expr {$top_flops + $lane_flops * [llength $lanes_passed]}]
  lappend top_lengths $top_flops
  result "chain $chain ends" [expr {$ending eq $scan_out}] \
    "$scan_in reaches $ending through $top_flops flops and [llength $lanes_passed] lanes"

  if {$level eq "mcs"} {
    set planned [expr {$chain < 8 ? "g_lane\[$chain\].u_lane" : ""}]
    set first [expr {[llength $order] ? [plain_name [lindex $order 0]] : ""}]
    set ok [expr {$chain < 8 ? $lanes_passed eq [list $planned] && $first eq $planned : [llength $lanes_passed] == 0}]
    result "chain $chain lane" $ok \
      "lanes passed: [expr {[llength $lanes_passed] ? [join $lanes_passed {, }] : "none"}], planned [expr {$chain < 8 ? "$planned first" : "none"}]"
  }

  set crossings {}
  set clocks {}
  foreach inst $order {
    set pin [expr {[[$inst getMaster] isBlock] ? "clock" : "CLK"}]
    set clock_net [[$inst findITerm $pin] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [source_port $clock_net]}]
    dict incr clocks $clock
    if {$clock ne $expected_clock} {
      lappend crossings [plain_name $inst]
    }
  }
  result "chain $chain clock" [expr {[llength $crossings] == 0}] \
    "flops and lanes by clock: $clocks, expected $expected_clock[expr {[llength $crossings] ? ", others from [lindex $crossings 0]" : ""}]"

  set included {}
  foreach inst $order {
    if {[dict exists $synchronizers [plain_name $inst]]} {
      lappend included [plain_name $inst]
    }
  }
  result "chain $chain synchronizers" [expr {[llength $included] == 0}] [string trim "[llength $included] synchronizer flops $included"]

  set names {}
  foreach inst $order {
    lappend names [plain_name $inst]
  }
  set list [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
  set difference {}
  for {set index 0} {$index < max([llength $list], [llength $names])} {incr index} {
    if {[lindex $list $index] ne [lindex $names $index]} {
      set difference ", first difference at position [expr {$index + 1}] ([lindex $list $index] listed, [lindex $names $index] traced)"
      break
    }
  }
  result "chain $chain list" [expr {[llength $list] && $difference eq ""}] \
    "[llength $list] entries in scan_chains.txt, [llength $names] traced$difference"
}

# coverage and balance
set left_out {}
set enables {}
foreach inst $scan_flops {
  if {![dict exists $member $inst]} {
    lappend left_out [plain_name $inst]
  }
  dict incr enables [source_port [[$inst findITerm SE] getNet]]
}
result "coverage" [expr {[llength $scan_flops] && [llength $left_out] == 0}] \
  [string trim "[llength $scan_flops] scan flops, [llength $left_out] in no chain [lrange $left_out 0 2]"]
result "scan enable" [expr {[dict keys $enables] eq $scan_enable_port}] "SE pins by source: $enables, planned $scan_enable_port"

# the lanes' segments are equal, so the top's shares must be within 1% of each other
if {$level eq "mcs" && [llength $top_lengths] == 9} {
  set shares [lsort -integer [lrange $top_lengths 0 7]]
  set spread [expr {[lindex $shares end] - [lindex $shares 0]}]
  result "balance" [expr {$spread <= 0.01 * [lindex $shares end]}] \
    "core_clk chains of [lindex $shares 0] to [lindex $shares end] top flops after a lane of $lane_flops, [join [lrange $lengths 0 7] /] in all"
}

finish
