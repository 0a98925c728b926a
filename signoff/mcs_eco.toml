include = "signoff/mcs.limits.toml"
design = "build/revb/design.json"
patience = 2

[files]
synth = "build/mcs_eco/synth.v"
odb = "build/mcs_eco/final.odb"
gds = "build/mcs_eco/final.gds"


# revision B is an ECO on revision A's routed database: the pins, outline, clock tree and every
# placed cell stay, but for the cells that the change adds and removes
[frozen]
start = "build/mcs/repair.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["full_cell_credit_reg", "g_lane[0].u_lane_96", "g_lane[1].u_lane_97", "g_lane[2].u_lane_98", "g_lane[3].u_lane_99", "g_lane[4].u_lane_100", "g_lane[5].u_lane_101", "g_lane[6].u_lane_102", "g_lane[7].u_lane_103"]
reason = "the ECO removes the eight ties of the lanes' spare_in pins and adds the configuration bit as one flop on an existing clock leaf"

# the ECO's share of the limits of both levels (the top carries the configuration bit and its wiring to the eight spare_in pins; the lanes take 160 of the 300 cells of both levels)
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/mcs_func.sdc", "constraints/mcs_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_shift.sdc", "constraints/mcs_crossings.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/revb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/revb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/revb/macros/fakeram_256x64.v"]

[[macro]]
name = "update_lane"
lef = "build/lane_eco/views/update_lane.lef"
gds = "build/lane_eco/final.gds"
lib = { slow = "build/lane_eco/views/update_lane_SS.lib", typical = "build/lane_eco/views/update_lane_TT.lib", fast = "build/lane_eco/views/update_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops before placement and stitched by location after it; scan_out is tied low in the RTL until then"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["west_ready_reg", "east_valid_reg"]
reason = "asynchronous clears of west_ready and east_valid; the D input of each is ANDed with the inverted output of the core reset synchronizer, so both D inputs are low at every edge from the fall of core_rst_n until two core_clk edges after its rise"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n"]
reason = "each reset port clears two-flop async-clear synchronizers only: u_core_reset and u_credit_intake.u_core_reset_fab, u_fab_reset and u_credit_intake.u_fab_reset_core."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fab_rst_n"]
reason = "scan_mode passes both reset ports past their synchronizers to every flop, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_intake.u_credit_fifo.u_write_pointer_sync.data_in[*]_reg", "u_credit_intake.u_credit_fifo.read_gray[*]_reg", "u_credit_intake.u_credit_fifo.read_binary[4]_reg"]
reason = "credit FIFO pointers in Gray code, each into a sync_2ff in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_credit_intake.u_credit_fifo.storage*"]
reason = "credit FIFO words, read by the core side only once the write pointer that covers them has left its synchronizer"

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fab_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[extra_bench]]
top = "mcs_tb"
files = ["build/revb/model/mcs_model.sv", "build/revb/tb/mcs_reset_monitor.sv", "build/revb/tb/mcs_tb.sv"]
plusargs = ["+test=full_cell_rule", "+test=full_cell_walk", "+test=full_cell_workload", "+test=full_cell_fanout",
            "+test=full_cell_latency", "+test=full_cell_core_reset", "+test=full_cell_fab_reset", "+test=full_cell_config"]
