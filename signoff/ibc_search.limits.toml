kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface, functional mode
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "orig_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ready inputs come from mode decision, as the candidates do
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput and latency, from the bench's sustained and latency runs
[[goal]]
figure = "bench_first_cost_cycles"
max = 26

[[goal]]
figure = "bench_cycles_per_block"
max = 40

# outline at RTL freeze: eight 115.83 um lanes with channels of at most 12 um,
# in a 6:1 strip (at most 1013.6 x 168.9 um)
[[goal]]
figure = "die_area_um2"
max = 171200
