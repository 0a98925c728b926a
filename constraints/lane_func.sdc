source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# clock
create_clock -name core_clk -period 1111 [get_ports clock]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan flops take their functional input
set_case_analysis 0 [get_ports test_enable]

# drivers and loads
# the views are written from lane_views.sdc, which leaves out the clock's driving cell
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clock]
}
set lane_inputs [get_ports -filter "direction == input" {charge* copy* credit* quantum_write* class_round* round_advance* walk_start head_scan* reset spare_in scan_in}]
set lane_outputs [get_ports -filter "direction == output" *]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_load 4 $lane_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bank has a typical view only, so it carries twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# top to lane
# every input comes from a top register through at most the bank decode and a wire across the
# centre band; every output is a lane register read by the top's flag array, fanout, credit intake
# or reset logic within the rest of the cycle
set lane_clock [at_mean_arrival core_clk]
set_input_delay {*}$lane_clock -max 350 $lane_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max 550 $lane_outputs
set_output_delay {*}$lane_clock -min 0 $lane_outputs
