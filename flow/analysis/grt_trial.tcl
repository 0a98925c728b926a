# analysis, not a stage: one global route of a level's tree-stage database with other layer
# adjustments, allowed to end with overflow so that its congestion report lists the overflowing
# gcells and their nets. run from the project's root as
#   FLOW_LEVEL=mcs LANE_VIEWS_DIR=build/lane/views TRIAL_ADJUSTMENTS="M2 0.30 ..." TRIAL_OUT=dir \
#     openroad -no_init -no_splash -exit flow/analysis/grt_trial.tcl
# top-15's tree-stage database with top-12's adjustments gave the 110 overflows of top-13, all in two
# M5 strap columns of the centre band (runs/top-14.rst).
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
set ::layer_adjustments $::env(TRIAL_ADJUSTMENTS)
open_routing_stage cts
set_placement_padding -global -right $dpl_padding
drop_nondefault_rules
file mkdir $::env(TRIAL_OUT)
global_route -congestion_report_file $::env(TRIAL_OUT)/overflow.rpt -verbose -critical_nets_percentage 0 -allow_congestion
write_db $::env(TRIAL_OUT)/global_route_trial.odb
