name,figure,value
lane,bench_copies_per_cycle_x100,800
lane,bench_cycles,7500
lane,bench_grant_rate_pct,100
lane,bench_head_to_grant_cycles,6
lane,cell_area_um2,2213.42
lane,core_area_um2,3771.44
lane,die_area_um2,3808.41
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006265
lane,period_ns,1.111
lane,power_mw,10.1327
lane,setup_slack_ns,0.033805
lane,synth_cells,12727
lane,timed_endpoints,10914
lane,wire_length_um,126587
mcs,bench_copies_per_cycle_x100,800
mcs,bench_cycles,7500
mcs,bench_grant_rate_pct,100
mcs,bench_head_to_grant_cycles,6
mcs,cell_area_um2,27690.9
mcs,core_area_um2,48339.3
mcs,die_area_um2,49351.3
mcs,excepted_endpoints,430
mcs,exceptions,10
mcs,hold_slack_ns,-0.052451
mcs,max_delays_ns,1.111
mcs,period_ns,1.111
mcs,power_mw,127.61
mcs,setup_slack_ns,-0.117017
mcs,synth_cells,155766
mcs,timed_endpoints,129828
mcs,wire_length_um,1.68451e+06
