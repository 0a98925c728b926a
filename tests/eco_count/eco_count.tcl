# cells added, removed, moved and resized, and flops added, between the databases before and after an
# ECO, by instance name. the lane's figures count once for each copy that the top places.
set cell_limit 300
set flop_limit 9
set designs {lane update_lane mcs mcs_top}
set flop_masters {DFF* SDF* ASYNC_DFF* DHL* DLL*}

set levels {lane mcs}
if {[info exists ::env(ECO_COUNT_LEVELS)]} {
  set levels $::env(ECO_COUNT_LEVELS)
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc is_flop {master} {
  foreach pattern $::flop_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# name -> {master x y orient}, fill left out: the final stage places it anew
proc read_cells {level side} {
  set variable ECO_COUNT_[string toupper $level]_[string toupper $side]
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    fail "$level $side: no database given ($variable)"
  }
  set file $::env($variable)
  if {![file readable $file]} {
    fail "$level $side: $file cannot be read"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$level $side: $file cannot be read ($message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$level $side: $file holds no design"
  }
  set block [$chip getBlock]
  set design [dict get $::designs $level]
  if {[$block getName] ne $design} {
    fail "$level $side: $file holds [$block getName], not $design"
  }
  set cells [dict create]
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master getName] eq "update_lane"} {
      incr lanes
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return [list $cells $lanes]
}

proc compare {before after} {
  set added 0
  set removed 0
  set moved 0
  set resized 0
  set flops 0
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      incr added
      if {[is_flop [lindex $cell 0]]} {
        incr flops
      }
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      incr moved
    }
    if {[lindex $old 0] ne [lindex $cell 0]} {
      incr resized
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [dict create added $added removed $removed moved $moved resized $resized flops $flops]
}

if {[llength $levels] == 0} {
  fail "no level to count"
}
foreach level $levels {
  if {![dict exists $designs $level]} {
    fail "unknown level $level"
  }
}
foreach level {lane mcs} {
  if {$level ni $levels} {
    puts "note: $level not counted (ECO_COUNT_LEVELS is $levels)"
  }
}

# counts
set rows {}
set lane_copies 8
if {"mcs" in $levels} {
  lassign [read_cells mcs before] mcs_before lanes_before
  lassign [read_cells mcs after] mcs_after lane_copies
  if {$lane_copies == 0} {
    fail "mcs after: no lane placed"
  }
  dict set rows mcs [compare $mcs_before $mcs_after]
  dict set rows mcs copies 1
  unset mcs_before mcs_after
}
if {"lane" in $levels} {
  lassign [read_cells lane before] lane_before
  lassign [read_cells lane after] lane_after
  dict set rows lane [compare $lane_before $lane_after]
  dict set rows lane copies $lane_copies
}

# table
# every cell touched counts: added, removed, moved or resized
set format "%-6s %6s %6s %8s %6s %8s %12s %8s %7s"
puts [format $format level copies added removed moved resized "flops added" cells flops]
set total_cells 0
set total_flops 0
foreach level {lane mcs} {
  if {![dict exists $rows $level]} continue
  set row [dict get $rows $level]
  set copies [dict get $row copies]
  set cells [expr {$copies * ([dict get $row added] + [dict get $row removed] + [dict get $row moved] + [dict get $row resized])}]
  set flops [expr {$copies * [dict get $row flops]}]
  puts [format $format $level $copies [dict get $row added] [dict get $row removed] [dict get $row moved] \
    [dict get $row resized] [dict get $row flops] $cells $flops]
  incr total_cells $cells
  incr total_flops $flops
}
puts [format $format total {} {} {} {} {} {} $total_cells $total_flops]

set failed 0
if {$total_cells > $cell_limit} {
  puts "FAIL cells: $total_cells over $cell_limit"
  set failed 1
} else {
  puts "PASS cells: $total_cells of $cell_limit"
}
if {$total_flops > $flop_limit} {
  puts "FAIL flops: $total_flops over $flop_limit"
  set failed 1
} else {
  puts "PASS flops: $total_flops of $flop_limit"
}
exit $failed
