# bad input: 1.2 ns of setup uncertainty on core_clk, more than its period
set_clock_uncertainty -setup 1200 [get_clocks core_clk]
