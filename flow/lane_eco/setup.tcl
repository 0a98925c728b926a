source flow/lane/setup.tcl

# revision B: the patched RTL, and revision A's routed lane changed in place
set build_dir build/lane_eco
set rtl_files [lmap file $rtl_files {string map {rtl/ build/revb/rtl/} $file}]

# ECO
set final_source route
# each cell counts once for each of the eight lanes, against 300 cells and 9 flops over both levels
set eco_cell_budget 20
set eco_flop_budget 1
set eco_repair_passes 2
