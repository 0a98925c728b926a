# the level under check, lane or mcs, from CHECK_LEVEL
proc level_settings {} {
  if {![info exists ::env(CHECK_LEVEL)] || $::env(CHECK_LEVEL) ni {lane mcs}} {
    error "CHECK_LEVEL must name the level under check, lane or mcs"
  }
  uplevel #0 [list source flow/$::env(CHECK_LEVEL)/setup.tcl]
}

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed} {
    exit 1
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# database from PREFIX_DB, damaged by the bad case in PREFIX_CASE if one is given
proc open_design {prefix default} {
  set database $default
  if {[info exists ::env(${prefix}_DB)]} {
    set database $::env(${prefix}_DB)
  }
  read_db $database
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  if {[info exists ::env(${prefix}_CASE)]} {
    uplevel #0 [list source $::env(${prefix}_CASE)]
  }
  return $database
}

# a bad case may name another list in ::synchronizer_file
proc read_synchronizers {} {
  set file $::build_dir/synchronizers.txt
  if {[info exists ::synchronizer_file]} {
    set file $::synchronizer_file
  }
  set handle [open $file]
  set synchronizers {}
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set synchronizers $name 1
  }
  close $handle
  return $synchronizers
}

# flop at a position of a scan chain, counted from its scan_in along SI and QN; a lane on the way
# is passed from its scan_in to its scan_out and not counted
proc chain_flop {chain position} {
  set port [$::block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    set port [$::block findBTerm scan_in]
  }
  set net [$port getNet]
  set step 1
  while {$step <= $position} {
    set flop {}
    set lane {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set flop [$iterm getInst]
      } elseif {$pin eq "scan_in" && [[[$iterm getInst] getMaster] isBlock]} {
        set lane [$iterm getInst]
      }
    }
    if {$flop ne {}} {
      set net [[$flop findITerm QN] getNet]
      incr step
    } elseif {$lane ne {}} {
      set net [[$lane findITerm scan_out] getNet]
    } else {
      error "chain $chain has no flop at position $step"
    }
  }
  return $flop
}
