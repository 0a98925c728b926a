# the slews and loads over their limits on the extracted wires of a routed level, repaired on those
# nets alone. the slew repair on global routes leaves nets that the detailed route lengthens:
# lane-11 held six slews at SS up to 385 ps against 320, all on one buffer's net of ten loads across
# 21 x 34 um, and one load of 23.6 fF against 23.04 on a gate 40 um from its loads.
#
# the ECO keeps to the pattern that routed the lane's revision B in three iterations: the routed
# database and its extracted parasitics, the incremental global route opened before any edit, the
# new and resized cells legalized around the rest, and the wires of the changed nets alone removed
# and routed again. a repair over the whole level on placement estimates (18 cells, 12 of them hold
# buffers that the extracted wires did not need) left the router 3,669 violations after its first
# iteration, and was not kept. the resizer's repair_design cannot do this one: it judges a net by its
# own estimate, not by the extracted wires, and left lane-11's failing net as it was.
#
# the worst pin is repaired first, on the extracted parasitics, which stay valid for a net whose
# driver is resized in place: the driver takes the smallest stronger cell of its kind (same function
# and pins, any threshold voltage) that brings the net under the limit. a driver with no such cell
# gets a buffer beside it for all its loads. the loop ends when the worst pin is a twentieth under
# its limit. OpenSTA's list of violators (report_check_types -violators, and the count) misses
# capacitance that its own report of the worst pin shows (lane-11's 23.94 fF against 23.04 at FF),
# so only the worst pin of each check is read.
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/lib/eco.tcl
open_routing_stage $::env(ELECTRICAL_SOURCE)
set_thread_count $route_threads
set reports $build_dir/reports
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/repair_before.spef
}
if {[routing_state] ne "detailed"} {
  error "repair electrical: $::env(ELECTRICAL_SOURCE).odb has no detailed routes"
}

set margin 0.05
set fix_limit 40
set block [ord::get_db_block]

# the worst pin of a check (slew or capacitance), as {pin value limit}
proc worst_pin {check} {
  sta::redirect_string_begin
  report_check_types -max_$check -verbose
  set text [sta::redirect_string_end]
  set label [expr {$check eq "slew" ? "slew" : "capacitance"}]
  if {![regexp -line {^Pin (\S+) } $text -> pin] ||
      ![regexp -line "^max $label\\s+(-?\[0-9.\]+)\$" $text -> limit] ||
      ![regexp -line "^$label\\s+(-?\[0-9.\]+)\$" $text -> value]} {
    error "repair electrical: unread report of the worst $check: $text"
  }
  return [list $pin $value $limit]
}

proc over_margin {worst} {
  lassign $worst pin value limit
  return [expr {$value > (1.0 - $::margin) * $limit}]
}

proc over_limit {worst} {
  lassign $worst pin value limit
  return [expr {$value > $limit}]
}

proc pin_db_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "repair electrical: no pin $name"
  }
  return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

# stronger cells of a master's kind: same name up to its drive, the kit's three threshold voltages,
# in the libraries and not barred, by area
proc stronger_cells {master} {
  if {![regexp {^([A-Z0-9]+)x(p?[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach candidate [[ord::get_db] getLibs] {
    foreach cell [$candidate getMasters] {
      set name [$cell getName]
      if {![regexp "^${kind}x(p?\[0-9\]+)f?_ASAP7_75t_(R|L|SL)\$" $name]} continue
      if {$name eq [$master getName] || ![llength [get_lib_cells -quiet */$name]]} continue
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} { set barred 1 }
      }
      set cell_area [expr {[$cell getWidth] * [$cell getHeight]}]
      if {$barred || $cell_area < $area} continue
      lappend found [list $cell_area $name]
    }
  }
  set names {}
  foreach entry [lsort -real -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# the driving cell pin of a net, or nothing where a port or a hardened block drives it
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return {}
      }
      return $iterm
    }
  }
  return {}
}

# the net is repaired when the worst pin of the check lies elsewhere or within the margin
proc net_repaired {net check} {
  set worst [worst_pin $check]
  return [expr {![over_margin $worst] || [pin_db_net [lindex $worst 0]] ne $net}]
}

# nothing over a limit: the caller keeps the database (exit status 4)
if {![over_limit [worst_pin slew]] && ![over_limit [worst_pin capacitance]]} {
  puts "repair electrical: no pin over the slew or capacitance limit"
  exit 4
}
set pins_before [net_pins]
set places_before [inst_places]
global_route -start_incremental
set fixes 0
set buffered {}
foreach check {slew capacitance} {
  while {[over_margin [set worst [worst_pin $check]]]} {
    lassign $worst pin value limit
    set net [pin_db_net $pin]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [incr fixes] > $fix_limit} {
      puts "repair electrical: $check $value at $pin (limit $limit) left as it is"
      break
    }
    set driver [net_driver_iterm $net]
    if {$driver eq {}} {
      puts "repair electrical: $check $value at $pin (limit $limit) on a net that a port or a block drives, left as it is"
      break
    }
    set inst [$driver getInst]
    # a buffered net keeps the extracted wires of the whole net until it is routed again, so the
    # check's worst pin stays there; the loop ends and the report after the route judges it
    if {[$inst getName] in $buffered} {
      puts "repair electrical: $check $value at $pin (limit $limit) read from the wires before its buffer; this check ends here"
      break
    }
    set original [[$inst getMaster] getName]
    set done 0
    foreach name [stronger_cells [$inst getMaster]] {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$name] 0]
      if {[net_repaired $net $check]} {
        puts "repair electrical: $check $value at $pin (limit $limit): [$inst getName] $original -> $name"
        set done 1
        break
      }
    }
    if {!$done} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
      set location [$inst getLocation]
      set buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_[regsub {^.*_} $original {}]] 0]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name electrical_buffer_$fixes -net_name electrical_net_$fixes
      puts "repair electrical: $check $value at $pin (limit $limit): no stronger [$inst getName] ($original) serves; electrical_buffer_$fixes buffers [$net getName]"
      lappend buffered [$inst getName]
    }
  }
}
place_changed $places_before
global_connect
set counts [eco_changes $places_before]
puts [format "repair electrical: %d cells added, %d removed, %d moved, %d resized" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized]]
if {[dict get $counts added] + [dict get $counts resized] == 0} {
  error "repair electrical: nothing changed on the pins over a limit"
}
puts "repair electrical: wires of [destroy_changed_wires $pins_before $places_before] nets removed"
global_route -end_incremental -congestion_report_file $reports/repair_electrical_congestion.rpt
write_db $build_dir/repair_placed.odb
