source flow/mcs/setup.tcl

# revision B: the patched RTL, and revision A's routed top changed in place around the changed lanes
set build_dir build/mcs_eco
set rtl_files [lmap file $rtl_files {string map {rtl/ build/revb/rtl/} $file}]
set lane_views build/lane_eco/views
set macro_lefs [lreplace $macro_lefs end end $lane_views/update_lane.lef]
set block_libs [list $lane_views/update_lane_CORNER.lib]
set block_gds build/lane_eco/final.gds

# ECO
set final_source route
# the lanes' share of 300 cells and 9 flops over both levels is 160 cells and 8 flops
set eco_cell_budget 100
set eco_flop_budget 1
set eco_repair_passes 2
