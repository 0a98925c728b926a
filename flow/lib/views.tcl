# ASAP7 has no antenna rules and its cells no antenna areas, so the pins carry none
proc write_view_abstract {database lef} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: $lef"
}

proc has_routed_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# parasitics from a SPEF file if one is given, else extracted from the routed wires with the kit's one
# extraction model, else estimated from the placement; returns where they came from
proc load_view_parasitics {{spef ""}} {
  if {$spef ne ""} {
    read_spef $spef
    return $spef
  }
  if {[has_routed_wires]} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    return extracted
  }
  estimate_parasitics -placement
  return "placement estimates"
}

# write_timing_model counts a clock port's driving cell into every arc (30 ps on the top's outputs at
# SS), so the driving cells that the SDC sets on the clock ports are not applied while views are written
proc read_view_constraints {files} {
  set ::view_clock_drivers_left_out {}
  rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_applied
  proc ::sta::set_drive_cell_cmd {library cell port args} {
    if {[get_full_name $port] in $::clock_ports} {
      lappend ::view_clock_drivers_left_out [get_full_name $port]
      return
    }
    ::sta::set_drive_cell_applied $library $cell $port {*}$args
  }
  set status [catch {read_constraints $files} message]
  rename ::sta::set_drive_cell_cmd {}
  rename ::sta::set_drive_cell_applied ::sta::set_drive_cell_cmd
  if {$status} {
    error $message
  }
  if {[llength $::view_clock_drivers_left_out]} {
    puts "views: driving cell left out on [join [lsort -unique $::view_clock_drivers_left_out] {, }]"
  }
}

# one corner a session: with several loaded, the fast view takes the slow corner's clock-to-output and
# hides hold misses at the top
proc open_view_corner {corner database sdc {spef ""}} {
  read_timing_libs $corner
  read_db $database
  source $::platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_view_constraints $sdc
  set ::view_parasitics [load_view_parasitics $spef]
}

proc write_view_model {corner lib} {
  write_timing_model -library_name ${::design}_$corner -cell_name $::design $lib
  puts "views: $lib from $::view_parasitics"
}
