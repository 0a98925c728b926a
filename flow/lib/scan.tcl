proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

proc read_synchronizers {file} {
  set names {}
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne {}} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

# a scan flop as {inst x y}, by the centre of its box
proc flop_entry {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order a set of flops as a loop that climbs one half of their span and comes down the other, so that
# both ends lie at the same edge. each band is crossed in alternate directions.
proc serpentine {flops band_height} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
          climb {1 0} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set band_keys [lsort -integer [expr {$climb ? "-increasing" : "-decreasing"}] [dict keys $bands]]
    # the climbing half ends east, where the descending half starts
    set eastward [expr {$climb ? ([llength $band_keys] % 2 == 1) : 1}]
    foreach key $band_keys {
      set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -integer $direction -index 1 [dict get $bands $key]] {
        lappend order [lindex $flop 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# flops grouped by the clock net at their pin, so that a chain stays inside one gate's leaf for as
# long as it can and shift paths see the skew of one subtree; the groups follow each other from
# west to east by their mean position, and each is laid as a serpentine
proc leaf_order {flops band_height} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set members [lindex $entry 1]
    if {[llength $members] < 2} {
      lappend order [lindex $members 0 0]
    } else {
      lappend order {*}[serpentine $members $band_height]
    }
  }
  return $order
}

# a port's constant driver, directly or through its port buffer
proc constant_load {port} {
  set net [$port getNet]
  set iterm [driver $net]
  if {$iterm eq {}} {
    return [list $port $net]
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return [list $port $net]
  }
  if {[string match BUF* $master]} {
    set input [$inst findITerm A]
    set source [driver [$input getNet]]
    if {$source eq {} || [string match TIE* [[[$source getInst] getMaster] getName]]} {
      return [list $input [$input getNet]]
    }
  }
  error "[$port getName] is driven by [$inst getName] ($master), not by a constant"
}

# string the flops from a start net to the load of an output port, and remove the port's tie cell.
# returns the SI wire length in dbu.
proc stitch_chain {block start_net start_box order scan_out chain_file label} {
  set previous_net $start_net
  set previous_point $start_box
  set wire_length 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set box [$inst getBBox]
    set wire_length [expr {$wire_length + abs([$box xMin] - [$previous_point xMin]) + abs([$box yMin] - [$previous_point yMin])}]
    set previous_net [[$inst findITerm QN] getNet]
    set previous_point $box
    puts $chain_file "$label [string map {\\ {}} [$inst getName]]"
  }
  lassign [constant_load $scan_out] load constant_net
  $load disconnect
  $load connect $previous_net
  set box [$scan_out getBBox]
  set wire_length [expr {$wire_length + abs([$box xMin] - [$previous_point xMin]) + abs([$box yMin] - [$previous_point yMin])}]
  set tie [driver $constant_net]
  if {$tie ne {} && [llength [$constant_net getITerms]] == 1 && [llength [$constant_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $constant_net
  }
  return $wire_length
}
