# extracted parasitics of the routed wires. the kit gives one extraction model, read for both corners.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# the instances and their pin nets, and the instances' places and masters, to find what an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict lappend pins [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  return $places
}

# how far the database is routed: detailed wires, global routes only, or not at all
proc routing_state {} {
  if {[grt::have_detailed_route [ord::get_db_block]]} {
    return detailed
  }
  if {[grt::have_routes]} {
    return global
  }
  return placed
}

# parasitics as far as the database is routed. extraction rewrites the wires of the session's
# database: the lane's ECO, extracted in its own session, left the router 812,708 violations after
# its first iteration and a broken net, and 79 when extracted elsewhere. a database still to be routed
# is therefore extracted from its file in another session.
proc eco_parasitics {state spef {database {}}} {
  switch $state {
    detailed {
      if {$database eq {}} {
        extract_routed $spef
      } else {
        exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
          flow/lib/extract_spef.tcl > [file rootname $spef].log 2>@1
        foreach corner {SS FF} {
          read_spef -corner $corner $spef
        }
      }
    }
    global { estimate_parasitics -global_routing }
    placed { estimate_parasitics -placement }
  }
}

proc report_eco_timing {stage} {
  report_stage_timing $stage
  puts [format "%s: hold WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision B: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revision B: [plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the driver of a net behind any buffers
proc source_net {net} {
  set inst [net_driver_inst $net]
  while {$inst ne {} && [string match BUF* [master_of $inst]]} {
    set net [pin_net $inst A]
    set inst [net_driver_inst $net]
  }
  return $net
}

# new cells and nets
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "revision B: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# a cell of the kit, placed at a point in dbu until the new cells are legalized
proc eco_cell {master name point {pins {}}} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "revision B: instance $name exists already"
  }
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "revision B: no cell $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    connect_pin $inst $pin $net
  }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision B: [master_of $inst] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# AND of nets, by the widest gates first; returns the output net
proc and_tree {nets prefix} {
  set index 0
  while {[llength $nets] > 1} {
    set width [expr {min(5, [llength $nets])}]
    set inputs [lrange $nets 0 [expr {$width - 1}]]
    set nets [lrange $nets $width end]
    set master [dict get {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1} $width]_ASAP7_75t_R
    set output [eco_net ${prefix}_$index]
    set pins [dict create Y $output]
    foreach pin {A B C D E} net $inputs {
      if {$net ne {}} {
        dict set pins $pin $net
      }
    }
    eco_cell $master ${prefix}_and_$index $::eco_point $pins
    lappend nets $output
    incr index
  }
  return [lindex $nets 0]
}

# a scan flop on the clock leaf of a neighbouring flop, spliced into its chain just ahead of it: the
# new flop takes the neighbour's SI and scan enable, and its QN becomes the neighbour's SI
proc eco_scan_flop {name neighbour d_net qn_net} {
  set flop [eco_cell SDFHx1_ASAP7_75t_L $name $::eco_point]
  connect_pin $flop CLK [pin_net $neighbour CLK]
  connect_pin $flop SE [pin_net $neighbour SE]
  connect_pin $flop SI [pin_net $neighbour SI]
  connect_pin $flop D $d_net
  connect_pin $flop QN $qn_net
  connect_pin $neighbour SI $qn_net
  return $flop
}

# the scan flop whose centre lies nearest a point, on a clock leaf (a net that a clock buffer drives),
# with a scan enable net below the fanout limit
proc nearest_scan_flop {point clock_pattern} {
  lassign $point x y
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [master_of $inst]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match $clock_pattern [$clock getName]]} continue
    set leaf_driver [net_driver_inst $clock]
    if {$leaf_driver eq {} || ![string match BUF* [master_of $leaf_driver]]} continue
    if {[llength [signal_loads [pin_net $inst SE]]] >= $::max_fanout} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "revision B: no scan flop on a leaf of $clock_pattern"
  }
  return $best
}

# the chain list of revision A with the new flop entered ahead of its neighbour
proc write_chain_list {source target flop neighbour} {
  set handle [open $source]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set position [lsearch -exact -index 2 $lines [plain_name $neighbour]]
  if {$position < 0} {
    error "revision B: [plain_name $neighbour] is in no chain of $source"
  }
  lassign [lindex $lines $position] chain clock
  set lines [linsert $lines $position [list $chain $clock [plain_name $flop]]]
  set handle [open $target w]
  puts $handle [join $lines "\n"]
  close $handle
}

# the cells that are new or changed master are legalized; every other cell keeps its place
proc place_changed {places_before} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    if {[lindex [dict get $places_before $name] end] ne [master_of $inst]} continue
    dict set held $name [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name entry} $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  check_placement -verbose
}

# the cells with a connection that the snapshot of the pins lacks: new cells and rewired ones
proc rewired_insts {pins_before} {
  set block [ord::get_db_block]
  set rewired [dict create]
  dict for {name pins} [net_pins] {
    set before {}
    if {[dict exists $pins_before $name]} {
      set before [dict get $pins_before $name]
    }
    foreach pin $pins {
      if {$pin ni $before} {
        dict set rewired [lindex $pin 0] 1
      }
    }
  }
  set insts {}
  foreach name [dict keys $rewired] {
    lappend insts [$block findInst $name]
  }
  return $insts
}

# the repair may change only the given cells, and the signal nets among them alone (a net between
# blocks is left out, since it has no cell to change). everything
# else is marked dont_touch until it ends: the resizer stops with an error (RSZ-3006) when it
# would buffer a net in front of a dont_touch load, so no net with such a load is left free.
proc repair_within {insts} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $insts {
    dict set free $inst 1
  }
  set free_nets 0
  foreach net [$block getNets] {
    set own [expr {[$net getSigType] eq "SIGNAL"}]
    set cells 0
    foreach iterm [$net getITerms] {
      if {!$own} break
      set own [dict exists $free [$iterm getInst]]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        incr cells
      }
    }
    if {$own && $cells > 0} {
      dict set free $net 1
      incr free_nets
    }
  }
  puts "revision B: repair of [llength $insts] cells and $free_nets nets"
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[dict exists $free $object] || [$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
  }
  repair_design
  repair_timing -setup -max_passes $::eco_repair_passes
  repair_timing -hold -hold_margin $::hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# cells added, removed, moved and resized, and flops added, since a snapshot of the places
proc eco_changes {places_before} {
  set counts [dict create added 0 removed 0 moved 0 resized 0 flops 0]
  set after [inst_places]
  dict for {name place} $after {
    if {![dict exists $places_before $name]} {
      dict incr counts added
      if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [lindex $place end]]} {
        dict incr counts flops
      }
      continue
    }
    set old [dict get $places_before $name]
    if {[lrange $old 0 end-1] ne [lrange $place 0 end-1]} {
      dict incr counts moved
    }
    if {[lindex $old end] ne [lindex $place end]} {
      dict incr counts resized
    }
  }
  dict for {name place} $places_before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

proc check_budget {stage counts cell_budget flop_budget} {
  set cells [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts moved] + [dict get $counts resized]}]
  puts [format "%s: %d cells added, %d removed, %d moved, %d resized, %d flops added" $stage \
    [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized] \
    [dict get $counts flops]]
  if {$cells > $cell_budget || [dict get $counts flops] > $flop_budget} {
    error "$stage: $cells cells and [dict get $counts flops] flops changed, over this level's share of $cell_budget and $flop_budget"
  }
}

# every net whose pins changed, or whose cells moved or changed master, loses its wires
proc destroy_changed_wires {pins_before places_before} {
  set pins_after [net_pins]
  set places_after [inst_places]
  set changed [dict create]
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set changed $name 1
    }
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set before {}
    if {[dict exists $pins_before $name]} {
      set before [lsort [dict get $pins_before $name]]
    }
    set after {}
    if {[dict exists $pins_after $name]} {
      set after [lsort [dict get $pins_after $name]]
    }
    set dirty [expr {$before ne $after}]
    foreach pin $after {
      if {$dirty} break
      if {[dict exists $changed [lindex $pin 0]]} {
        set dirty 1
      }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# a detailed route in sessions of its own, each started afresh after a pin without access
proc route_in_sessions {source target reports {preload {}}} {
  set command [list env ROUTE_DB=$source ROUTE_OUT=$target ROUTE_REPORTS=$reports]
  if {$preload ne {}} {
    lappend command LD_PRELOAD=$preload
  }
  lappend command openroad -no_init -no_splash -exit flow/lib/repair_route.tcl
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
      return
    }
    set status [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $status != 3} {
      error $message
    }
  }
  error "route: pins without access after three sessions"
}

# the opening of an ECO on a routed database: timing before, the snapshots that tell what the edits
# touch, and the incremental global route started before any edit
proc open_eco {source_db} {
  set ::started [clock seconds]
  open_routing_stage $source_db
  file mkdir $::build_dir/reports
  set ::routing [routing_state]
  puts "revision B: $source_db, routing $::routing"
  if {$::routing ne "detailed" && ![info exists ::env(ECO_TRIAL)]} {
    error "revision B: $source_db has no detailed routes; a trial on it needs ECO_TRIAL=1"
  }
  eco_parasitics $::routing $::build_dir/revision_a.spef $source_db
  report_eco_timing revision_b_before
  set ::pins_before [net_pins]
  set ::places_before [inst_places]
  if {$::routing ne "placed"} {
    global_route -start_incremental
  }
  eco_step opened
}

proc eco_step {name} {
  puts [format "revision B: %s at %d s" $name [expr {[clock seconds] - $::started}]]
}

# legalizing, repair within the level's share of the limits, and routing as far as the source was
# routed. a source routed less far (a trial) is written as revision_b_trial.odb, never as route.odb.
proc close_eco {source_db flop neighbour} {
  set reports $::build_dir/reports
  place_changed $::places_before
  eco_step placed

  # new nets have neither wires nor guides yet, so every net is estimated from placement here
  estimate_parasitics -placement
  repair_within [rewired_insts $::pins_before]
  place_changed $::places_before
  global_connect
  check_budget revision_b [eco_changes $::places_before] $::eco_cell_budget $::eco_flop_budget
  eco_step repaired

  puts "revision B: wires of [destroy_changed_wires $::pins_before $::places_before] nets removed"
  if {$::routing ne "placed"} {
    global_route -end_incremental -congestion_report_file $reports/revision_b_congestion.rpt
    eco_step "globally routed"
  }
  write_chain_list [file dirname $source_db]/scan_chains.txt $::build_dir/scan_chains.txt $flop $neighbour
  if {$::routing eq "detailed"} {
    save_stage revision_b_placed
    route_in_sessions $::build_dir/revision_b_placed.odb $::build_dir/route.odb $reports/revision_b
    eco_step routed
  } else {
    save_stage revision_b_trial
  }
  eco_step saved

  # the routed database is extracted in a session of its own, since extraction rewrites its wires
  if {$::routing eq "detailed"} {
    eco_parasitics $::routing $::build_dir/revision_b.spef $::build_dir/route.odb
  } else {
    eco_parasitics $::routing $::build_dir/revision_b.spef
  }
  report_eco_timing revision_b
  report_design_area
  eco_step done
}
