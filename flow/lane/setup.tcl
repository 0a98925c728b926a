source flow/lib/kit.tcl

set level lane
set design update_lane
set build_dir build/lane

# sources
set rtl_files {
  rtl/mcs_pkg.sv rtl/carry_save_adder.sv rtl/charge_queue.sv rtl/clock_gate.sv rtl/credit_pending.sv
  rtl/credit_test.sv rtl/deficit_operands.sv rtl/deficit_update.sv rtl/lowest_select.sv rtl/sram_64x64.sv
  rtl/update_lane.sv
}
set blackboxes {}
set sdc_func {constraints/lane_func.sdc}
set sdc_shift {constraints/lane_shift.sdc}
set clock_ports {clock}
set scan_enable_port test_enable
set free_in_flow test_enable
set held_in_flow {}
macro_views {fakeregfile_64x64}

# synthesis
set clock_period_ps 1111
# every input that reaches logic gets a buffer at its pin: sign-off's electrical check found 73 of the
# lane's inputs meeting logic straight (lane-4)
set buffered_inputs {reset test_enable charge* copy* credit* quantum_write* class_round* round_advance* walk_start head_scan* scan_in}

# floorplan
# the core is 1,268 sites by 204 rows, about 52% full at synthesis: four lanes and the group table's
# column fill the top's north row, and the two rows leave the top's centre band 44.28 um tall. the
# even row count keeps the rail order when the north copies are mirrored about X, and a width 24 nm
# off the 48 nm M5 grid keeps the pins on the top's tracks when neighbours are mirrored about Y.
set block_sites 1268
set block_rows 204
set pin_keepout 4.0
set macro_halo 1.0
set pin_layer M5
set pin_depth 1.0
set max_route_layer M6
set clock_route_layers M4-M6

# placement
# the first route of the lane left 15,756 violations after its first iteration, a third of them M2
# end-of-line keep-outs beside the cells' pins. a free site beside every cell made the global route
# overflow where the flat spread did not (lane-2), so the cells are instead spread evenly by a density
# target near the lane's own and by the placer's congestion estimate.
set place_density 0.62
set place_args {-routability_driven}
set place_repair_passes 4
set dpl_padding 0

# clock tree
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 40
set macro_clock_tolerance 8
set clock_gate_buffer BUFx4_ASAP7_75t_L
set clock_gate_tolerance 20
set cts_repair_passes 2
set cts_repair_share 20
set cts_repair_iterations 2000
set hold_margin 10

# routing
# in the lane's first route the router's violations per layer followed the global router's use:
# 6,318 on M2 at 62% use, 3,635 on M3 at 58%, 3,382 on M4 at 48%, 1,479 on M5 at 33% and 101 on M6
# at 29%. these adjustments move about a sixth of the M2 and M3 demand to M5 and M6. the lane of the
# 24-bit pending sums, failed-credit aging and class turns for refreshes (13,462 cells at synthesis)
# left 284 gcells over on M4 and M5 with 0.25 and 0.15 there, around the pending sums' gated clocks
# and selects; with 0.20 and 0.10 the same tree routed globally with none (M4 62%, M5 45%), but
# the tree of 20 um leaf clusters left 196 over again, so M2, M3 and M6 give up a share as well
# (0.40, 0.35 and 0.05: none over on lane-6's tree, at 53.6% of the resources).
set layer_adjustments {M2 0.40 M3 0.35 M4 0.20 M5 0.10 M6 0.05}
set route_repair_passes 2
# the routed lane read -45.9 ps at SS on extracted wires where its global route had read +6.4 ps, and
# -2.5 ps where a repair to a 50 ps margin had read +52.5 ps
set route_setup_margin 80
set route_hold_repair 1
# the lane met every slew limit at sign-off with the electrical repair at the limit itself (lane-5),
# but lane-6 left 32 pins at up to 360 ps against 320, on the pending sums' one-hot selects, whose
# routes detour around the sums' congestion, so the repair on global routes works to 15% under it
set route_slew_margin 15
set route_threads 8
set block_gds {}

# floorplan details
set bank_west_gap 1.0
set eco_width 3.24
set eco_height 2.16
