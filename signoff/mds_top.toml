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
# Benches
# ============================================================================

# The design description holds twelve runs, the most that it may list, so
# the top bench stands here once more for the runs after them. Two of the
# eight phase sets of train_phases stand here, one that dropped an event on
# the RTL before the oldest-first writer and the six-entry queue and one
# that joined two dropouts, to keep the mutant runs short; tests/topbench
# runs all eight.
[[extra_bench]]
top      = "mds_top_tb"
files    = ["tb/mds_top_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=drain", "+test=gaps", "+test=merge_wait", "+test=stop_full", "+test=clock_stop_full",
            "+test=start_after_reset", "+test=close_burst", "+test=dropout_train", "+test=intake_margin",
            "+test=write_wait", "+test=survivor_wrap", "+test=join_order",
            "+test=train_phases +phases=0", "+test=train_phases +phases=1"]

# ============================================================================
# Mutants
# ============================================================================

# Survivors of the top's draw, with what is known of each, as drawn on the
# RTL of 8d057cc (trial run with drain in the design's bench and without
# intake_rate). 9: the SRAM clock gate's enable stuck at 1 only adds clock
# edges with A_MEN low, which leave the array and A_DOUT alone, so it is
# equivalent by argument (not proved by the tool). 107 (105 and 106 in
# earlier draws): command_count_q alternating 0 and 3 is equivalent under
# the ring's frame spacing of 7 ring_clk cycles or more, an argument on
# timing and not a proof. 106 (the merger's head_busy) and 94 (the
# correlator's row 1 retire) are caught by the runs write_wait and
# survivor_wrap above. 91 (group 0's
# evt_valid held low for one cycle after each word taken while the next is
# already shown) is equivalent since the merge decision is registered, by
# argument: the merge takes at most one word of a group every second
# cycle, a word read at cycle c reaches the head buffer at c + 2 and can be
# taken at c + 4 at the earliest, and the next word, read at c + 2, arrives
# at c + 4 in time for that head load, so the head contents and take
# cycles do not change. Two reads in consecutive cycles need two free
# credits while words are shown, which happens only just after the FIFO was
# empty, so it cannot fill in that window and its drops, words and markers
# do not change either.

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

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_defect_log.write_gray_q", "u_group*.group_ready", "u_group*.rd_ack", "u_group*.stop_ack", "u_group*.stop_done", "u_ring_node.snapshot_ack_q", "u_ring_node.snapshot_req_q", "u_ring_node.write_strobe_q"]
reason = "the log's Gray write pointer, the partitions' status levels and read acknowledge toggles, and the ring node's snapshot handshake and write strobe"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.stage1_q", "u_clock_reset.u_core_reset_sync.stage2_q", "u_clock_reset.u_ring_reset_sync.stage1_q", "u_clock_reset.u_ring_reset_sync.stage2_q"]
reason = "asynchronous chip reset, released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.threshold_q", "u_ring_node.min_len_q", "u_ring_node.close_gap_q", "u_ring_node.dropout_length_q", "u_ring_node.dropout_tracks_q", "u_ring_node.scratch_length_q", "u_ring_node.scratch_tracks_q", "u_ring_node.command_stop_q", "u_ring_node.command_start_q", "u_ring_node.command_count_q"]
reason = "ring_clk configuration and commands, copied into core_clk registers only on the enable that follows the synchronized write strobe"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot_stopped_q", "u_ring_node.snapshot_running_q", "u_ring_node.snapshot_records_q", "u_ring_node.snapshot_early_q", "u_ring_node.snapshot_seen_q"]
reason = "core_clk status snapshot, held until the ring_clk status registers load it behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_group*.rd_data"]
to     = ["u_ring_node.group_data_q"]
reason = "partition read data, held from the acknowledge toggle and loaded behind its synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_clock_reset.stop_req", "u_clock_reset.grp_reset_req", "u_ring_node.rd_req", "u_ring_node.g_group_copy[*].group_threshold_q", "u_ring_node.g_group_copy[*].group_min_len_q", "u_ring_node.read_address[*].address_q", "rst_n"]
to     = ["u_group*.stop_req", "u_group*.grp_reset_req", "u_group*.rd_req", "u_group*.cfg_threshold", "u_group*.cfg_min_len", "u_group*.rd_addr", "u_group*.rst_n"]
reason = "inputs of the hardened partition, whose own sign-off judges their synchronizers, the configuration captured on leaving a stop and the held read address"

[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out", "u_group*.scan_in"]
reason = "scan chains change only in shift mode and are not used in mode func"

# ============================================================================
# Scan inserted after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"
