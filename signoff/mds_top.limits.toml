# mds_top: the scanner top with four group partitions

kind = "block"
kit  = "ihp-sg13g2"

# planned 12,000 cells of its own; the ceiling is twice that
cells = 24000

[limits]
ir_drop_pct = 2.0              # top share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name           = ["grp_clk*", "core_clk"]
modes          = ["func"]
period_ns      = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 40.0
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

# sample buses, from launch flops with 4.3 ns of latency behind the grp_clk pin
[[timing.port]]
name     = ["samp*"]
modes    = ["func"]
input_ns = [5.2, 7.45]
against  = "pin"

# defect records
[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

# register ring
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan shift, half the scan period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# throughput, burst rate, stop and restart
[[goal]]
figure = "bench_samples_per_cycle"
min    = 16.0

[[goal]]
figure = "bench_record_cycles"
max    = 4.0

[[goal]]
figure = "bench_stop_cycles"
max    = 24.0

[[goal]]
figure = "bench_restart_cycles"
max    = 32.0

# stop and restart at the lowest group clock
[[goal]]
figure = "bench_slow_stop_cycles"
max    = 24.0

[[goal]]
figure = "bench_slow_restart_cycles"
max    = 32.0

# outline at RTL freeze, 5,430.72 x 1,108.08 um
[[goal]]
figure = "die_area_um2"
max    = 6017673
