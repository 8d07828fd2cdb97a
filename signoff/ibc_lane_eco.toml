include = "signoff/ibc_lane.limits.toml"
design = "designs/ibc_lane_eco.json"
patience = 2

[files]
synth = "build/eco/ibc_lane/1_synth.v"
odb = "build/ibc_lane_eco/6_final.odb"
gds = "build/ibc_lane_eco/6_final.gds"

# The ECO is built on the routed base lane. Its 18 new registers join existing clock leaves, and
# the cones of the final cost add are rebuilt beside their registers.
[frozen]
start = "build/ibc_lane/6_final.odb"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the lane's pins, outline and ports are the top's floorplan; macros, supply grid and clock tree buffers are held by the ECO stage itself"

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
reason = "scan chains are stitched after global placement, and the ECO's new registers join them; the RTL ties scan_out low"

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
