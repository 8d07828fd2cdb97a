include = ["signoff/ibc_search.limits.toml", "signoff/ibc_search.bumps.toml"]
design = "designs/ibc_search.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# the top's build folder; -D layout=FOLDER judges another run of the later stages
[vars]
layout = "build/ibc_search"

[files]
synth = "build/ibc_search/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibc_search.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ibc_search.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "ibc_lane"
lef = "build/ibc_lane/views/ibc_lane.lef"
gds = "build/ibc_lane/6_final.gds"
lib = { slow = "build/ibc_lane/views/ibc_lane_slow.lib", fast = "build/ibc_lane/views/ibc_lane_fast.lib", typical = "build/ibc_lane/views/ibc_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# the functional budgets hold in scan shift too, since the constraints keep them in both modes
[[timing.port]]
name = "cand_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "orig_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "recon_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pred_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# drivers of the clock and reset inputs
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# scan ports: the tester's 2 ns each way in shift, a nominal 100 ps in functional mode where
# scan_in is ignored and scan_out carries no data
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
