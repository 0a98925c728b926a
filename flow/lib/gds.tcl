# klayout reads the DEF with the LEFs that the .lyt names, relative to the DEF's own folder. streamed
# with paths from anywhere else, the GDS loses its vias with only a warning.
proc stream_gds {def gds} {
  set folder [file dirname $def]
  set tech_file $folder/[file rootname [file tail $def]].lyt
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::platform_dir/KLayout/asap7.lyt --output $tech_file \
    --lef-files $::tech_lef {*}$::cell_lefs {*}$::macro_lefs --reference-dir $folder
  # the fake macros have no layout, so their cells stay empty in the GDS
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  set log [exec klayout -zz -rd design_name=$::design -rd in_def=$def \
    -rd in_files=[join [concat $::cell_gds $::block_gds] " "] -rd seal_file= -rd out_file=$gds \
    -rd tech_file=$tech_file -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
  puts $log
}
