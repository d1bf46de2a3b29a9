kind = "block"
kit = "asap7"
cells = 88000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.332
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.319]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.248]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_frame_cycles"
max = 167000

[[goal]]
figure = "bench_max_latency"
max = 25

[[goal]]
figure = "die_area_um2"
max = 55533

[[goal]]
figure = "power_mw"
max = 148.8
