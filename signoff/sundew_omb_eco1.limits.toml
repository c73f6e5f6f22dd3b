# ==============================================================
# sundew_omb_eco1.limits.toml  Specification limits of sundew_omb_eco1
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4        # 3% at 1.25 times the workload power

[routing]
top_layer = "M7"

[power]
corner   = "SS"
macro_mw = { fakeregfile_64x64 = 1.6, fakeregfile_32x46 = 0.9 }

# Clocks
[[timing.clock]]
name           = "clk_core"
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name      = "clk_core"
modes     = ["func"]
period_ns = 0.909

[[timing.clock]]
name      = "hclk"
modes     = ["func"]
period_ns = 2.5

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0

# Port budgets
[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "rc_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Throughput
[[goal]]
figure = "bench_ingress_gbps"
min    = 35.0

[[goal]]
figure = "bench_egress_gbps"
min    = 35.0

# Outline fixed at RTL freeze: 3:2, 54% utilization, 177.822 x 118.530 um
[[goal]]
figure = "die_area_um2"
min    = 21072
max    = 21083
