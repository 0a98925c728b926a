source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set views_dir $build_dir/views
file mkdir $views_dir

# abstract
# ASAP7 has no antenna rules and its cells no antenna areas, so the pins carry none
if {$corner eq "LEF"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: $views_dir/$design.lef"
  exit
}

# timing model, one corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top. the SDC leaves out the clock's driving cell,
# which write_timing_model would count into every arc.
read_timing_libs $corner
read_db $database
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::lane_views 1
read_constraints $sdc_func
if {[string match *final* [file tail $database]] || [string match *route* [file tail $database]]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set source extracted
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
# the top hangs each lane's clock pin by the slow corner's insertion delay
if {$corner eq "SS"} {
  report_insertion_delay views $views_dir/$design.insertion
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: $views_dir/${design}_$corner.lib from $source"
