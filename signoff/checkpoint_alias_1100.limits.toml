# checkpoint_alias_1100 limits: the 1,100 MHz speed grade of checkpoint_alias
# Same RTL, bench, outline and pin edges as the 900 MHz release; clk_core at 0.909 ns.
# The port budgets stay in picoseconds as the specification gives them, because the blocks
# on the other side of each port keep their delays; the grade's gain is inside this block.

kind = "block"
kit = "asap7"

# ceiling: twice the 48,000-instance estimate, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power assumed for the drop, scaled from 900 MHz (1.5 and 3 mW) by the clock, 1100/900
[power]
macro_mw.fakeregfile_32x46 = 1.834
macro_mw.fakeregfile_128x64 = 3.667

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# execution lanes, west edge
[[timing.port]]
name = "ex_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

# memory operations and forwarded data, south edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# L1 drain port, south edge
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# commit and trap with the front end, notch edges
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.390]

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# throughput of the workload run
[[goal]]
figure = "bench_bundles_per_kcycle"
min = 1000

[[goal]]
figure = "bench_memops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_drains_per_kcycle"
min = 1000

# the 900 MHz release's outline: bounding square of the L, 164.16 um a side
[[goal]]
figure = "die_area_um2"
min = 26948.0
max = 26949.0
