# Vieques-IOMMU 1.6 GHz speed grade sign-off limits, from the specification.
# The grade is the two-lane block on the same outline, pins and memories,
# with core_clk at 625 ps. The core_clk port budgets keep the base grade's
# share of the period (40% on requests, 45% on responses, 50% on fault
# writes), because the root complex runs on the same clock. The bus side is
# unchanged.
# Period and port budgets name their modes, because the first matching entry binds.

kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the planned 82,000 instances.
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop is judged with the specified macro powers, scaled from 1.45 GHz to
# 1.6 GHz and rounded up.
[power]
macro_mw.fakeram_256x64 = 2.21
macro_mw.fakeram7_128x64 = 1.55
macro_mw.fakeram7_256x32 = 1.22

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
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

# Functional port budgets, as shares of core_clk's period
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["flt_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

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

# Latency without contention and sustained throughput, from the testbench.
# The bounds stay in cycles: the root complex's pending-TLP buffer is 24 deep.
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_miss_latency_cycles"
max = 24

[[goal]]
figure = "bench_lookups_per_lane_kcycle"
min = 990

# The base grade's outline, 361.26 x 180.63 um, so that the die takes either grade.
[[goal]]
figure = "die_area_um2"
min = 65250
max = 65260
