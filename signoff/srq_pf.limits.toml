kind = "block"
kit = "asap7"

# twice the estimate of 29,000 switched cells
cells = 58000

[limits]
# this level's share of 2.4% at the peak workload, which is 3% at 1.25 times it
ir_drop_pct = 0.8

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.5

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# eight 256x128 ring rams and four 256x32 map rams
[[goal]]
figure = "macro_area_um2"
min = 12640
