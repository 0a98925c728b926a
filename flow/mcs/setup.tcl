source flow/lib/kit.tcl

set level mcs
set design mcs_top
set build_dir build/mcs

# sources
# the lanes are black boxes here, placed from their abstract and timed by their Liberty views
set rtl_files [concat rtl/mcs_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/mcs_pkg.sv]]]
set blackboxes {update_lane}
set sdc_func {constraints/mcs_func.sdc constraints/mcs_crossings.sdc}
set sdc_shift {constraints/mcs_shift.sdc constraints/mcs_crossings.sdc}
set clock_ports {core_clk fab_clk}
set scan_enable_port scan_en
set free_in_flow scan_en
macro_views {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
# the tree stage's views for placement, tree and route, the routed lane's for repair and the final stage
set lane_views $::env(LANE_VIEWS_DIR)
lappend macro_lefs $lane_views/update_lane.lef
set block_libs [list $lane_views/update_lane_CORNER.lib]
set block_gds build/lane/final.gds

# synthesis
set clock_period_ps 1111
# inputs that get a buffer at the pin in the place stage; the data inputs keep their straight path to
# the port registers, whose hold the tree and its repair look after. core_rst_n and north_valid meet
# logic ahead of any register (sign-off's port-buffer check, top-5), so they get one too.
set buffered_inputs {fab_rst_n core_rst_n north_valid scan_in*}

# floorplan
# the die is fixed from RTL freeze on: 52% starting utilization of the flat synthesis
set core_width 311.202
set core_height 155.520
set core_margin 1.08
set pin_keepout 4.0
set macro_halo 1.0
# lanes stand 24 nm off the 48 nm grid apart from each other, plus 21 tracks, so that every copy's
# M5 pins land on the top's tracks whether it is mirrored about Y or not
set lane_gap 1.032
# the west pair starts 7.6 um east of the head-state arrays' pins: with 4.8 um, the lower unicast
# array's nets overflowed the global route on their way north to the band (top-10, top-11)
set lane_west 17.136
set lane_east_limit 312.264
set group_width 16.72
set max_route_layer M7
set clock_route_layers M4-M7

# placement
set place_density 0.70
# the first global route of the hierarchical top ended with 298 overflows in 123 gcells, nine tenths
# of them horizontal, in two patches of the band (x 80 to 120 um, y 40 to 100 um, and the north-west
# corner by the head-state arrays) while the layers stood at 39 to 61% use: the cells are spread by
# the placer's congestion estimate there, and the horizontal layers keep more of their tracks
set place_args {-routability_driven}
set place_repair_passes 4
set dpl_padding 0

# clock tree
set macro_clock_buffer BUFx12_ASAP7_75t_L
# macros are clocked ahead of the registers that launch into them, so that their 50 ps input hold
# costs at most two buffers an input
set macro_clock_lead 40
set macro_clock_tolerance 8
set lane_clock_buffer BUFx12_ASAP7_75t_L
set lane_clock_tolerance 8
set clock_gate_buffer BUFx4_ASAP7_75t_L
set clock_gate_tolerance 20
# a clock gate's tap within 30 um: the 80 to 93 um taps of top-5 loaded a trunk net (see clock_tree.tcl)
set clock_gate_reach 30
# no balance of one unit's clock leaves. top-6 delayed elig_arb's early leaves to one arrival at the
# tree stage (27.4 ps of spread on placement estimates, DR-10's 25 ps), but elig_arb then launched late
# against the rest of the top: setup after the tree's repair read -185.1 ps against -90.3 ps in top-5,
# with the misses moved onto its grant paths into multicast_request, 1,781 delay buffers more, and a
# spread of 91 ps again on the global routes. a copy of that stage with no balance read -181.3 ps before
# repair against -254.8 ps with it (runs/top-6.rst). a balance on the global routes reached 29.4 ps
# but took setup from -268.6 to -310.2 ps and left the resizer in an inconsistent state (EST-0104).
set skew_balance_pattern ""
set skew_balance_buffer BUFx4_ASAP7_75t_L
set skew_balance_tolerance 8
set skew_balance_percentile 0.99
set skew_balance_rounds 4
set cts_repair_passes 2
set cts_repair_share 20
set cts_repair_iterations 2000
set hold_margin 10

# routing
# the lanes are crossed on M7 only, so the band's horizontal layers carry the west-to-east buses.
# top-10 left 970 gcells over on global routes, most between the west head-state arrays' pins and
# the band (M3 and M5) and on M7 over the lanes; on its tree-stage database M3 and M5 at 0.20 still
# left 363, and M7 at 0.15 as well left none. top-13, with the arbiter's head scan, left 110 over in
# two one-gcell columns across the band, all on horizontal layers (M4 72, M2 19, M6 18), at two M5
# strap pairs; with M4 and M6 at their whole capacity (top-15, top-16) the detailed route did not
# converge, with half its violations at those straps. the core grid now leaves its M5 straps out of
# that column of the band (flow/mcs/pdn.tcl), and M4 and M6 are back at 5%
set layer_adjustments {M2 0.30 M3 0.20 M4 0.05 M5 0.20 M6 0.05 M7 0.15}
set route_repair_passes 2
# the step from global routes to extracted wires is about 100 ps (top-12: -9.6 ps after this repair,
# -112.9 ps on its extracted wires; top-9: 110 ps), but a repair to a 100 ps margin stopped in the
# resizer's journal with signal 6 after 24 minutes (top-14), so the repair keeps top-12's 20 ps
set route_setup_margin 20
# the repair stage could not edit the routed top (top-5), so hold is repaired on the global routes,
# where top-5 read -68.8 ps, most of it from the elig_arb spread that the balance above takes out
set route_hold_repair 1
# slews on global routes read about 100 ps under the extracted ones at the worst pins (430 against
# 530 ps at SS in top-5), and top-9 read 128 pins over at SS on extracted wires after a repair to a
# fifth under the limit. a repair to 35% under it (top-15) put 997 buffers into 483 nets of the
# crowded band on the first pass, against 447 in 229 at a fifth, and top-15's detailed route did not
# converge. the repair stage now mends the slews left on the extracted wires
# (flow/lib/repair_electrical.tcl), so the repair here goes back to a fifth under the limit
set route_slew_margin 20
# the detailed route is the longest stage and runs with nothing else beside it
set route_threads 12
# top-12 reached two violations in its 32nd iteration and held them for ten more; the route stops
# at the 36th and its last violations are routed again net by net (flow/mcs/route.tcl)
set route_end_iteration 36
set route_fix_rounds 2
