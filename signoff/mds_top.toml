# ----------------------------------------------------------------------------
# mds_top.toml  Sign-off configuration of the scanner top
# ----------------------------------------------------------------------------
include = "signoff/mds_top.limits.toml"
design  = "designs/mds_top.json"

[files]
synth = "build/mds_top/results/ihp-sg13g2/mds_top/base/1_2_yosys.v"
odb   = "build/mds_top/results/ihp-sg13g2/mds_top/base/6_final.odb"
gds   = "build/mds_top/results/ihp-sg13g2/mds_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition, a hardened block, with the views of its routed database
[[macro]]
name = "mds_group"
lef  = "build/mds_group/results/ihp-sg13g2/mds_group/base/mds_group.lef"
gds  = "build/mds_group/results/ihp-sg13g2/mds_group/base/6_final.gds"
lib  = { slow    = "build/mds_group/results/ihp-sg13g2/mds_group/base/mds_group_slow.lib", typical = "build/mds_group/results/ihp-sg13g2/mds_group/base/mds_group_typ.lib", fast    = "build/mds_group/results/ihp-sg13g2/mds_group/base/mds_group_fast.lib" }

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes, and picks its case analysis from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/mds_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mds_top.sdc", "constraints/mds_shift.sdc"]
