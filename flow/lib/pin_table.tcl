read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# signal pins by edge, each at its centre along the edge
set edge_order {west north east south}
set rows {}
set counts [dict create west 0 north 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin table: $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "pin table: $name is on no edge of the die"
  }
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  lappend rows [list [lsearch $edge_order $edge] $position $name $direction $edge [[$box getTechLayer] getName]]
  dict incr counts $edge
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# supply straps, west to east
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box xMin] [$bterm getName] [[$box getTechLayer] getName] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]

# a simple table: a rule of = over each column, as wide as its widest entry
proc write_table {handle header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set lines [list $rule [format_row $header $widths] $rule]
  foreach row $rows {
    lappend lines [format_row $row $widths]
  }
  lappend lines $rule
  puts $handle [join $lines "\n"]
}

proc format_row {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format %-${width}s $cell]
  }
  return [string trimright [join $cells "  "]]
}

set handle [open $::env(PINS_TABLE) w]
puts $handle "Pin order
=========

These are the pins of \`\`$design\`\`, whose die is [um [$die dx]] x [um [$die dy]] um. A position is the
centre of a pin in um from the die's south-west corner: its y on the west and east edges and its x
on the north and south edges. Each edge is listed from its lower end.

The table is generated from the top's database by \`\`make pins\`\`, which runs
\`\`flow/lib/pin_table.tcl\`\`, and \`\`make check-pins\`\` compares it with the database. It changes
only with the floorplan and is not edited by hand.

Signal pins
-----------

.. list-table::
   :header-rows: 1

   * - edge
     - pins"
foreach edge $edge_order {
  puts $handle "   * - $edge\n     - [dict get $counts $edge]"
}
puts $handle ""
set table {}
foreach row $rows {
  lassign $row order position name direction edge layer
  lappend table [list $name $direction $edge $layer [um $position]]
}
write_table $handle {pin direction edge layer position} $table

puts $handle "
Supply pins
-----------
"
set table {}
foreach strap $straps {
  lassign $strap x_min net layer x_max y_min y_max
  lappend table [list $net $layer [um $x_min] [um $x_max] [um $y_min] [um $y_max]]
}
write_table $handle {net layer {west x} {east x} {south y} {north y}} $table
close $handle
puts "pin table: [llength $rows] signal pins, [llength $straps] supply straps, $::env(PINS_TABLE)"
