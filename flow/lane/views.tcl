source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/views.tcl
set_thread_count $threads
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# abstract
if {$corner eq "LEF"} {
  write_view_abstract $database $views_dir/$design.lef
  exit
}

# timing model
# the SDC leaves out the clock's driving cell itself when it is read for the views
set ::lane_views 1
open_view_corner $corner $database $sdc_func
# the top hangs each lane's clock pin by the slow corner's insertion delay
if {$corner eq "SS"} {
  report_insertion_delay views $views_dir/$design.insertion
}
write_view_model $corner $views_dir/${design}_$corner.lib
