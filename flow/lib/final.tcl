source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/gds.tcl
# revision B's ECO leaves its routed database as its route stage
if {[info exists final_source]} {
  open_stage $final_source
} else {
  open_stage repair
}

# fill
filler_placement $filler_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# GDS
stream_gds $build_dir/final.def $build_dir/final.gds
puts [format "final: %s, %.1f MB" $build_dir/final.gds [expr {[file size $build_dir/final.gds] / 1e6}]]
