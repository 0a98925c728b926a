# one level's copy for a bad case of the ECO count: the level's before database, damaged by the
# case's damage_LEVEL proc if it has one, written to ECO_CASE_COPY, then handed as a file to its
# damage_LEVEL_file proc if it has one
set level $::env(ECO_CASE_LEVEL)
set copy $::env(ECO_CASE_COPY)
read_db $::env(ECO_COUNT_[string toupper $level]_BEFORE)
set block [ord::get_db_block]
set db [ord::get_db]

proc standard_cells {count} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[llength $cells] == $count} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
  }
  if {[llength $cells] < $count} {
    error "only [llength $cells] standard cells to damage"
  }
  return $cells
}

proc add_cells {count master prefix} {
  set core [$::block getCoreArea]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
}

proc move_cells {count} {
  set step [[[lindex [$::block getRows] 0] getSite] getWidth]
  foreach inst [standard_cells $count] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
  }
}

proc remove_cells {count} {
  foreach inst [standard_cells $count] {
    odb::dbInst_destroy $inst
  }
}

# each cell swapped for its twin of the other threshold voltage
proc resize_cells {count} {
  foreach inst [standard_cells $count] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin] == 0} {
      regsub {_ASAP7_75t_[LS]+$} $name _ASAP7_75t_R twin
    }
    $inst swapMaster [$::db findMaster $twin]
  }
}

source $::env(ECO_CASE)
if {[info commands damage_$level] ne {}} {
  damage_$level
}
write_db $copy
if {[info commands damage_${level}_file] ne {}} {
  damage_${level}_file $copy
}
