source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
open_stage repair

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
# klayout reads the DEF with the LEFs that the .lyt names, relative to the DEF's own folder. streamed
# with paths from anywhere else, the GDS loses its vias with only a warning.
set tech_file $build_dir/final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $tech_file \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build_dir
# the fake macros have no layout, so their cells stay empty in the GDS
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set log [exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def \
  -rd in_files=[join [concat $cell_gds $block_gds] " "] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$tech_file -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $log
puts [format "final: %s, %.1f MB" $build_dir/final.gds [expr {[file size $build_dir/final.gds] / 1e6}]]
