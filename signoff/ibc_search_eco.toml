include = ["signoff/ibc_search.limits.toml", "signoff/ibc_search.bumps.toml"]
design = "designs/ibc_search_eco.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# The ECO is built on the routed base top by make search-eco. Its four new registers join existing
# clock leaves and scan chains, and the cones of the changed registers are rebuilt beside them.
# -D layout=FOLDER judges another run of the stage.
[vars]
layout = "build/ibc_search_eco"

[files]
synth = "build/eco/ibc_search/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[frozen]
start = "build/ibc_search/6_final.odb"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the top's pins, outline and ports face the chip; lane places, pin shapes, clock tree cells and supply grid are held by the ECO stage's own comparison, and the clock tree is left out here because the new registers are new sinks"

[[mode]]
name = "func"
sdc = ["constraints/ibc_search.sdc", "constraints/ibc_search_eco.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ibc_search.sdc", "constraints/ibc_search_eco.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "ibc_lane"
lef = "build/ibc_lane_eco/views/ibc_lane.lef"
gds = "build/ibc_lane_eco/6_final.gds"
lib = { slow = "build/ibc_lane_eco/views/ibc_lane_slow.lib", fast = "build/ibc_lane_eco/views/ibc_lane_fast.lib", typical = "build/ibc_lane_eco/views/ibc_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, "ibc_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out and the lanes' scan_in low"

# bits that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "candidate bits 31:27 are reserved; registers are word addressed; no writable field lies above bit 9, so the upper write data and its strobes are unused"

[[allow]]
what = "constant_output"
names = ["res_data[29]", "res_data[30]", "res_data[31]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "result bits 31:29 are zero; the only responses are OKAY (0) and SLVERR (2)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
to = ["u_core_reset.first_stage", "u_register_reset.first_stage"]
modes = ["func"]
reason = "each port reset enters its own two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_registers.*"]
modes = ["func"]
reason = "the raw register reset forces the AXI4-Lite ready and valid outputs low, so that no access is taken during reset, and the register file's accept and response terms read those outputs; at release the ready and valid registers are still held by the synchronised reset, so the raw edge changes no register, and at assertion the domain's state is cleared by the synchronised reset that follows"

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
