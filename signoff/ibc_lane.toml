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
