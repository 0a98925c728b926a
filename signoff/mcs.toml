include = "signoff/mcs.limits.toml"
design = "design.json"
# about 75,000 cells of the top's own and eight lanes read flat by extraction and the decks: every
# tool of a sign-off run gets twice its usual time-out
patience = 2

# CI measures the outline on the placed database (-D stage=global_place), placed against the lane's
# tree-stage views (-D lane_views=views_cts)
[vars]
stage = "final"
lane_views = "views"

[files]
synth = "build/mcs/synth.v"
odb = "build/mcs/$stage.odb"
gds = "build/mcs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_func.sdc", "constraints/mcs_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_shift.sdc", "constraints/mcs_crossings.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# the hardened lane, placed eight times
[[macro]]
name = "update_lane"
lef = "build/lane/$lane_views/update_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/$lane_views/update_lane_SS.lib", typical = "build/lane/$lane_views/update_lane_TT.lib", fast = "build/lane/$lane_views/update_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops before placement and stitched by location after it; scan_out is tied low in the RTL until then"

# west_ready and east_valid are cleared at once by the raw core reset. Their release needs no synchronizer
# because each flop's D input stays low until the core reset synchronizer lets go two core cycles later.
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

# the credit FIFO's Gray pointers, by the names that synthesis gives their registers: the write
# pointer's register is named after the synchronizer's input (u_write_pointer_sync.data_in), and the
# read pointer's top bit is merged with read_binary[4], which equals it in Gray code
[[crossing]]
scheme = "synchroniser"
from = ["u_credit_intake.u_credit_fifo.u_write_pointer_sync.data_in[*]_reg", "u_credit_intake.u_credit_fifo.read_gray[*]_reg", "u_credit_intake.u_credit_fifo.read_binary[4]_reg"]
reason = "credit FIFO pointers in Gray code, each into a sync_2ff in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_credit_intake.u_credit_fifo.storage*"]
reason = "credit FIFO words, read by the core side only once the write pointer that covers them has left its synchronizer"

# ports that the locked limits leave out: the clocks and resets in both modes, and the data ports in
# shift, which keep their functional budgets against the tester clocks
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

# scan ports in func keep the west port's budget; the chip holds scan_in steady outside shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
