# mds_group: the group partition, hardened once and placed four times

kind = "block"
kit  = "ihp-sg13g2"

# planned 15,000 cells; the ceiling is twice that
cells = 30000

[limits]
ir_drop_pct = 1.0              # partition share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, 143 MHz
[[timing.clock]]
name           = ["grp_clk*", "core_clk"]
modes          = ["func"]
period_ns      = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func"]
optional       = true
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# throughput of one group
[[goal]]
figure = "bench_group_samples_per_cycle"
min    = 4.0

# outline at RTL freeze, 1,325.28 x 774.90 um
[[goal]]
figure = "die_area_um2"
max    = 1026960
