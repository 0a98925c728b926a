# analysis, not a stage: register leaves of a clock tree, and their split by location. sourced after
# flow/lib/clock_tree.tcl. lane-8 split every register leaf wider than 20 um after the tree builder
# (split_clock_leaves on the leaves whose sink_span exceeds 20), and lane-9 split the leaves over 40 ps
# at SS on extracted wires in the repair stage's edit session (commit 78878ad). neither run converged
# in detailed routing, so the lane's flow calls neither.

# register leaves: clock nets that a buffer drives and whose every load is a register's clock pin
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [is_buffer_master $master] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        set loads 0
        break
      }
      incr loads
    }
    if {$loads > 1} { lappend leaves $net }
  }
  return $leaves
}

# register leaves whose worst clock pin slew at a corner exceeds limit_ps
proc slow_clock_leaves {corner limit_ps} {
  set scene [list [sta::find_scene $corner]]
  set slow {}
  foreach net [register_leaves] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach vertex [[sta_pin $iterm] vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scene max 0 3]
          if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
      }
    }
    if {$worst > $limit_ps} { lappend slow $net }
  }
  return $slow
}

# each leaf's registers, cut at the median of the longer side until every group spans at most span_um
# (half-perimeter). the group nearest the leaf buffer stays on it, and each other group gets a copy of
# that buffer on the same input net, at the group's centre, so the registers keep their depth and
# cell. returns the number of copies.
proc split_clock_leaves {nets span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  foreach net $nets {
    set driver [net_driver $net]
    set leaf [$driver getInst]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm; break }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set groups [split_sinks $sinks $span_um]

    lassign [$driver getAvgXY] found leaf_x leaf_y
    set leaf_x [expr {$leaf_x / double($dbu)}]
    set leaf_y [expr {$leaf_y / double($dbu)}]
    set nearest 0
    set best Inf
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [sink_centre [lindex $groups $i]] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $i
      }
    }

    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} continue
      set group [lindex $groups $i]
      set base [regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]
      set index $copies
      while {[$block findInst clkleaf_${index}_$base] ne "NULL"} { incr index }
      set name clkleaf_${index}_$base
      set copy [odb::dbInst_create $block [$leaf getMaster] $name]
      lassign [sink_centre $group] x y
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_clock]
      $copy_net setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      incr copies
    }
  }
  return $copies
}

proc sink_span {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc sink_centre {sinks} {
  return [list [mean [lmap sink $sinks { lindex $sink 1 }]] [mean [lmap sink $sinks { lindex $sink 2 }]]]
}

proc split_sinks {sinks span_um} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $span_um} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_um] [split_sinks [lrange $sorted $half end] $span_um]]
}
