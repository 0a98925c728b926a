proc cell_libs {corner} {
  set files {}
  foreach vt $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# the SRAMs have one typical view, read at every corner. a hardened lane has a view for each corner.
proc macro_libs_at {corner} {
  set files $::macro_libs
  if {[info exists ::block_libs]} {
    foreach block_lib $::block_libs {
      lappend files [string map [list CORNER $corner] $block_lib]
    }
  }
  return $files
}

proc read_timing_libs {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [cell_libs $corner] [macro_libs_at $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [cell_libs $corners] [macro_libs_at $corners]] {
      read_liberty $lib
    }
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# the flow's own settings over the SDC. the scan enable (scan_en, test_enable in a lane) is freed so
# that repair buffers its net and shift paths get hold repair with the rest. a fanout limit makes
# repair build trees: without it, repair_design strung about thirty buffers in series along the
# mask pins of a head-state array, one buffer for each pin (top-2).
proc flow_overrides {} {
  foreach port $::free_in_flow {
    unset_case_analysis [get_ports $port]
  }
  set_max_fanout $::max_fanout [current_design]
}

# a stage of this level by its name, or any database by its path
proc open_stage {name {corners SS}} {
  set_thread_count $::threads
  read_timing_libs $corners
  if {[file extension $name] eq ".odb"} {
    read_db $name
  } else {
    read_db $::build_dir/$name.odb
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# a name in the SDC that matches nothing is only a warning in OpenSTA. count those and stop.
proc read_constraints {files} {
  set ::unmatched_constraints {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched_constraints $message
    }
    ::sta::sta_warn_plain $id $message
  }
  foreach file $files {
    read_sdc $file
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {[llength $::unmatched_constraints]} {
    error "constraints name objects that do not exist: [join $::unmatched_constraints {; }]"
  }
}

proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked timing"
  }
}

proc report_stage_timing {stage} {
  set report $::build_dir/reports/${stage}_timing.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout >> $report
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d cells, %.1f%% SLVT" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $cells [expr {100.0 * $slvt / $cells}]]
}

# slack alone, for the global-route stage, whose full report on the lane was followed by crashes
# in write_db (lane-1); the runs without it crashed too (lane-3), so the cause is still open
proc report_stage_slack {stage} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# a buffer at each input port that matches one of the patterns, placed at its pin, unless the port
# already drives a single buffer. insert_buffer is given both names, since it crashes without them.
proc buffer_inputs {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set tag [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell [lindex $::port_buffer 0] \
      -location [list $x $y] -buffer_name port_in_$tag -net_name port_in_${tag}_net
    incr count
  }
  puts "input buffers: $count"
}

# standard-cell and macro area of the linked netlist, in um2
proc synthesized_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}
