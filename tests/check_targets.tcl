source tests/lib/check.tcl

# the lane's figures come from a second session on the lane's database, which prints them as
# "lane KEY VALUES" lines; the bad case is sourced in both sessions, where ::part names the level
set part mcs
if {[info exists ::env(TARGETS_PART)]} {
  set part $::env(TARGETS_PART)
}
source flow/$part/setup.tcl
source flow/lib/flow.tcl
set_thread_count 4

# the skew target belongs to the arbitration loop budget, which is set at SS
read_timing_libs SS
if {$part eq "lane"} {
  set default_db build/lane/final.odb
  if {[info exists ::env(TARGETS_LANE_DB)]} {
    set default_db $::env(TARGETS_LANE_DB)
  }
  set ::env(TARGETS_DB) $default_db
}
set database [open_design TARGETS build/mcs/final.odb]
set floorplan_log [file join [file dirname $database] logs floorplan.log]
set log_variable [expr {$part eq "lane" ? "TARGETS_LANE_FLOORPLAN_LOG" : "TARGETS_FLOORPLAN_LOG"}]
if {[info exists ::env($log_variable)]} {
  set floorplan_log $::env($log_variable)
}

# cell census
# taps, fillers and decaps are physical cells only, so they count toward neither the SLVT share nor the logic area.
set cells 0
set slvt 0
set unknown {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    } elseif {![string match *_ASAP7_75t_L $name] && ![string match *_ASAP7_75t_R $name]} {
      lappend unknown $name
    }
  }
}

# floorplan record of this database's outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set line ""
if {[file readable $floorplan_log]} {
  set handle [open $floorplan_log]
  foreach text [split [read $handle] "\n"] {
    if {[regexp {^floorplan: (die )?[0-9.]+ x [0-9.]+ um, cells} $text]} {
      set line $text
    }
  }
  close $handle
}
set start {}
if {![regexp {^floorplan: (?:die )?([0-9.]+) x ([0-9.]+) um, cells ([0-9.]+) um2, (?:bank|macros and lanes) ([0-9.]+) um2, ([0-9.]+)% of the core at synthesis$} \
    $line -> log_width log_height start_cells start_macros log_share]} {
  set start_text "no floorplan line in $floorplan_log"
} elseif {abs(round($log_width * $dbu) - [$die dx]) > 1 || abs(round($log_height * $dbu) - [$die dy]) > 1 ||
          abs($start_macros - $macro_area) > 0.5} {
  set start_text [format "%s is from another floorplan (die %s x %s um, macros %s um2), this die is %.3f x %.3f um with %.1f um2 of macros" \
    $floorplan_log $log_width $log_height $start_macros [um [$die dx]] [um [$die dy]] $macro_area]
} else {
  set start [list $start_cells $start_macros [expr {100.0 * ($start_cells + $start_macros) / $core_area}]]
  set start_text [format "%.1f%% of the core at the floorplan (%.1f um2 of cells, %.1f um2 of macros)" \
    [lindex $start 2] $start_cells $start_macros]
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
# the lane's clock port is timed as the top drives it, without a driving cell of its own
if {$part eq "lane"} {
  set ::lane_views 1
}
read_sdc [lindex $sdc_func 0]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# clock arrival at the registers
# derates are taken off and every pin's late arrival is used, so the spread is the tree's own skew.
# on-chip variation of the clock paths is timed apart, with pessimism removal, by sign-off.
unset_timing_derate
proc register_arrivals {clock} {
  set arrivals {}
  set options [expr {$clock eq "all" ? {} : [list -clock $clock]}]
  foreach pin [all_registers {*}$options -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    # an unclocked pin reads an arrival of 0
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength [get_property $pin clocks]] == 0} {
      set arrival unknown
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  return $arrivals
}

# summary of arrivals: count, unknown, earliest, latest, mean
proc arrival_summary {arrivals} {
  set timed [lsearch -all -inline -not -index 1 $arrivals unknown]
  set values {}
  foreach entry $timed {
    lappend values [lindex $entry 1]
  }
  if {[llength $values] == 0} {
    return [list [llength $arrivals] [llength $arrivals] 0 0 0]
  }
  set values [lsort -real $values]
  return [list [llength $arrivals] [expr {[llength $arrivals] - [llength $timed]}] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
}

if {$part eq "lane"} {
  puts "lane census $cells $slvt [llength $unknown] [lrange [lsort -unique $unknown] 0 2]"
  puts "lane start [expr {[llength $start] ? [list [lindex $start 2] [expr {[lindex $start 0] + [lindex $start 1]}]] : "none 0"}] $start_text"
  # every register of the lane, so that one left without a clock counts as one without an arrival
  puts "lane arrivals [arrival_summary [register_arrivals all]] $parasitics"
  exit 0
}

# lane session
set lane_output ""
set lane_status [catch {exec env TARGETS_PART=lane openroad -no_init -no_splash -exit tests/check_targets.tcl 2>@1} lane_output]
set lane {}
foreach text [split $lane_output "\n"] {
  if {[regexp {^lane (census|start|arrivals) (.*)$} $text -> key values]} {
    dict set lane $key $values
  }
}
if {$lane_status || [dict size $lane] != 3} {
  puts [join [lrange [split $lane_output "\n"] end-10 end] "\n"]
  error "no figures from the lane's database"
}
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "update_lane"} {
    incr lane_count
  }
}

# slvt share over both levels, each lane counted once for every copy
lassign [dict get $lane census] lane_cells lane_slvt lane_unknown
set all_cells [expr {$cells + $lane_count * $lane_cells}]
set all_slvt [expr {$slvt + $lane_count * $lane_slvt}]
if {$all_cells == 0 || [llength $unknown] || $lane_unknown} {
  result "slvt share" 0 "$all_cells cells, [expr {[llength $unknown] + $lane_count * $lane_unknown}] of no known threshold flavour [lrange [lsort -unique $unknown] 0 2]"
} else {
  set share [expr {100.0 * $all_slvt / $all_cells}]
  result "slvt share" [expr {$share <= 25.0}] \
    [format "%.1f%% (%d of %d cells: the top %d of %d, %d lanes %d of %d each; taps, fillers and decaps left out), limit 25%%" \
      $share $all_slvt $all_cells $slvt $cells $lane_count $lane_slvt $lane_cells]
}

# starting utilization
# the lane's core is 57.3% full at synthesis (the plan's Densities); the top's die is fixed, and its
# record must be of this die. the figure of both levels on the top's core is reported beside them
# without a limit.
lassign [dict get $lane start] lane_start lane_start_area
set lane_text [lrange [dict get $lane start] 2 end]
result "lane utilization" [expr {[string is double -strict $lane_start] && abs($lane_start - 57.3) <= 1.0}] \
  "[join $lane_text], target about 57%"
set fixed_die [expr {abs([$die dx] - round(313.362 * $dbu)) <= 1 && abs([$die dy] - round(157.680 * $dbu)) <= 1}]
set lane_outline 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "update_lane"} {
    set lane_outline [expr {$lane_outline + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $start] && [string is double -strict $lane_start]} {
  lassign $start start_cells start_macros
  append start_text [format ", %.1f%% with the lanes' cells and banks counted on the top's core in place of their outlines" \
    [expr {100.0 * ($start_cells + $start_macros - $lane_outline + $lane_count * $lane_start_area) / $core_area}]]
}
result utilization [expr {[llength $start] && $fixed_die}] \
  [format "die %.3f x %.3f um, fixed at 313.362 x 157.680; %s" [um [$die dx]] [um [$die dy]] $start_text]

# outline
set outline [$block getDieAreaPolygon]
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {[$outline isRect] && abs($ratio - 2.0) <= 0.02}] \
  [format "die %.3f x %.3f um, %s, %.3f to 1 west to east, core %.3f to 1" [um [$die dx]] [um [$die dy]] \
    [expr {[$outline isRect] ? "rectangle" : "[llength [$outline getPoints]] corners"}] $ratio \
    [expr {double([$core dx]) / [$core dy]}]]

# clock arrival at the registers of both levels
# a lane register's arrival is the top's arrival at the lane's clock pin plus the lane's own from
# its clock port, so the slew at the pin is taken as the lane's tree saw it
lassign [dict get $lane arrivals] lane_registers lane_unknown lane_earliest lane_latest lane_mean
set lane_parasitics [lrange [dict get $lane arrivals] 5 end]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "update_lane"} continue
  set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/clock]
  set arrival unknown
  set clocks {}
  if {[llength $pin]} {
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $clocks ne "core_clk"} {
    set arrival unknown
  }
  lappend lane_pins [list [$inst getName] $arrival]
}
set lanes_unclocked [lsearch -all -inline -index 1 $lane_pins unknown]
result "lane clocks" [expr {[llength $lane_pins] == 8 && [llength $lanes_unclocked] == 0 && $lane_unknown == 0}] \
  [format "%d lanes, %d without a core_clk arrival at their clock pin%s, %d of %d lane registers without an arrival" \
    [llength $lane_pins] [llength $lanes_unclocked] \
    [expr {[llength $lanes_unclocked] ? " ([join [lsearch -all -inline -index 0 -subindices $lanes_unclocked *] {, }])" : ""}] \
    $lane_unknown $lane_registers]

# the top's registers on its two clocks
set clocked 0
foreach clock {core_clk fab_clk} {
  incr clocked [llength [register_arrivals $clock]]
}
set registers [register_arrivals all]
result "registers clocked" [expr {[llength $registers] == $clocked}] \
  "[llength $registers] registers in the top, [expr {[llength $registers] - $clocked}] on neither core_clk nor fab_clk"

set arbiter {}
set unnamed 0
foreach clock {core_clk fab_clk} {
  set arrivals [register_arrivals $clock]
  foreach entry $arrivals {
    lassign $entry pin arrival
    set instance [string range $pin 0 [string last / $pin]-1]
    if {[string match u_elig_arb.* $instance] && $arrival ne "unknown"} {
      lappend arbiter $entry
    } elseif {[string match _* $instance]} {
      incr unnamed
    }
  }
  lassign [arrival_summary $arrivals] count missing earliest latest mean
  set total $count
  set sum [expr {$mean * ($count - $missing)}]
  set lane_text ""
  if {$clock eq "core_clk"} {
    set top_earliest $earliest
    set top_latest $latest
    set offsets {}
    foreach entry $lane_pins {
      lassign $entry name pin_arrival
      if {$pin_arrival eq "unknown"} continue
      set earliest [expr {min($earliest, $pin_arrival + $lane_earliest)}]
      set latest [expr {max($latest, $pin_arrival + $lane_latest)}]
      set sum [expr {$sum + ($lane_registers - $lane_unknown) * ($pin_arrival + $lane_mean)}]
      incr total [expr {$lane_registers - $lane_unknown}]
      lappend offsets [format %+.1f [expr {$pin_arrival + $lane_mean - $mean}]]
    }
    set lane_text [format ", the top's own %.1f to %.1f ps; lane registers' mean from the top's, by lane: %s ps (lanes %s)" \
      $top_earliest $top_latest [join $offsets " "] $lane_parasitics]
  }
  set timed [expr {$total - $missing}]
  if {$count == 0 || $missing} {
    result "clock $clock" 0 "$count registers in the top, $missing without a clock arrival"
    continue
  }
  puts [format "clock %s: %d registers of both levels, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (SS, from the source edge through the port's driving cell, parasitics %s)%s" \
    $clock $total $earliest $latest [expr {$sum / max(1, $timed)}] [expr {$latest - $earliest}] $parasitics $lane_text]
}

# skew within elig_arb
# flops that synthesis left without a hierarchical name can't be placed in a unit, so they are left out.
if {[llength $arbiter] == 0} {
  result "elig_arb skew" 0 "no flops of u_elig_arb timed"
} else {
  set sorted [lsort -real -index 1 $arbiter]
  set skew [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
  result "elig_arb skew" [expr {$skew <= 25.0}] \
    [format "%.1f ps over %d flops (%.1f ps at %s, %.1f ps at %s), limit 25 ps, %d flops without a hierarchical name left out" \
      $skew [llength $sorted] [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0] $unnamed]
}

finish
