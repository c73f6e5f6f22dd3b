# ==============================================================
# sundew_omb_1200.limits.toml  Specification limits of the 1.2 GHz grade
# ==============================================================

# The 1.2 GHz grade of sundew_omb: release 1.1's function in release 1.0's
# outline, pins and bump map, with clk_core at 833 ps. Every other limit
# is the 1.1 GHz grade's.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4        # 3% at 1.25 times the workload power

[routing]
top_layer = "M7"

# The register-file estimates are for 1.1 GHz. The workload writes and
# reads each macro in the same share of cycles, so they are scaled by
# 909 / 833 and rounded up.
[power]
corner   = "SS"
macro_mw = { fakeregfile_64x64 = 1.75, fakeregfile_32x46 = 0.99 }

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
period_ns = 0.833

[[timing.clock]]
name      = "hclk"
modes     = ["func"]
period_ns = 2.5

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0

# Port budgets: 40% and 50% of the clk_core period, as in the 1.1 GHz grade
[[timing.port]]
name       = "mesh_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 2.0

[[timing.port]]
name       = "rc_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 8.0

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Throughput: one 32-byte beat per cycle at 1.2 GHz is 38.4 GB/s
[[goal]]
figure = "bench_ingress_gbps"
min    = 38.0

[[goal]]
figure = "bench_egress_gbps"
min    = 38.0

# Outline of releases 1.0 and 1.1: 3:2, 177.822 x 118.530 um
[[goal]]
figure = "die_area_um2"
min    = 21072
max    = 21083
