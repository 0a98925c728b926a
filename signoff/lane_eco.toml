include = "signoff/lane.limits.toml"
design = "build/revb/lane.json"

[files]
synth = "build/lane_eco/synth.v"
odb = "build/lane_eco/final.odb"
gds = "build/lane_eco/final.gds"


# revision B is an ECO on revision A's routed database: the pins, outline, clock tree and every
# placed cell stay, but for the cells that the change adds and removes
[frozen]
start = "build/lane/repair.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["full_cell_credit_reg", "_22522_", "_22523_", "_22524_", "_22525_"]
reason = "the ECO removes the gates of the old credit test and adds the new test and one flop on an existing clock leaf"

# the ECO's share of the limits of both levels (the lane carries the credit test and a registered copy of spare_in, and serves all eight copies, so each of its cells counts eight times against the 300 of both levels)
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 20

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/revb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/revb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/revb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { test_enable = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "plain flops are swapped for scan flops before placement and stitched by location into one segment after it; scan_out is tied low in the RTL until then"

[[timing.port]]
name = "clock"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[extra_bench]]
top = "mcs_tb"
files = ["build/revb/rtl/cfg_regs.sv",
         "build/revb/rtl/class_pick.sv",
         "build/revb/rtl/class_round_robin.sv",
         "build/revb/rtl/copy_serializer.sv",
         "build/revb/rtl/credit_fifo.sv",
         "build/revb/rtl/credit_intake.sv",
         "build/revb/rtl/elig_arb.sv",
         "build/revb/rtl/fanout.sv",
         "build/revb/rtl/grant_out.sv",
         "build/revb/rtl/mcs_top.sv",
         "build/revb/rtl/reset_stage.sv",
         "build/revb/rtl/reset_sync.sv",
         "build/revb/rtl/sram_128x64.sv",
         "build/revb/rtl/sram_256x64.sv",
         "build/revb/rtl/sync_2ff.sv",
         "build/revb/rtl/token_counter.sv",
         "build/revb/rtl/token_refill.sv",
         "build/revb/rtl/west_intake.sv",
         "build/revb/model/mcs_model.sv",
         "build/revb/tb/mcs_reset_monitor.sv",
         "build/revb/tb/mcs_tb.sv"]
plusargs = ["+test=full_cell_rule", "+test=full_cell_walk", "+test=full_cell_workload", "+test=full_cell_fanout",
            "+test=full_cell_latency", "+test=full_cell_core_reset", "+test=full_cell_fab_reset", "+test=full_cell_config"]
