# bad input: a port that mcs_top does not have
set_input_delay -clock core_clk -max 450 [get_ports west_parity]
