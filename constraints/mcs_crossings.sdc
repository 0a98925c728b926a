# core_clk and fab_clk crossings
# the clocks are asynchronous. every crossing bit enters a two-flop synchronizer (Gray pointers, cross-domain
# resets) or is a FIFO word read only after its pointer has passed one, so one core period bounds the skew
# between bits well inside the synchronizer's two cycles.

# core reset into the fab domain, FIFO read pointer to its synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# fab reset into the core domain, FIFO write pointer to its synchronizer, FIFO words to the core read side
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# asynchronous resets
# both reset ports are asserted at any time and clear the async flops of the reset synchronizers, so they are
# bounded to one core period with no hold or removal check. the bound on core_rst_n also covers its paths
# through the clears of the west_ready and east_valid flops to their ports. the timer leaves out the arcs from
# a clear to a flop's output unless told, and those paths pass through them.
sta::set_preset_clr_arcs_enabled 1
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# the release is synchronized, so removal and hold are not checked at the port
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
