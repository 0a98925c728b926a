source flow/$::env(HANDOFF_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/views.tcl
source flow/lib/gds.tcl
set step $::env(HANDOFF_STEP)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
file mkdir $out
if {[info exists ::env(HANDOFF_THREADS)]} {
  set threads $::env(HANDOFF_THREADS)
}
set_thread_count $threads

# the revision's lane views and layout, in place of the folder that the level's setup names
if {[info exists lane_views]} {
  set block_libs [list $::env(HANDOFF_LANE_VIEWS)/update_lane_CORNER.lib]
  set macro_lefs [string map [list $lane_views $::env(HANDOFF_LANE_VIEWS)] $macro_lefs]
  set block_gds [list $::env(HANDOFF_LANE_GDS)]
}

switch $step {
  abstract {
    write_view_abstract $database $out/$design.lef
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    open_view_corner $corner $database $sdc_func $out/${design}_$corner.spef
    write_view_model $corner $out/${design}_$corner.lib
  }

  netlist {
    read_timing_libs SS
    read_db $database
    source $platform_dir/setRC.tcl
    write_verilog -remove_cells $filler_cells $out/$design.v
    puts "handoff: $out/$design.v"

    # the kit has one extraction model, so every corner gets the same parasitics
    set spef $out/${design}_SS.spef
    if {[has_routed_wires]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      set source extracted
    } else {
      estimate_parasitics -placement -spef_file $spef
      set source "placement estimates"
    }
    foreach corner {TT FF} {
      file copy -force $spef $out/${design}_$corner.spef
    }
    puts "handoff: $out/${design}_{SS,TT,FF}.spef from $source"
  }

  constraints {
    # the port budgets are taken from the tree's arrivals on the handed-off parasitics at all three
    # corners, and written out with the register clock pin that each one refers to, so that the
    # file stands without the helper
    set mode $::env(HANDOFF_MODE)
    set corners {SS TT FF}
    read_timing_libs $corners
    read_db $database
    source $platform_dir/setRC.tcl
    foreach corner $corners {
      read_spef -corner $corner $out/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints [set sdc_$mode]
    set sdc $out/${design}_$mode.sdc
    write_sdc -no_timestamp -digits 3 $sdc

    # write_sdc gives the values in the session's units but does not name them
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set handle [open $sdc w]
    puts $handle "set_units -time ps -capacitance fF"
    puts -nonewline $handle $text
    close $handle
    puts "handoff: $sdc"
  }

  layout {
    read_db $database
    set folder $out/layout
    file mkdir $folder
    write_def $folder/$design.def
    stream_gds $folder/$design.def $folder/$design.gds
    puts "handoff: $folder/$design.gds"
  }

  default {
    error "handoff: no step $step"
  }
}
