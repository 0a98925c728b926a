source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
read_timing_libs SS
read_db $::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
