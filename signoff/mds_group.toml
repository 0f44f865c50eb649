# ----------------------------------------------------------------------------
# mds_group.toml  Sign-off configuration of the group partition
# ----------------------------------------------------------------------------
include = "signoff/mds_group.limits.toml"
design  = "designs/mds_group.json"

[files]
synth = "build/mds_group/results/ihp-sg13g2/mds_group/base/1_2_yosys.v"
odb   = "build/mds_group/results/ihp-sg13g2/mds_group/base/6_final.odb"
gds   = "build/mds_group/results/ihp-sg13g2/mds_group/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition is tested where it stands in the top bench, which also holds
# the log's two-port SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes, and picks its case analysis from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/mds_group.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mds_group.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Sample bus, from the read channel's launch flops 4.3 ns behind the pin edge
[[timing.port]]
name     = ["samp*"]
modes    = ["func"]
input_ns = [5.2, 7.45]
against  = "pin"

# Event FIFO read side, 60 % of the core_clk cycle in the top's intake
[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Scan shift, half the scan period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drive and load of every port, as at the top
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0
