name,figure,value
lane,bench_copies_per_cycle_x100,800
lane,bench_cycles,7500
lane,bench_grant_rate_pct,100
lane,bench_head_to_grant_cycles,6
lane,cell_area_um2,2400.45
lane,core_area_um2,3771.44
lane,die_area_um2,3808.41
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.005364
lane,period_ns,1.111
lane,power_mw,10.1923
lane,setup_slack_ns,0.03157
lane,synth_cells,13909
lane,timed_endpoints,12050
lane,wire_length_um,145474
lane_eco,bench_copies_per_cycle_x100,800
lane_eco,bench_cycles,7500
lane_eco,bench_grant_rate_pct,100
lane_eco,bench_head_to_grant_cycles,6
lane_eco,cell_area_um2,2401.05
lane_eco,core_area_um2,3771.44
lane_eco,die_area_um2,3808.41
lane_eco,excepted_endpoints,0
lane_eco,exceptions,2
lane_eco,hold_slack_ns,0.005372
lane_eco,period_ns,1.111
lane_eco,power_mw,10.198
lane_eco,setup_slack_ns,0.031368
lane_eco,synth_cells,13801
lane_eco,timed_endpoints,12054
lane_eco,wire_length_um,145879
mcs,bench_copies_per_cycle_x100,800
mcs,bench_cycles,7500
mcs,bench_grant_rate_pct,100
mcs,bench_head_to_grant_cycles,6
mcs,cell_area_um2,10175.9
mcs,core_area_um2,48398.1
mcs,die_area_um2,49410.9
mcs,excepted_endpoints,430
mcs,exceptions,10
mcs,hold_slack_ns,-0.086293
mcs,max_delays_ns,1.111
mcs,period_ns,1.111
mcs,power_mw,51.6457
mcs,setup_slack_ns,-0.235601
mcs,synth_cells,66520
mcs,timed_endpoints,45592
mcs,wire_length_um,702525
mcs_eco,bench_copies_per_cycle_x100,800
mcs_eco,bench_cycles,7500
mcs_eco,bench_grant_rate_pct,100
mcs_eco,bench_head_to_grant_cycles,6
mcs_eco,cell_area_um2,10176.7
mcs_eco,core_area_um2,48398.1
mcs_eco,die_area_um2,49410.9
mcs_eco,excepted_endpoints,430
mcs_eco,exceptions,10
mcs_eco,hold_slack_ns,-0.086525
mcs_eco,max_delays_ns,1.111
mcs_eco,period_ns,1.111
mcs_eco,power_mw,132.75
mcs_eco,setup_slack_ns,-0.235814
mcs_eco,synth_cells,66836
mcs_eco,timed_endpoints,45612
mcs_eco,wire_length_um,702986
