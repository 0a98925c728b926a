# a scan flop whose name matches a pattern replaced by a plain flop of the same name and nets
proc plain_flop {pattern} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      set flop $inst
      break
    }
  }
  if {![info exists flop]} {
    error "no scan flop matches $pattern"
  }
  set name [$flop getName]
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] ${name}_plain]
  foreach pin {CLK D QN} {
    [$plain findITerm $pin] connect [[$flop findITerm $pin] getNet]
  }
  $plain setLocation {*}[$flop getLocation]
  $plain setPlacementStatus PLACED
  odb::dbInst_destroy $flop
  $plain rename $name
  return $plain
}

# the flops at positions k and k + 1 of a chain trade places
proc swap_chain_flops {chain position} {
  set first [chain_flop $chain $position]
  set second [chain_flop $chain [expr {$position + 1}]]
  set third [chain_flop $chain [expr {$position + 2}]]
  set before [[$first findITerm SI] getNet]
  foreach flop [list $first $second $third] {
    [$flop findITerm SI] disconnect
  }
  [$second findITerm SI] connect $before
  [$first findITerm SI] connect [[$second findITerm QN] getNet]
  [$third findITerm SI] connect [[$first findITerm QN] getNet]
}

# the pin that a chain's last flop drives toward its scan_out: the port or its buffer's input
proc port_load {chain} {
  set port [$::block findBTerm scan_out\[$chain\]]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $port
}

# flops of a chain in order, up to the one that drives its port load
proc chain_flops {chain} {
  set end [[port_load $chain] getNet]
  set flops {}
  while {[llength $flops] == 0 || [[[lindex $flops end] findITerm QN] getNet] ne $end} {
    lappend flops [chain_flop_after $chain [lindex $flops end]]
  }
  return $flops
}

# the next flop of a chain after a flop, or its first flop after the scan input and any lane
proc chain_flop_after {chain flop} {
  if {$flop eq {}} {
    return [chain_flop $chain 1]
  }
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "chain $chain ends after [$flop getName]"
}

# the last count flops of one chain moved to the end of another
proc move_chain_tail {from to count} {
  set from_flops [chain_flops $from]
  set to_flops [chain_flops $to]
  set from_load [port_load $from]
  set to_load [port_load $to]
  set tail_first [lindex $from_flops end-[expr {$count - 1}]]
  set cut [[$tail_first findITerm SI] getNet]
  set from_end [[[lindex $from_flops end] findITerm QN] getNet]
  set to_end [[[lindex $to_flops end] findITerm QN] getNet]

  # the tail hangs on the other chain's last flop, and each port load follows its chain's new end
  foreach pin [list $from_load $to_load [$tail_first findITerm SI]] {
    $pin disconnect
  }
  $from_load connect $cut
  $to_load connect $from_end
  [$tail_first findITerm SI] connect $to_end
}
