# Lielupe-CE specification limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = "dmrs_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.120]
output_ns = [0.0, 1.120]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency
[[goal]]
figure = "bench_rb_cycles"
max = 48

[[goal]]
figure = "bench_latency_cycles"
max = 256

# Outline at RTL freeze: die 204.12 x 233.01 um, core 199.80 x 228.69 um
[[goal]]
figure = "die_area_um2"
max = 47563
