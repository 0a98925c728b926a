source tests/lib/check.tcl
level_settings
open_design FLOORPLAN $build_dir/place.odb
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set tolerance [expr {round(0.05 * $dbu)}]

# figures of the plan, by level
# the lane's core leaves one row north and south; the top's die is fixed with a 1.08 um margin
set plan [dict create \
  lane {die {68.472 55.620} margin {0.0 0.270} utilization 59.2 top_layer M6 supply_layer M6} \
  mcs {die {313.362 157.680} margin {1.080 1.080} aspect 2.0 top_layer M7 supply_layer M7}]
set figures [dict get $plan $level]

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cells, not taps, whose centre lies inside a box {x0 y0 x1 y1}
proc cells_within {zone} {
  lassign $zone x0 y0 x1 y1
  set found {}
  foreach cell [$::block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$cell getBBox]
    set x [centre_x $box]
    set y [centre_y $box]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend found [$cell getName]
    }
  }
  return $found
}

# utilization at synthesis: standard cells from the synthesis report, macros and lanes by their LEF size
set handle [open $build_dir/reports/synth_cells.rpt]
set report [read $handle]
close $handle
if {![regexp "Chip area for (?:top )?module '\\\\$design': (\[0-9.\]+)" $report -> cell_area]} {
  error "no chip area of $design in the synthesis report"
}
foreach {line count area master} [regexp -all -inline {\n\s+([0-9]+)\s+([0-9.E+]+)\s+(fake\S+)} $report] {
  set cell_area [expr {$cell_area - $area}]
}
set macros {}
set lanes {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "update_lane"} {
    lappend lanes $inst
  } else {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% of the core at synthesis (%.0f um2 cells, %.0f um2 macros and lanes)" \
  $start_utilization $cell_area $macro_area]
if {[dict exists $figures utilization]} {
  set target [dict get $figures utilization]
  result utilization [expr {abs($start_utilization - $target) <= 1.0}] "$utilization_text, target about [format %.0f $target]%"
}

# die and core
lassign [dict get $figures die] die_width die_height
lassign [dict get $figures margin] margin_x margin_y
set sizes_ok [expr {abs([$die dx] - round($die_width * $dbu)) <= 1 && abs([$die dy] - round($die_height * $dbu)) <= 1}]
set margins_ok 1
foreach {inner outer margin} [list [$core xMin] [$die xMin] $margin_x [$die xMax] [$core xMax] $margin_x \
                                   [$core yMin] [$die yMin] $margin_y [$die yMax] [$core yMax] $margin_y] {
  if {abs($inner - $outer - round($margin * $dbu)) > 1} {
    set margins_ok 0
  }
}
set text [format "die %.3f x %.3f um, core %.3f x %.3f um, planned die %.3f x %.3f with margins %.3f and %.3f" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $die_width $die_height $margin_x $margin_y]
if {![dict exists $figures utilization]} {
  append text ", $utilization_text"
}
result die [expr {$sizes_ok && $margins_ok}] $text

# outline
if {[dict exists $figures aspect]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($ratio - [dict get $figures aspect]) <= 0.02}] \
    [format "die %.3f to 1 west to east, planned %.1f to 1" $ratio [dict get $figures aspect]]
}

# lanes in two rows, four columns west to east; neighbours mirrored about Y, the north row about X
set lane_box {}
if {$level eq "mcs"} {
  set named {}
  foreach inst $lanes {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane$} [$inst getName] -> lane]} {
      dict set named $lane $inst
    }
  }
  result "lanes" [expr {[dict size $named] == 8 && [llength $lanes] == 8}] \
    "[llength $lanes] update_lane instances, [dict size $named] named g_lane\[0\] to g_lane\[7\]"
  foreach row {north south} {
    set in_row {}
    dict for {lane inst} $named {
      if {($lane < 4) == ($row eq "north")} {
        lappend in_row [list $lane [[$inst getBBox] xMin]]
      }
    }
    set column 0
    foreach entry [lsort -integer -index 1 $in_row] {
      dict set lane_column [lindex $entry 0] $column
      incr column
    }
  }
  dict for {lane inst} $named {
    set box [$inst getBBox]
    dict set lane_box $lane $box
    set north [expr {$lane < 4}]
    set flush [expr {$north ? abs([$core yMax] - [$box yMax]) <= $tolerance : abs([$box yMin] - [$core yMin]) <= $tolerance}]
    set column [dict get $lane_column $lane]
    result "lane $lane place" [expr {$flush && $column == $lane % 4}] \
      [format "%s row, %s, column %d of 4 west to east, planned %d" [expr {$north ? "north" : "south"}] \
        [expr {$flush ? "flush with the core edge" : "[um [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]] um off the core edge"}] \
        $column [expr {$lane % 4}]]
    set planned [lindex {R0 MY MX R180} [expr {($lane % 2) + 2 * $north}]]
    set status [$inst getPlacementStatus]
    result "lane $lane orient" [expr {[$inst getOrient] eq $planned && $status in {FIRM LOCKED}}] \
      "[$inst getOrient] $status, planned $planned"

    # halo in front of the pin edge, which faces the centre band
    set halo [expr {round($macro_halo * $dbu) - $tolerance}]
    if {[$inst getOrient] in {R0 MY}} {
      set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
    } else {
      set zone [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    }
    set intruders [cells_within $zone]
    result "lane $lane keep-out" [expr {[llength $intruders] == 0}] \
      [string trim "[llength $intruders] cells within $macro_halo um of the pin edge [lrange $intruders 0 2]"]
  }
}

# SRAMs: pins on one vertical edge, facing east into their logic
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  result "macro $name placed" [expr {$status in {FIRM LOCKED} && $orient eq "MY"}] "$status $orient, planned MY (pins east)"

  if {$level eq "lane" && $name eq "u_bank.u_macro"} {
    set offset [expr {[$box yMin] - [$core yMin]}]
    result "macro $name south edge" [expr {abs($offset) <= $tolerance}] "[um $offset] um from the core's south edge"
  } elseif {$level eq "mcs" && [regexp {^u_head_(uc0|mc|uc1)\.u_macro$} $name]} {
    set offset [expr {[$box xMin] - [$core xMin]}]
    result "macro $name west edge" [expr {abs($offset) <= $tolerance}] "[um $offset] um from the core's west edge"
  } elseif {$level eq "mcs" && $name eq "u_fanout.u_group_table.u_macro" && [dict size $lane_box] == 8} {
    set north_row [expr {[$box yMin] >= [[dict get $lane_box 0] yMin] - $tolerance && [$box yMax] <= [$core yMax]}]
    set middle [expr {[$box xMin] >= [[dict get $lane_box 1] xMax] && [$box xMax] <= [[dict get $lane_box 2] xMin]}]
    result "macro $name north middle" [expr {$north_row && $middle}] \
      [format "box %.3f %.3f %.3f %.3f um, %s, %s" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [expr {$north_row ? "in the north row" : "outside the north row"}] \
        [expr {$middle ? "between lanes 1 and 2" : "outside the middle column"}]]
  } else {
    result "macro $name role" 0 "no place for it in the $level floorplan"
  }

  # keep-out in front of the pins: no cell centre but a tap's
  set keepout [expr {round($pin_keepout * $dbu) - $tolerance}]
  if {$orient eq "MY"} {
    set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  } else {
    set zone [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set intruders [cells_within $zone]
  result "macro $name keep-out" [expr {[llength $intruders] == 0}] \
    [string trim "[llength $intruders] cells within $pin_keepout um of the pins [lrange $intruders 0 2]"]
}

# signal pins by edge and layer
# the lane's pins all face the top's centre band on M5. the top's west and east pins sit on M6 in
# the band between the lane rows, the north pins and the rest on M5 in the group table's column.
if {$level eq "mcs" && [dict size $lane_box] == 8} {
  set band [list [[dict get $lane_box 4] yMax] [[dict get $lane_box 0] yMin]]
  set column [list [[dict get $lane_box 1] xMax] [[dict get $lane_box 2] xMin]]
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend wrong "$name ([llength $bpins] pins)"
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set x [centre_x $pin_box]
  set y [centre_y $pin_box]
  if {$level eq "lane"} {
    set ok [expr {[$pin_box yMax] == [$die yMax] && $layer eq $pin_layer}]
  } elseif {![info exists band]} {
    set ok 0
  } else {
    switch -glob -- $name {
      west_* { set ok [expr {[$pin_box xMin] == [$die xMin] && $layer eq "M6" && $y > [lindex $band 0] && $y < [lindex $band 1]}] }
      east_* { set ok [expr {[$pin_box xMax] == [$die xMax] && $layer eq "M6" && $y > [lindex $band 0] && $y < [lindex $band 1]}] }
      north_* { set ok [expr {[$pin_box yMax] == [$die yMax] && $layer eq "M5" && $x > [lindex $column 0] && $x < [lindex $column 1]}] }
      default { set ok [expr {[$pin_box yMin] == [$die yMin] && $layer eq "M5" && $x > [lindex $column 0] && $x < [lindex $column 1]}] }
    }
  }
  if {!$ok} {
    lappend wrong "$name ($layer at [format %.3f [um $x]] [format %.3f [um $y]])"
  }
}
result "pin sides" [expr {$signal_pins > 0 && [llength $wrong] == 0}] \
  [string trim "$signal_pins signal pins, [llength $wrong] off their edge, layer or span [lrange $wrong 0 2]"]

# supply pins and straps
set top_level [[$tech findLayer [dict get $figures top_layer]] getRoutingLevel]
set supply_layer [dict get $figures supply_layer]
set missing {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {![dict exists $layers $supply_layer]} {
    lappend missing $net_name
  }
}
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires [$net getName]
      }
    }
  }
}
result "supply layers" [expr {[llength $missing] == 0 && [llength $high_wires] == 0}] \
  "[expr {[llength $missing] ? "no $supply_layer pin on [join $missing { and }]" : "VDD and VSS pins on $supply_layer"}], [llength [lsort -unique $high_wires]] nets with straps above [dict get $figures top_layer]"

# routing layers
# the top crosses the lanes on M7, so a lane and its abstract stop at M6
set min_level [[$tech findLayer $min_route_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_route_layer] getRoutingLevel]
set stored_min [$block getMinRoutingLayer]
set stored_max [$block getMaxRoutingLayer]
set ok [expr {$min_level == 2 && $max_level == $top_level && $stored_min == $min_level && $stored_max == $max_level}]
set text "signal $min_route_layer to $max_route_layer in the settings, levels $stored_min to $stored_max in the database, planned M2 to [dict get $figures top_layer]"
if {[llength $lanes]} {
  set lane_master [[lindex $lanes 0] getMaster]
  set lane_layers {}
  foreach box [$lane_master getObstructions] {
    dict set lane_layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
  }
  foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set lane_layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  set lane_top 0
  dict for {layer routing_level} $lane_layers {
    if {$routing_level > $lane_top} {
      set lane_top $routing_level
    }
  }
  set ok [expr {$ok && $lane_top == [[$tech findLayer [dict get $plan lane top_layer]] getRoutingLevel]}]
  append text ", the lane's abstract reaches routing level $lane_top"
}
result "routing layers" $ok $text

# scan flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    lappend plain [list [$inst getName] $master]
  }
}
set synchronizers [read_synchronizers]

# only synchronizer flops and async-clear flops stay out of the chains
set unexpected {}
foreach entry $plain {
  lassign $entry name master
  if {![string match DFFASRHQN* $master] && ![dict exists $synchronizers [string map {\\ {}} $name]]} {
    lappend unexpected $name
  }
}
set share [expr {$scan + [llength $plain] ? double($scan) / ($scan + [llength $plain]) : 0.0}]
result "scan flops" [expr {$scan > 0 && [llength $unexpected] == 0 && $share >= 0.95}] \
  [format "%d scan, %d plain (%.1f%% scanned), %d plain outside the synchronizers %s" \
    $scan [llength $plain] [expr {100 * $share}] [llength $unexpected] [lrange $unexpected 0 2]]

finish
