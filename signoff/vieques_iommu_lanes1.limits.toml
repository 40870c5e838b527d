# Vieques-IOMMU one-lane derivative (LANES = 1) sign-off limits, from the specification.
# Period and port budgets name their modes, because the first matching entry binds.

kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the planned 49,000 instances (one lane
# removes about 40% of the two-lane block's 82,000).
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop is judged with the specified macro powers.
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.4
macro_mw.fakeram7_256x32 = 1.1

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Functional port budgets
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["flt_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every port, both modes: drive and load, and the shift-mode budget
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Latency without contention and sustained throughput, from the testbench
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_miss_latency_cycles"
max = 24

[[goal]]
figure = "bench_lookups_per_lane_kcycle"
min = 990

# Outline of the derivative: 272.16 x 136.08 um (2:1, long edge south) for
# 62% utilization of the core by cells, taps and macros.
[[goal]]
figure = "die_area_um2"
min = 37030
max = 37040
