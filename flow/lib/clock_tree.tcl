# odb names keep the escapes of bracketed names, so each one is also the STA pattern for itself
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# clock arrival at a pin in ps: max is the late arrival at the slow corner, min the early one at the fast corner
proc clock_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

proc is_buffer_master {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set buffer_masters($name) [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
  }
  return $buffer_masters($name)
}

# macro clock pins, as {instance pin} pairs, taken off the clock net so that the tree builder leaves them out
proc detach_macro_clocks {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  return $detached
}

# nets of the ungated part of a tree: the root net and every net below it that a buffer drives
proc ungated_tree_nets {root_net} {
  set nets [list $root_net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer_master [[$iterm getInst] getMaster]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# registers that launch into a macro: a walk back from its inputs other than the clocks, through
# combinational cells, to register outputs. returns the registers' clock pins.
proc launching_registers {inst clock_pins} {
  global register_clock_pins
  if {![info exists register_clock_pins]} {
    foreach pin [all_registers -clock_pins] {
      set register [[sta::sta_to_db_pin $pin] getInst]
      if {![[$register getMaster] isBlock]} { set register_clock_pins($register) $pin }
    }
  }
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $clock_pins} { lappend queue $iterm }
  }
  array set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set cell [$driver getInst]
    if {[info exists register_clock_pins($cell)]} {
      lappend found $register_clock_pins($cell)
    } elseif {![[$cell getMaster] isBlock]} {
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  return [lsort -unique $found]
}

proc group_by_instance {detached} {
  set macros {}
  foreach entry $detached {
    lassign $entry name pin
    dict lappend macros $name $pin
  }
  return $macros
}

# hang each macro on the register tree through a buffer of its own, lead_ps before the mean of its launching
# registers
proc tap_macro_clocks {detached root_net buffer_cell lead_ps tolerance_ps rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  estimate_parasitics -placement

  set plan {}
  dict for {name pins} [group_by_instance $detached] {
    set inst [$block findInst $name]
    set arrivals {}
    foreach register [launching_registers $inst $pins] { lappend arrivals [clock_arrival $register max] }
    if {![llength $arrivals]} { error "cts: no register launches into $name" }

    # buffer just outside the keep-out on the pin edge
    set box [$inst getBBox]
    set pin_y 0
    foreach pin $pins {
      set pin_box [[$inst findITerm $pin] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set offset [expr {round(5.0 * $dbu)}]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {min([$box xMax] + $offset, [$core xMax] - $offset)}]
    } else {
      set x [expr {max([$box xMin] - $offset, [$core xMin])}]
    }
    dict set plan $name [dict create pins $pins target [expr {[mean $arrivals] - $lead_ps}] \
      x $x y [expr {$pin_y / [llength $pins]}] buffer clkmacro_[regsub -all {[^A-Za-z0-9]+} $name _]]
  }
  tap_clock_pins $plan $root_net $buffer_cell $tolerance_ps $rounds "macro clock tap"
}

# input pins below a clock net, through its buffers, other than the buffers' own
proc clock_sinks {net} {
  set sinks {}
  foreach tree_net [ungated_tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer_master [[$iterm getInst] getMaster]]} { lappend sinks $iterm }
    }
  }
  return $sinks
}

# the tree builder balances each clock gate's registers through a subtree of their own, so they can arrive
# far from the registers that compute the enable. each gate whose registers arrive more than tolerance_ps
# before the mean of its enable's launching registers is moved onto a later tree net, so that they land on
# that mean. late gates stay, because an earlier tap lies high in the tree, where the extra load moves
# every register below it. note that the gate's own subtree is kept, so a deep one still shortens the
# enable's path by its whole delay. a gate's tap lies within reach_um of it: on the top, 13 gate taps
# hung 80 to 93 um off one trunk net, whose driver then read 67 ps later on global routes than on
# placement estimates, and every register below it with it (elig_arb spread 94 ps at global route).
proc retime_clock_gates {root_net buffer_cell tolerance_ps rounds {reach_um 100.0}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set tree_nets [ungated_tree_nets $root_net]

  set plan {}
  set late 0
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
      set gated {}
      set output [$gate findITerm GCLK]
      if {[$output getNet] eq "NULL"} continue
      foreach sink [clock_sinks [$output getNet]] { lappend gated [clock_arrival [sta_pin $sink] max] }
      set launching {}
      foreach register [launching_registers $gate {CLK}] { lappend launching [clock_arrival $register max] }
      if {![llength $gated] || ![llength $launching]} continue
      set clock [clock_arrival [sta_pin $iterm] max]
      set miss [expr {[mean $launching] - [mean $gated]}]
      if {$miss < -$tolerance_ps} { incr late }
      if {$miss <= $tolerance_ps} continue
      lassign [$iterm getAvgXY] found x y
      set name [$gate getName]
      dict set plan $name [dict create pins {CLK} target [expr {$clock + $miss}] x $x y $y \
        buffer clkgate_[regsub -all {[^A-Za-z0-9]+} $name _]]
    }
  }
  puts [format "cts: %d clock gates more than %.0f ps ahead of their enables' registers, %d behind" \
    [dict size $plan] $tolerance_ps $late]
  dict for {name entry} $plan {
    [[$block findInst $name] findITerm CLK] disconnect
  }
  if {[dict size $plan]} {
    tap_clock_pins $plan $root_net $buffer_cell $tolerance_ps $rounds "clock gate tap" $reach_um
  }
  return [dict size $plan]
}

# hang instance clock pins on the tree through a buffer each. the plan gives, for each instance, its
# pins, the target arrival, the buffer's place and name. the tap is the tree net whose late arrival,
# plus the buffer, lands on the target. each round measures the arrivals again and moves the taps that
# missed by more than tolerance_ps.
# with ::clock_tap_isolation set to 1, each tap also gets an isolation buffer beside the tap net's
# driver, which drives the wire to the buffer at the pins, so that the tree net carries one input pin
# and no long wire. on top-7's tree three lane taps on one first-level trunk net moved the 4,182
# registers below it 30 ps later, and the 57 clock-gate taps moved their 1,280 registers 18 ps more.
proc tap_clock_pins {plan root_net buffer_cell tolerance_ps rounds label {reach_um 100.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set isolate [expr {[info exists ::clock_tap_isolation] && $::clock_tap_isolation}]
  set master [[ord::get_db] findMaster $buffer_cell]
  # the buffer's delay is learned per instance, and the wire to a tap farther off is charged at a rough rate
  set wire_ps_per_um 0.2

  set taps {}
  foreach net [ungated_tree_nets $root_net] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] < 2} continue
    if {[regexp {^clk(macro|gate|lane|skew|iso)_} [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x y
    lappend taps [list [$net getName] [clock_arrival [sta_pin $driver] max] $x $y]
    set tap_xy([$net getName]) [list $x $y]
  }

  dict for {name entry} $plan {
    dict set plan $name delay [expr {$isolate ? 45.0 : 25.0}]
    dict set plan $name tried {}
    dict set plan $name best {}
  }

  for {set round 1} {$round <= $rounds} {incr round} {
    set moved {}
    dict for {name entry} $plan {
      set best [dict get $entry best]
      if {$best ne "" && abs([lindex $best 1] - [dict get $entry target]) <= $tolerance_ps} continue
      set choice ""
      foreach tap $taps {
        lassign $tap net arrival x y
        if {$net in [dict get $entry tried]} continue
        set distance [expr {(abs($x - [dict get $entry x]) + abs($y - [dict get $entry y])) / double($dbu)}]
        if {$distance > $reach_um} continue
        set cost [expr {abs($arrival + [dict get $entry delay] + $wire_ps_per_um * $distance - [dict get $entry target])}]
        if {$choice eq "" || $cost < [lindex $choice 0]} { set choice [list $cost $net $arrival $distance] }
      }
      if {$choice eq ""} continue
      lassign $choice cost net arrival distance
      dict set plan $name tried [concat [dict get $entry tried] [list $net]]
      dict set plan $name tap_arrival $arrival
      dict set plan $name tap_distance $distance
      set buffer [$block findInst [dict get $entry buffer]]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $master [dict get $entry buffer]]
        $buffer setLocation [dict get $entry x] [dict get $entry y]
        $buffer setPlacementStatus PLACED
        set clock_net [odb::dbNet_create $block [dict get $entry buffer]_clock]
        $clock_net setSigType CLOCK
        [$buffer findITerm Y] connect $clock_net
        set inst [$block findInst $name]
        foreach pin [dict get $entry pins] { [$inst findITerm $pin] connect $clock_net }
        if {$isolate} {
          set iso [odb::dbInst_create $block $master clkiso_[dict get $entry buffer]]
          $iso setPlacementStatus PLACED
          set iso_net [odb::dbNet_create $block clkiso_[dict get $entry buffer]_clock]
          $iso_net setSigType CLOCK
          [$iso findITerm Y] connect $iso_net
          [$buffer findITerm A] connect $iso_net
        }
      } elseif {$isolate} {
        [[$block findInst clkiso_[dict get $entry buffer]] findITerm A] disconnect
      } else {
        [$buffer findITerm A] disconnect
      }
      if {$isolate} {
        set iso [$block findInst clkiso_[dict get $entry buffer]]
        $iso setLocation {*}$tap_xy($net)
        [$iso findITerm A] connect [$block findNet $net]
      } else {
        [$buffer findITerm A] connect [$block findNet $net]
      }
      lappend moved $name
    }
    if {![llength $moved]} break
    estimate_parasitics -placement
    set missed 0
    foreach name $moved {
      set entry [dict get $plan $name]
      set arrival [clock_arrival [sta_pin [[$block findInst $name] findITerm [lindex [dict get $entry pins] 0]]] max]
      dict set plan $name delay [expr {$arrival - [dict get $entry tap_arrival] - $wire_ps_per_um * [dict get $entry tap_distance]}]
      dict set plan $name last $arrival
      set best [dict get $entry best]
      if {$best eq "" || abs($arrival - [dict get $entry target]) < abs([lindex $best 1] - [dict get $entry target])} {
        dict set plan $name best [list [lindex [dict get $entry tried] end] $arrival]
      }
      if {abs($arrival - [dict get $entry target]) > $tolerance_ps} { incr missed }
    }
    if {[llength $moved] <= 16} {
      foreach name $moved {
        set entry [dict get $plan $name]
        puts [format "cts: %s round %d, %s from %s, %.1f ps against %.1f ps" $label $round $name \
          [lindex [dict get $entry tried] end] [dict get $entry last] [dict get $entry target]]
      }
    } else {
      puts [format "cts: %s round %d, %d moved, %d still off by more than %.0f ps" $label $round \
        [llength $moved] $missed $tolerance_ps]
    }
  }

  # back to the best tap of each instance
  set changed 0
  dict for {name entry} $plan {
    set best [dict get $entry best]
    if {$best eq ""} { error "cts: no tree net within reach of $name" }
    if {$isolate} {
      set first [$block findInst clkiso_[dict get $entry buffer]]
    } else {
      set first [$block findInst [dict get $entry buffer]]
    }
    set input [$first findITerm A]
    if {[[$input getNet] getName] ne [lindex $best 0]} {
      $input disconnect
      $input connect [$block findNet [lindex $best 0]]
      if {$isolate} { $first setLocation {*}$tap_xy([lindex $best 0]) }
      set changed 1
    }
  }
  if {$changed} { estimate_parasitics -placement }
}

# buffers that hold repair strung in front of a macro input, counted back from the pin
proc hold_buffers_before {iterm} {
  set count 0
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [net_driver $net]] ne ""} {
    set cell [$driver getInst]
    if {![string match hold* [$cell getName]] || ![is_buffer_master [$cell getMaster]]} break
    incr count
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} break
    }
  }
  return $count
}

# clock arrival of each macro against the mean of its launching registers, late and early, and the
# hold buffers on its inputs
proc report_macro_clocks {stage detached} {
  set block [ord::get_db_block]
  dict for {name pins} [group_by_instance $detached] {
    set inst [$block findInst $name]
    set registers [launching_registers $inst $pins]
    set line [format "%s: macro %s" $stage $name]
    foreach side {max min} corner {late early} {
      set arrivals {}
      foreach register $registers { lappend arrivals [clock_arrival $register $side] }
      set macro [clock_arrival [sta_pin [$inst findITerm [lindex $pins 0]]] $side]
      append line [format ", %s %.1f ps against %.1f ps (lead %.1f)" $corner $macro [mean $arrivals] \
        [expr {[mean $arrivals] - $macro}]]
    }
    set buffered 0
    set most 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $pins} continue
      set count [hold_buffers_before $iterm]
      if {$count} { incr buffered }
      set most [expr {max($most, $count)}]
    }
    puts "$line, [llength $registers] registers, hold buffers on $buffered inputs, at most $most an input"
  }
}

# worst clock-pin slew at one corner, and the spread of clock arrivals over the registers whose names match
proc report_clock_quality {stage slew_corner skew_pattern} {
  set scene [list [sta::find_scene $slew_corner]]
  set worst 0.0
  set worst_pin ""
  set inside_late {}
  set inside_early {}
  foreach pin [all_registers -clock_pins] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    if {[string match $skew_pattern [get_full_name $pin]]} {
      lappend inside_late [clock_arrival $pin max]
      lappend inside_early [clock_arrival $pin min]
    }
  }
  puts [format "%s: clock pin slew at %s at most %.1f ps (%s)" $stage $slew_corner $worst $worst_pin]
  if {[llength $inside_late]} {
    puts [format "%s: clock arrival spread over %d registers %s: %.1f ps late, %.1f ps early" $stage \
      [llength $inside_late] $skew_pattern \
      [expr {[tcl::mathfunc::max {*}$inside_late] - [tcl::mathfunc::min {*}$inside_late]}] \
      [expr {[tcl::mathfunc::max {*}$inside_early] - [tcl::mathfunc::min {*}$inside_early]}]]
  }
}

# mean clock arrival at the registers, late at SS and early at FF, which the top hangs a lane's clock
# pin by; written to a file as 'corner side ps' lines
proc report_insertion_delay {stage file} {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend late [clock_arrival $pin max]
    lappend early [clock_arrival $pin min]
  }
  set handle [open $file w]
  puts $handle [format "late %.1f" [mean $late]]
  puts $handle [format "early %.1f" [mean $early]]
  close $handle
  puts [format "%s: insertion delay %.1f ps late, %.1f ps early, over %d registers" $stage \
    [mean $late] [mean $early] [llength $late]]
}

proc read_insertion_delay {file} {
  set handle [open $file]
  set values [dict create {*}[read $handle]]
  close $handle
  return $values
}

# mean late arrival over the top's own registers
proc register_mean_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [clock_arrival $pin max]
  }
  return [mean $arrivals]
}

# hang each lane's clock pin on the register tree through a buffer of its own, at the top's mean
# register arrival less the lane's insertion delay
proc hang_lane_clocks {detached root_net insertion_file buffer_cell tolerance_ps rounds} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set insertion [dict get [read_insertion_delay $insertion_file] late]
  set target [expr {[register_mean_arrival] - $insertion}]
  puts [format "cts: lane clock target %.1f ps, lane insertion delay %.1f ps" $target $insertion]
  set plan {}
  dict for {name pins} [group_by_instance $detached] {
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set inst_box [$inst getBBox]
    # the buffer stands in the band, just off the lane's pin edge
    set offset [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] > ([$inst_box yMin] + [$inst_box yMax]) / 2} {
      set y [expr {[$inst_box yMax] + $offset}]
    } else {
      set y [expr {[$inst_box yMin] - $offset}]
    }
    dict set plan $name [dict create pins $pins target $target x $x y $y \
      buffer clklane_[regsub -all {[^A-Za-z0-9]+} $name _]]
  }
  tap_clock_pins $plan $root_net $buffer_cell $tolerance_ps $rounds "lane clock tap"
}

# each lane's clock pin arrival plus its insertion delay, against the top's mean register arrival
proc report_lane_clocks {stage detached insertion_file} {
  set block [ord::get_db_block]
  set insertion [read_insertion_delay $insertion_file]
  set mean [register_mean_arrival]
  dict for {name pins} [group_by_instance $detached] {
    set pin [sta_pin [[$block findInst $name] findITerm [lindex $pins 0]]]
    set late [expr {[clock_arrival $pin max] + [dict get $insertion late]}]
    puts [format "%s: lane %s registers at %.1f ps against the top's %.1f ps (%+.1f)" $stage $name \
      $late $mean [expr {$late - $mean}]]
  }
}

# skew at each corner and the latencies, in one report file
proc write_clock_report {report corners} {
  file mkdir [file dirname $report]
  file delete $report
  foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> $report
  }
  report_clock_latency -digits 1 >> $report
}

# the clock leaves over a set of registers, brought to one arrival by delay buffers in front of the
# early leaf buffers. the tree builder's skew inside one unit (elig_arb: 57 ps on placement estimates,
# 94 ps on global routes, in top-5) is taken out here: a leaf whose registers arrive more than
# tolerance_ps before the target (the given percentile of the leaves' mean arrivals at the start) gets one buffer
# more in front of it each round. leaves later than the target are left as they are. before_edit and
# after_edit are scripts run around each round's edits (after_edit must bring the parasitics up to
# date). returns the number of buffers inserted.
proc balance_clock_leaves {pattern buffer_cell tolerance_ps percentile rounds before_edit after_edit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set inserted 0
  for {set round 0} {$round <= $rounds} {incr round} {
    # leaves: the buffer that drives each matching register's clock pin
    set leaves [dict create]
    set is_leaf [dict create]
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set driver [net_driver [$clock_pin getNet]]
      if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} continue
      set leaf [$driver getInst]
      if {![dict exists $is_leaf [$leaf getName]]} {
        # a buffer that also drives buffers is a trunk node: a delay in front of it moves its subtree.
        # the tree builder's dummy loads (buffers with nothing on their outputs) don't count.
        set drives_buffers 0
        foreach load [[$clock_pin getNet] getITerms] {
          if {![$load isInputSignal] || ![is_buffer_master [[$load getInst] getMaster]]} continue
          set output [[$load getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set drives_buffers 1
          }
        }
        dict set is_leaf [$leaf getName] [expr {!$drives_buffers}]
      }
      if {![dict get $is_leaf [$leaf getName]]} continue
      dict lappend leaves [$leaf getName] [clock_arrival [sta_pin $clock_pin] max]
    }
    set means {}
    set all {}
    dict for {leaf arrivals} $leaves {
      lappend means [mean $arrivals]
      lappend all {*}$arrivals
    }
    # the target is set once and follows the leaves that get no buffer, since each round's new
    # buffers move the tree's other arrivals by a few ps as well
    if {$round == 0} {
      set means [lsort -real $means]
      set target_start [lindex $means [expr {int($percentile * ([llength $means] - 1))}]]
      set reference [dict create]
      dict for {leaf arrivals} $leaves { dict set reference $leaf [mean $arrivals] }
      set buffered {}
    }
    set drift {}
    dict for {leaf arrivals} $leaves {
      if {$leaf ni $buffered && [dict exists $reference $leaf]} {
        lappend drift [expr {[mean $arrivals] - [dict get $reference $leaf]}]
      }
    }
    set target [expr {$target_start + [mean $drift]}]
    set early {}
    dict for {leaf arrivals} $leaves {
      if {[mean $arrivals] < $target - $tolerance_ps} { lappend early $leaf }
    }
    set buffered [lsort -unique [concat $buffered $early]]
    puts [format "clock leaves %s round %d: %d leaves, registers %.1f to %.1f ps, target %.1f ps, %d early" \
      $pattern $round [dict size $leaves] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target [llength $early]]
    if {$round == $rounds || ![llength $early]} break
    uplevel #0 $before_edit
    foreach leaf $early {
      set leaf_inst [$block findInst $leaf]
      set input [$leaf_inst findITerm A]
      set tree_net [$input getNet]
      # names stay unique over every call of the flow: the tree stage balances twice, the global
      # route once more
      set index $inserted
      while {[$block findInst clkskew_${index}_[regsub -all {[^A-Za-z0-9]+} $leaf _]] ne "NULL"} { incr index }
      set name clkskew_${index}_[regsub -all {[^A-Za-z0-9]+} $leaf _]
      set buffer [odb::dbInst_create $block $master $name]
      lassign [$leaf_inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $tree_net
      [$buffer findITerm Y] connect $net
      incr inserted
    }
    uplevel #0 $after_edit
  }
  return $inserted
}

# the tree builder fills each leaf of a subtree to the same count, so a leaf can take a sink from
# the far side of its subtree: in lane-10 one pending-sum flop hung 19 um from its leaf buffer, with
# a BUFx12 of the same subtree 9 um away, and read 79 ps of clock slew at TT against 60. each such
# sink moves to the nearest leaf buffer below the same parent net, where that halves its distance
proc nearest_leaf_sinks {max_loads min_gain_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer_master [[$iterm getInst] getMaster]]} { set leaf 0; break }
      lappend loads $iterm
    }
    if {!$leaf || [llength $loads] == 0} continue
    set parent "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
    }
    if {$parent eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    dict lappend leaves [$parent getName] [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  set moved 0
  dict for {parent group} $leaves {
    if {[llength $group] < 2} continue
    set count [dict create]
    foreach leaf $group { dict set count [[lindex $leaf 0] getName] [llength [[lindex $leaf 0] getITerms]]}
    set moves {}
    foreach leaf $group {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found px py
        set px [expr {double($px) / $dbu}]
        set py [expr {double($py) / $dbu}]
        set here [expr {abs($px - $x) + abs($py - $y)}]
        set best ""
        set best_distance $here
        foreach other $group {
          lassign $other other_net ox oy
          if {$other_net eq $net} continue
          set distance [expr {abs($px - $ox) + abs($py - $oy)}]
          if {$distance < $best_distance} {
            set best $other_net
            set best_distance $distance
          }
        }
        if {$best ne "" && $best_distance <= 0.5 * $here && $here - $best_distance >= $min_gain_um} {
          lappend moves [list [expr {$here - $best_distance}] $iterm $net $best $here $best_distance]
        }
      }
    }
    foreach move [lsort -real -decreasing -index 0 $moves] {
      lassign $move gain iterm from to here distance
      if {[dict get $count [$to getName]] > $max_loads} continue
      $iterm disconnect
      $iterm connect $to
      dict incr count [$to getName]
      dict incr count [$from getName] -1
      incr moved
      puts [format "cts: [[$iterm getInst] getName] moved from [$from getName] to [$to getName], %.1f um to %.1f um" $here $distance]
    }
  }
  puts "cts: $moved sinks moved to a nearer leaf of their own subtree"
  return $moved
}
