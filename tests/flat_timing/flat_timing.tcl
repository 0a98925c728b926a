source flow/lib/kit.tcl
source flow/lib/flow.tcl
macro_views {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}

set mode $::env(FLAT_MODE)
set mode_sdc [dict get {func {constraints/mcs_func.sdc constraints/mcs_crossings.sdc} shift {constraints/mcs_shift.sdc}} $mode]
set corners {SS TT FF}
if {[info exists ::env(FLAT_CORNERS)]} {
  set corners $::env(FLAT_CORNERS)
}
set lanes 8
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

# every warning while the design is read is a problem, but for the taps, fillers and decaps, which
# have no timing views and are left as black boxes
proc read_step {script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
      incr ::physical_cells
    } elseif {[regexp {^(Warning|Error)} $line]} {
      problem $line
    }
  }
  if {$status} {
    problem $message
  }
  return [expr {$status ? "" : $message}]
}

proc require_file {file} {
  if {![file readable $file]} {
    problem "cannot read $file"
    return 0
  }
  return 1
}

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# netlists of both levels, linked at the top
set netlists [list $::env(LANE_NETLIST) $::env(MCS_NETLIST)]
foreach netlist $netlists {
  if {[require_file $netlist]} {
    read_step [list read_verilog $netlist]
  }
}
set physical_cells 0
if {![string is true -strict [read_step {link_design mcs_top}]]} {
  problem "mcs_top does not link"
}
puts "link: $physical_cells kinds of tap, filler or decap left as black boxes, having no timing views"
if {[llength $problems]} {
  puts "FLAT TIMING FAIL $mode: [llength $problems] problems reading the design"
  exit 1
}
set lane_cells [get_cells -quiet {g_lane[*].u_lane}]
if {[llength $lane_cells] != $lanes} {
  problem "[llength $lane_cells] lanes linked, expected $lanes"
}

# parasitics by corner, the lane's once for each of its copies. the files of a corner are read into
# one named set that the corner's scene then takes, since a read into the scene itself replaces
# what the earlier files gave it instead of adding to it.
set parasitics "parasitics"
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) eq "skip"} {
  set parasitics "no parasitics"
  puts "parasitics: none read, wires are not timed"
} else {
  foreach corner $corners {
    set mcs_spef [string map [list CORNER $corner] $::env(MCS_SPEF)]
    set lane_spef [string map [list CORNER $corner] $::env(LANE_SPEF)]
    if {[require_file $mcs_spef]} {
      read_step [list read_spef -name wires_$corner $mcs_spef]
    }
    if {[require_file $lane_spef]} {
      for {set lane 0} {$lane < $lanes} {incr lane} {
        read_step [list read_spef -name wires_$corner -path "g_lane\[$lane\].u_lane" $lane_spef]
      }
    }
    read_step [list define_scene $corner -liberty [concat [cell_libs $corner] $macro_libs] -spef wires_$corner]
  }

  # a driver left without parasitics counts only if it has a net with loads; the tree's dummy
  # loads and open outputs have none
  foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name wires_$corner -report_unannotated
    set annotation [sta::redirect_string_end]
    set loaded {}
    set section ""
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found ([0-9]+) (partially )?unannotated} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        puts "parasitics $corner: [string trim $line]"
      } elseif {$section eq "none" && [string trim $line] ne ""} {
        set name [string trim $line]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          set pin [get_ports -quiet $name]
        }
        if {$pin eq "" || $pin eq "NULL"} {
          problem "unannotated driver $name not found in the netlist"
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          lappend loaded $name
        }
      }
    }
    if {[llength $loaded]} {
      problem "[llength $loaded] drivers with loads and no parasitics at $corner: [lrange $loaded 0 4]"
    }
  }
}
if {[llength $problems]} {
  puts "FLAT TIMING FAIL $mode: [llength $problems] problems reading the parasitics"
  exit 1
}

# constraints of the mode, then any bad case
set ::clock_tree_built 1
foreach file $mode_sdc {
  if {[require_file $file]} {
    read_step [list read_sdc $file]
  }
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && [require_file $::env(FLAT_EXTRA_SDC)]} {
  read_step [list read_sdc $::env(FLAT_EXTRA_SDC)]
}
if {[llength $problems]} {
  puts "FLAT TIMING FAIL $mode: [llength $problems] problems reading the design"
  exit 1
}

# worst setup and hold slack at each corner, over every path group
set failed 0
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      problem "no $check path at $corner"
      incr failed
      continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set ok [expr {[string is double -strict $slack] && $slack >= 0}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s %s %s %s: worst slack %.1f ps at %s" [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $check $slack $endpoint]
  }
}
if {$failed || [llength $problems]} {
  puts "FLAT TIMING FAIL $mode: $failed of [expr {2 * [llength $corners]}] checks, [llength $problems] problems ($parasitics)"
  exit 1
}
puts "FLAT TIMING PASS $mode: setup and hold at [join $corners {, }] ($parasitics)"
