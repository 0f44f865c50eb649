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
# Benches
# ============================================================================

# The partition's own FIFO words and read data, which the top bench sees only
# through the intake and the ring.
[[extra_bench]]
top      = "mds_group_port_tb"
files    = ["tb/mds_group_port_tb.sv"]
plusargs = ["+test=ports", "+test=stop_full", "+test=reset_start", "+test=slot_refill"]

# The run detector's fill counter needs no test of its count order. With
# bit 1 of its adder input inverted it walks each aligned block of four as
# 4k, 4k+3, 4k+2, 4k+1 and still reaches 4k+4 in four steps, so it meets
# the even end count 2N + 4 at the same step and that mutant is equivalent.
#
# The synchronized grp_reset_req stuck at 0 keeps a stopped group in its
# stopped state instead of the halted one, so the datapath's regional
# resets are not held while it is stopped. The gated clock is off then,
# and a restart from either state holds those resets for the same 4 gated
# cycles and captures the configuration alike, so nothing differs at the
# ports. The read port, on the gated clock, cannot show the soft reset bit
# of a stopped group either. This is an argument, not a proof.

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes, and picks its case analysis from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/mds_group.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mds_group.sdc", "constraints/mds_shift.sdc"]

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
from   = ["grp_reset_req", "stop_req"]
to     = ["u_clocking.u_request_sync.stage1_q"]
reason = "request levels from the top's core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["rd_req"]
to     = ["u_clocking.u_read_sync.stage1_q"]
reason = "read request toggle from the top's ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event_fifo.read_gray_q", "u_event_fifo.write_gray_q"]
reason = "Gray-coded pointers of the event FIFO"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clocking.u_core_reset_sync.stage1_q", "u_clocking.u_core_reset_sync.stage2_q", "u_clocking.u_group_reset_sync.stage1_q", "u_clocking.u_group_reset_sync.stage2_q"]
reason = "asynchronous chip reset, released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["cfg_threshold", "cfg_min_len"]
to     = ["u_clocking.threshold", "u_clocking.min_length"]
reason = "configuration held by the ring while the group is stopped, captured when the group leaves the stop, which follows from the synchronized stop request"

[[crossing]]
scheme = "other"
from   = ["rd_addr"]
to     = ["u_regs.address_q"]
reason = "read address held by the ring from the request toggle to the acknowledge; the register samples it every cycle and is read only after the toggle has passed the request synchronizer (interface specification, group status read)"

[[crossing]]
scheme = "qualified"
from   = ["u_event_fifo.g_word[*].data_q"]
to     = ["u_event_fifo.evt_data"]
reason = "event FIFO words, read in the core_clk domain only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from   = ["u_clocking.stop_ack", "u_clocking.group_ready", "u_event_fifo.stop_done", "u_regs.rd_ack"]
to     = ["stop_ack", "group_ready", "stop_done", "rd_ack"]
reason = "status levels and the read acknowledge toggle, synchronized at the top in the core and ring domains"

[[crossing]]
scheme = "other"
from   = ["u_regs.rd_data"]
to     = ["rd_data"]
reason = "read data held from the acknowledge toggle until the next request, read at the top after the toggle is synchronized"

[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out"]
reason = "scan outputs change only in shift mode and are not used in mode func"

# ============================================================================
# Scan inserted after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"
