# Nantes-TXS sign-off limits, from the specification
kind = "block"
kit = "asap7"

# about 50,000 cells planned; 77,162 at the first synthesis with the smallest window depth, which is the
# corrected size; ceiling 100,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.5 mW assumed for each SRAM macro
[power]
macro_mw = { fakeram_256x128 = 1.5, fakeregfile_128x64 = 1.5 }

# core clock, 937.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional mode, ports without an interface budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ingress, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# completion release, north edge
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# issue, east edge
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# context memory interface, south edge
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.420]

# scan shift mode, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained workload: one descriptor per cycle, the lowest rate over phases at the requirement's edge (batches
# averaging 2.0, fills and pins answered at up to 40 cycles, every ready high): a working set that fits the cache,
# one in which about half of the lookups miss, and one in which nearly every lookup misses
[[goal]]
figure = "bench_issue_per_kcycle"
min = 1000

# sustained workload: batches averaging two or more
[[goal]]
figure = "bench_batch_x100"
min = 200

# arrival to issue on an uncontended context hit
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# outline at 56% starting utilization, fixed at RTL freeze (die 241.92 x 151.2 um)
[[goal]]
figure = "die_area_um2"
max = 36600
