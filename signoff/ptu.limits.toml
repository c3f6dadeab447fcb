kind = "block"
kit = "asap7"

# about 50,000 cells planned; twice that as the ceiling for synthesis settings
cells = 100000

[limits]
# 3% at 1.25 times each rail's peak is 2.4% at the peak, since static drop is linear in current
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "func_rcoff"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_axi"
modes = ["func", "func_rcoff"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
[[timing.port]]
name = "req*"
modes = ["func", "func_rcoff"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dram_*"
modes = ["func", "func_rcoff"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmp_*"
modes = ["func", "func_rcoff"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func", "func_rcoff"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func", "func_rcoff"]
output_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# OUTLINE (RTL freeze: the 1.5:1 die of 334.584 x 223.020 um, notch from (167.292, 111.510) um, 53% of the L)
[[goal]]
figure = "die_area_um2"
max = 74620
