include = "signoff/ibc_search.limits.toml"
design = "designs/ibc_search.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ibc_search/1_synth.v"
odb = "build/ibc_search/6_final.odb"
gds = "build/ibc_search/6_final.gds"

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
lib = { slow = "build/ibc_lane/views/ibc_lane_slow.lib", fast = "build/ibc_lane/views/ibc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
