source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# clocks
# both clocks come from the tester in this mode and stay asynchronous to each other, since no chain crosses a domain.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# the tester drives both resets past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n fab_rst_n west_valid west_data[*] north_valid north_data[*] scan_en scan_mode scan_in[*]}]
set_load 4 [get_ports {west_ready scan_out[*]}]
set_load 8 [get_ports {east_valid east_data[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]

# core_clk: chains 0 to 7
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# fab_clk: chain 8
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[8]}]

# functional ports keep their functional budgets against the tester clocks
set_input_delay {*}$core_outside -max 450 [get_ports {west_valid west_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {west_valid west_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports west_ready]
set_output_delay {*}$core_outside -min 0 [get_ports west_ready]
set_output_delay {*}$core_outside -max 560 [get_ports {east_valid east_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {east_valid east_data[*]}]
set_input_delay {*}$fab_outside -max 560 [get_ports {north_valid north_data[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {north_valid north_data[*]}]
