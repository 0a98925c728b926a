include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the top's other memories, for the top's bench in which the lane is tested
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { test_enable = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "plain flops are swapped for scan flops before placement and stitched by location into one segment after it; scan_out is tied low in the RTL until then"

# the lane's own budgets at its boundary, from the top's side of each path: inputs leave a top
# register through at most the bank decode and the band, outputs are lane registers read by the top
[[timing.port]]
name = "clock"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "reserved for revision B, whose ECO registers it for the credit test; revision A leaves it unread and the top ties it low"
