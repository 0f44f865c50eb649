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
