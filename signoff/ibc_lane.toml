include = "signoff/ibc_lane.limits.toml"
design = "designs/ibc_lane.json"
patience = 2

[files]
synth = "build/ibc_lane/1_synth.v"
odb = "build/ibc_lane/6_final.odb"
gds = "build/ibc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibc_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ibc_lane.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# lane port budgets: inputs come from the top's tap register right above the
# north pins, outputs cross up to about 450 um of OR-merged return trunk
[[timing.port]]
name = "bc_*"
input_pct = [0, 34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_pct = [0, 34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_id*"
input_pct = [0, 34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_pct = [0, 34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
output_pct = [0, 62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# supply current of the macros at their full read rate, as the plan's IR budget takes it
[power]
macro_mw.fakeram7_128x64 = 3.0

# The cost of an orientation is even (the absolute Hadamard coefficients of a 4x4 difference sum to
# an even number, and each vector component's rate is odd, so lambda times their sum is even) and
# below 2^20, so synthesis ties bit 0 and bit 21 of each cost field. Bit 0 becomes live with the
# flipped-orientation rate of the first ECO, and bit 21 keeps the 22-bit field of the specification.
[[allow]]
what = "constant_output"
names = ["ret_cost[0]", "ret_cost[21]", "ret_cost[23]", "ret_cost[44]"]
reason = "cost fields are always even and below 2^20 in the base revision; bit 0 carries the first ECO's odd flip rate"
