.. ----------------------------------------------------------------------------
.. specification.rst  Chiloe-MDS design specification
.. ----------------------------------------------------------------------------

=====================================
Chiloe-MDS Media Defect Scanner
=====================================

1. Design
=========

Chiloe-MDS is the media defect scanner of an archive tape drive controller.
It receives 16 equalized read channel tracks in four clock groups, detects
each track with a soft-output Viterbi detector, finds runs of low reliability,
joins runs on adjacent tracks into defect regions, classifies each closed
region as a dropout, a scratch or another defect, and hands 64-bit defect
records to the buffer manager. Every record is also kept in a 256-entry
defect log that the register ring can read.

The block is built in IHP SG13G2 as two levels. The group partition
``mds_group`` serves four tracks. It is hardened once and placed four times
(``u_group0`` to ``u_group3``). The top ``mds_top`` holds the four partitions,
the event intake and correlator, the region merger, the record output, the
defect log, the register ring node and the clock and reset controller.

The main figures are given in the following table.

=================================  ===================================
Figure                             Value
=================================  ===================================
Tracks                             16, in 4 groups of 4
Sample rate                        143 Msample/s per track, 2.29 Gsample/s in all
Core clock                         143 MHz (7.0 ns)
Ring and scan clocks               25 MHz (40 ns)
Record burst rate                  1 record per 4 ``core_clk`` cycles
Position width                     24 bits, modulo 2\ :sup:`24`
SRAMs                              10 x 256x64 single port, 2 x 256x32 two port
Planned size                       15,000 placed cells a partition, 12,000 top
=================================  ===================================

2. Clocks and modes
===================

All clocks are asynchronous to each other. Setup uncertainty is 0.21 ns and
hold uncertainty 0.05 ns on every clock. The clocks are listed in the
following table.

============  ==========  =======  ==================================================
Clock         Period      Mode     Use
============  ==========  =======  ==================================================
grp_clk0..3   7.0 ns min  func     one group each, from the read channel, stops and restarts
core_clk      7.0 ns      func     FIFO read side, intake, merger, records, log write
ring_clk      40 ns       func     register ring, log read
scan_clk      40 ns       shift    every flop during scan shift
============  ==========  =======  ==================================================

The timing mode ``func`` covers any subset of groups stopped. In mode
``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) every flop of the block is
clocked by ``scan_clk`` through the scan clock mux of its domain.

2.1 Group clock path
--------------------

Each group's clock passes, in order, the scan clock mux (``scan_mode``
selects ``scan_clk``), a delay line of fixed delay cells, the ungated branch,
the group stop gate and the gated tree. The ungated branch clocks the
synchronizers, the position counter, the regional reset registers, the stop
controller, the processed-sample counter and the event FIFO write side. The
stop gate is the latch-based ``sg13g2_slgcp_1``, enabled synchronously to the
ungated clock, with its test enable on ``scan_en``. Below it, each unit has
its own gate of the same cell, also with its test enable on ``scan_en``: the
detectors, run detector and summarizer are enabled on a taken sample.

The delay line brings the insertion delay from the ``grp_clk`` pin to the
partition's flops into 3.5 to 4.6 ns at the slow corner (plan 4.0 ns), to
match the read channel's launch latency of 4.3 ns. The number of delay cells
is a parameter of ``mds_group_clocking`` and is set from the clock tree
report of the partition. The partition's tree without the line measured 2.4 to
3.3 ns and each delay cell about 0.69 ns at the slow corner (run r8 in the
run records), so the line has two cells.

The tree builder balances the gated branches against the ungated one by
chains of delay buffers, and it overshoots: in run r23 the padded branches
reached 0.33 ns past the latest register without padding at the tree stage,
and the insertion read 4.13 to 4.92 ns at sign-off. After the tree, a step
of the partition flow (``flow/scripts/group_clock_trim.tcl``) removes a
delay buffer while the latest register below it is later than the latest
unpadded register and the earliest below it stays no earlier than the
clock's earliest.

The read side of the partition (``core_clk`` branch) has no delay line in
``func``, because the top's trunk supplies that delay.

2.2 Scan clock distribution
---------------------------

``scan_clk`` enters at the north centre and reaches each domain's scan clock
mux through a distribution of its own. At the top it is a balanced tree
from the pin to the four partitions' ``scan_clk`` pins and to the scan
muxes of the top's ``core_clk`` and ``ring_clk`` trees. In the partition the
pin feeds two branches. The group branch takes the group's scan mux, so
that in ``shift`` the scan clock passes the group delay line, the stop gate
and the gated trees like ``grp_clk``. The read branch passes a delay line of
its own ahead of the read side's scan mux, sized so that the read tree's
flops are clocked with the group tree's. Each branch has the insertion
budget given in the following table, at the slow corner, from the pin that
the branch starts at.

==========================  ============================================  ===========
Branch                      Path                                          Budget
==========================  ============================================  ===========
Partition, group side       mux, 2 delay cells, stop gate, gated trees    4.0 to 4.6 ns
Partition, read side        6 delay cells, mux, read tree                 group side +- 0.3 ns
Top, to partition pins      tree from the ``scan_clk`` pin                equal at all four
Top, own trees              tree to the scan muxes, then the domain tree  partition pin + group side
==========================  ============================================  ===========

With the two-cell line of the group side alone the read side's flops were
clocked 2.1 ns ahead of the group side's in ``shift`` (run r13: 2.29 ns
against a mean of 4.41 ns), which failed the port skew and the event
outputs' hold. Each further delay cell adds about 0.62 ns at the slow
corner, so the read line has four cells more than the group line.

2.3 Other clock paths
---------------------

``core_clk`` enters at the north centre and is carried along the strip by
two hand-built trunks of ``sg13g2_buf_16``, each a binary tree over the
band's length with eight leaves 678 um apart and a repeater at most every
500 um. The first runs from the port to the partitions' ``core_clk`` pins,
each pin driven by a chain of seven buffers that stands in for the top
registers' leaf trees. The second runs from the top's clock mux, which
stands at the pin, to the leaves, where the tree builder grows the trees of
the top's registers, gates and SRAMs, the registers behind three buffers
more than the gated branches. The target is 4.6 ns or less from the pin to
every ``core_clk`` flop of both levels at the slow corner, with 0.6 ns of
skew or less.

``ring_clk`` enters at the west edge. Its scan mux has a copy for each
ungated leaf, and those copies drive fewer buffer levels than the gated
branch, so on the routed top each leaf net's registers get delay cells of
their own up to the latest leaf (about 3.9 ns), which also brings the ring
closer to the other trees in ``shift``. A ``core_clk`` SRAM clock pin that
comes more than a buffer's delay (0.1 ns) ahead of the top's first register
gets buffers, so that it comes no later than that register.

Every domain has clock gates. Clock gates, clock muxes, delay cells,
synchronizers and SRAMs are instantiated through wrapper modules only
(section 9).

3. Data formats
===============

3.1 Samples
-----------

Each group bus ``samp<g>_data[23:0]`` carries four tracks, track t of the
group in bits 6t+5 to 6t. A sample is a signed 6-bit value (-32 to 31). The
nominal levels of the partial-response target are -16, 0 and +16. Samples are
taken on every ``grp_clk`` cycle in which ``samp<g>_valid`` is high. The
global track number is 4g + t.

3.2 Positions
-------------

The group position is the count of valid samples on the group's bus since
``rst_n``, 24 bits wide, wrapping modulo 2\ :sup:`24`. It is counted on the
ungated branch, so it keeps counting while the group is stopped, and all four
groups stay aligned as long as the read channel delivers every tape sample on
every group. The first valid sample after the group domain leaves reset
(registered on the fourth ``grp_clk`` edge after ``rst_n`` rises) has
position 0.

Positions are compared modulo 2\ :sup:`24`: a is before b when (b - a) mod
2\ :sup:`24` lies in 1 to 2\ :sup:`23` - 1. Every comparison in the design
and the reference model uses this rule. It is exact while the positions
compared lie within 2\ :sup:`23` samples (58 ms at full rate) of each other.
The region length saturates (section 5.5), so an open region never compares
positions further apart than that.

3.3 Events and markers
----------------------

The event FIFO carries 43-bit words of two kinds. Both formats are given in
the following table.

============  ========  ==================================================
Bits          Field     Meaning
============  ========  ==================================================
42            kind      0 event, 1 marker
**Event**
41:40         track     track within the group
39:16         start     position of the first sample of the piece
15:7          length    piece length minus 1 (0 to 511)
6:2           minimum   lowest reliability in the piece
1             cont      the run goes on in the next piece
0             trunc     the run was cut by a group stop
**Marker**
41:40         type      0 periodic, 1 idle, 2 start, 3 stop
39:16         key       no later event of the group ends before this position
15:0          offset    key + 1 - watermark, 0 to 65,535
============  ========  ==================================================

The end of an event is start + length. The key of an event is its end. The
watermark of a marker is key + 1 - offset: no later event of that group
starts before the watermark.

3.4 Records
-----------

A record describes one closed region. Its 64 bits are given in the
following table.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
63:62    class       0 other, 1 dropout, 2 scratch
61       early       closed before its time (table full)
60       trunc       holds a piece cut by a group stop
59:44    tracks      one bit per global track
43:39    minimum     lowest reliability in the region
38:24    length      end - start + 1, saturated at 32,767
23:0     start       position of the region's first sample
=======  ==========  ==========================================================

4. Partition ``mds_group``
==========================

Data flows from the south edge to the north edge through the units in the
following table, at one sample per track per ``grp_clk`` cycle, with no
back-pressure toward the read channel.

======================  ===============================  =================================
Module                  Function                         Clock and reset
======================  ===============================  =================================
mds_group_clocking      clock path, synchronizers,       ungated, ``rst_n``
                        regional resets, stop control
mds_sample_input        pin registers, position and      ungated, ``rst_n``
                        processed-sample counters
mds_sova (x4)           detector, one track each         gated, datapath reset
mds_run_detector        runs, pieces, flush              gated, datapath reset
mds_segment_summarizer  per-segment history, 2 SRAMs     gated, datapath reset
mds_event_fifo          event slots, markers,            write ungated, read ``core_clk``,
                        asynchronous FIFO                ``rst_n`` only
mds_group_regs          read port for the top            gated, ``rst_n`` only
======================  ===============================  =================================

4.1 Sample input
----------------

The pin registers take ``samp_data`` and ``samp_valid`` on every ungated
``grp_clk`` edge. The position counter counts every registered valid sample.
A sample is taken (passed to the detectors) when it is valid and the group is
running, that is after ``group_ready`` and before a stop. The processed-sample
counter (32 bits, ``rst_n`` only) counts the samples taken. Each taken sample
is tagged with its position, and the detector pipeline advances by one step
for each taken sample and never otherwise.

4.2 Detector ``mds_sova``
-------------------------

Each track has a 4-state soft-output Viterbi detector on the PR4 target
1 - D\ :sup:`2`. With the written bit b\ :sub:`k` in {0, 1}, the noiseless
sample is y\ :sub:`k` = 16 (b\ :sub:`k` - b\ :sub:`k-2`). The state after
step k is s = 2 b\ :sub:`k` + b\ :sub:`k-1`. State s has the predecessors
p(x) = 2 b\ :sub:`k-1` + x for x in {0, 1}, where b\ :sub:`k-1` is bit 0 of s,
and the branch from p(x) has the ideal output d = 16 (b\ :sub:`k` - x).

Branch metrics are the squared error with the sample's own square removed
and scaled by 1/32, for the sample y (signed):

==========  ===============
Ideal d     Branch metric
==========  ===============
0           0
+16         8 - y
-16         8 + y
==========  ===============

Path metrics are 9-bit two's complement values that wrap. For each state s
the two candidates are c(x) = pm[p(x)] + bm(d(x)) mod 512. The difference
D = c(1) - c(0) is read as a signed 9-bit number. The survivor is x = 1 when
D is negative and x = 0 otherwise (ties take x = 0). The new metric is
c(x) of the survivor, the decision of state s is x, and the metric difference
is delta = min(\|D\|, 31). The path metric spread is at most 128 and \|D\| at
most 168, so 9 bits never alias (section 4.2.1).

The survivor memory is a register exchange of ``SURVIVOR_DEPTH`` (N)
positions per state, each holding a bit u and a 5-bit reliability r.
Position 0 holds b\ :sub:`k-2`, position j holds b\ :sub:`k-2-j`. With p the
surviving and q the other predecessor of s, one step updates every state at
once:

* u[s][0] = x, r[s][0] = delta
* for j = 1 to N-1: u[s][j] = u[p][j-1], and r[s][j] = min(r[p][j-1], delta)
  when u[p][j-1] differs from u[q][j-1], else r[p][j-1]

The detector's output is position N-1 of state 0: bit u[0][N-1] and
reliability r[0][N-1]. After reset all path metrics are 0, all bits 0 and all
reliabilities 31. The sample and branch metric registers and the decisions
reset to 0 and the deltas to 31, and the output register to bit 0 with
reliability 31.

The pipeline has five stages, each advancing only on a detector step: the
sample register, the branch metric register, the add-compare-select loop
(path metrics with decisions and deltas), the register exchange, and the
output register. The add-compare-select loop holds one add, one compare and
one select per state. The delta reaches the reliability update one stage
later, outside the loop. The output after step n belongs to the sample taken
at step n - L, where L = N + 5 is the detector latency in steps (17 at the
built depth N = 12).

4.2.1 Metric range
^^^^^^^^^^^^^^^^^^

For one sample the branch metrics differ by at most 64 (y = -32 gives 40
and -24). Every state is reached from every state in two steps, so after two
steps no path metric exceeds the lowest one by more than 2 x 64 = 128. Two
candidates into one state differ by their predecessors' spread (128 at most)
plus their branch metrics' difference (at most 40, between d = 0 and one
of d = +16 or -16), so \|D\| is at most 168, below 256. The reference
model asserts both bounds on every vector.

4.3 Run detector
----------------

The run detector works on the detector outputs, one step per taken sample.
The position q of the output sample is the position of the sample taken at
the same step minus L. A sample is flagged when its reliability is below
``cfg_threshold``. For the first F = 2N + 5 steps after the datapath reset
(29 at N = 12) no sample is flagged, because the detector outputs its reset
contents and then reliabilities of metrics that started equal.

A run is a sequence of flagged samples of one track at consecutive
positions. Each track keeps the start of its open piece, the lowest
reliability in the piece, the run's length so far and whether the run has
already written a piece. The run detector writes events into the track's
event slot (section 4.5) as follows.

* End. When sample q is not flagged and the track has an open run, the run
  ends at q - 1. The piece from its piece start to q - 1 is written with
  cont = 0, if the run's length is at least ``cfg_min_len`` or the run has
  written a piece before. Otherwise the run is dropped silently.
* Segment end. When sample q is flagged and q mod 256 = 255, the open piece
  from its piece start to q is written with cont = 1 if the run's length is at
  least ``cfg_min_len``. The next piece then starts at q + 1. A shorter run is
  not written and keeps its piece start.
* Stop. When the group stops, each open run is written as a piece with
  trunc = 1, under the same length rule as an end.

An empty piece is never written: a run that ends, or is flushed by a stop,
right after it wrote a cont piece at a segment end writes nothing more, and
its last piece keeps cont = 1 and trunc = 0. ``cfg_min_len`` of 0 acts as
1. A piece is at most 255 + 15 samples long, so
the 9-bit length field never overflows.

4.4 Segment summarizer
----------------------

For each track and each 256-sample segment (positions 256 s to 256 s + 255),
the summarizer counts the flagged samples, keeps the lowest reliability and
the offset within the segment of the first run start. After a restart it
takes the samples from the first step after the F unflagged steps. The
minimum covers every sample that it takes, flagged or not. It writes the four
summaries of a segment when the segment's last sample has been processed,
into address s mod 256 of both SRAMs, tracks 0 and 1 into SRAM 0 and tracks
2 and 3 into SRAM 1, so that the history holds the last 256 segments
(65,536 samples). A segment entry of one track is 32 bits:

=======  =========  ===================================================
Bits     Field      Meaning
=======  =========  ===================================================
31:24    tag        segment number bits 15 to 8
23:15    count      flagged samples in the segment, 0 to 256
14:10    minimum    lowest reliability in the segment
9        run        a run started in the segment
8:1      first      offset of the first run start in the segment
0        partial    the segment was not processed whole (stop or reset)
=======  =========  ===================================================

Track t of the group is in bits 32(t mod 2) + 31 to 32(t mod 2) of SRAM
t / 2. A segment that is only partly processed, because the group stopped or
restarted within it, is written with partial = 1 at the group's next
segment end or stop.

4.5 Event slots, markers and FIFO
---------------------------------

Each track has an event slot of two entries, taken in the order they were
written. An event written into a full slot is dropped and counted in the
group's dropped-event counter. An entry taken by the writer frees its place
in the same cycle, so an event written into that slot in that cycle is
kept. Two entries carry the segment end, where the writer needs up to five
cycles for a marker and four cont pieces while further runs can end. On every ungated cycle, the
FIFO writer puts at most one word into the asynchronous FIFO, when it is not
full. A due marker goes first. Otherwise the writer takes the head entry that
was written first. Of entries written in the same cycle, the one that ends
first is taken first, and of two with the same end, the lower track's.
Events reach the slots in the order of their ends, so each group's events
enter the FIFO in that order, however many entries the slots hold, and the
correlator's join test (5.4) sees every earlier event of a track before a
later one of the next.

A periodic marker is due after each step whose output position q satisfies
q mod 32 = 31, once the first F steps after the datapath reset have passed.
An idle marker is due once in each stretch of 32 or more consecutive
running cycles without a taken sample, after its 32nd cycle. A later due
marker replaces one not yet written. A marker still due at a stop is
written before the stop marker. One still due while a start marker waits is
written after it, with key and watermark computed then. A marker's key and
watermark are computed in the cycle it is written:

* key = the lower of the last processed position q and the ends of the
  events held in slots
* watermark = the lowest of q + 1, the piece starts of the open runs and the
  starts of the events held in slots

The start marker is written when the group becomes ready after a restart,
with key and watermark both equal to the bus position P0 at that moment.
Until the run detector has processed its first sample after the fill (the
F unflagged steps of section 4.3), the last processed position q is taken
as P0 - 1. The stop marker is written after the stop flush, once every slot
is empty, with key q and watermark q + 1. A stop marker written after the
restart has key P0 and watermark P0 + 1. A stop whose flush comes while the start marker
still waits is written after that start marker. A restart while both still
wait removes the two, because their run wrote no event, and the waiting
start marker takes the new P0.

The FIFO holds 16 words in flops, with Gray-coded pointers crossing each way
through two-stage synchronizers. The read side presents its head on
``evt_data`` with ``evt_valid`` from a head register and advances when
``evt_ready`` is high. A word that has just crossed shows on ``evt_valid``
one ``core_clk`` cycle after its pointer is synchronized. The depth follows
from the marker rate. While the merge waits on a group, the intake takes
that group's words as fast as the merged queue frees entries (section 5.3).
With ``rec_ready`` high this is one marker every 2 ``core_clk`` cycles and
one event every 3 cycles, or 5 after a merge of three regions. Only a start
marker or an early close at the head of the queue, which waits for the due
closes, holds it longer. A word of a leading group waits for the position
difference, one marker interval of 32 steps and about 10 cycles of crossing.
In that time its FIFO holds one periodic marker every 32 samples and the
four events of a four-track dropout, so the groups' positions may differ by
(16 - 4) x 32 - 32 - 10 = 342 samples. The six words that the intake holds
for each group are left as margin. The argument assumes that the four groups
take samples at the same mean rate, as they do when they read one tape. A
group whose clock runs slower for long, so that the positions differ by more
than that, makes the merge wait on it until the faster groups' FIFOs fill
and their events are dropped and counted.

4.6 Read port
-------------

The top reads counters and history through a toggle handshake. The top
changes ``rd_addr`` and then toggles ``rd_req``. The group synchronizes
``rd_req``, reads the addressed item, places it on ``rd_data`` and toggles
``rd_ack``. The address is registered before use, and a history read lands in
a register beside the SRAMs one ``grp_clk`` cycle after the SRAM read, so a
read takes at most six ``grp_clk`` edges after ``rd_req`` is synchronized. ``rd_addr`` and ``rd_data`` are held stable between the
toggles. The handshake flops are reset by ``rst_n`` only, so a soft reset
never puts them out of step. A history read and a segment write that meet on
the SRAM are served in that order: the write first, the read one cycle
later. The group address space is in the interface description.

4.7 Group stop and restart
--------------------------

The group controller runs on the ungated branch. After ``rst_n`` the group is
stopped and held in soft reset. It acts on the synchronized levels
``stop_req`` and ``grp_reset_req`` as follows. Their synchronizers clear to
1, the levels that the top drives from ``rst_n``, so a start that falls
before the group leaves reset is taken once it does.

1. Running, ``stop_req`` rises. From the next cycle no sample is taken. The
   run detector flushes its open runs into their slots with trunc = 1 (one
   cycle), the stop gate is disabled, and ``stop_ack`` rises two cycles
   later, once the gated clock has stopped. The FIFO writer, on the ungated
   clock, then empties the slots and writes the stop marker. ``stop_done``
   rises once the group owes no marker and the last word has entered the
   FIFO, and falls at the next restart. From then the top drains the FIFO
   without ``grp_clk``.
2. ``grp_reset_req`` rises. The datapath regional reset registers clear the
   datapath. Samples in the detector pipeline are discarded.
3. ``stop_req`` and ``grp_reset_req`` fall together. The group enables the
   stop gate, holds the datapath regional resets for 4 more gated cycles by a
   counter on the ungated branch, captures ``cfg_threshold`` and
   ``cfg_min_len``, writes the start marker and raises ``group_ready``.
   ``stop_ack`` falls. Samples are taken from the next cycle. The first
   sample taken has position P0, or P0 + 1 when the bus carried a valid
   sample in the cycle before ``group_ready`` rose.

``group_ready`` falls when ``stop_req`` rises again.

5. Top ``mds_top``
==================

5.1 Clock and reset controller
------------------------------

``mds_clock_reset`` holds the scan clock muxes of ``core_clk`` and
``ring_clk``, a reset synchronizer for each, and the stop and restart
sequencer of each group on ``core_clk``. The sequencer states are given in
the following table.

==========  ============  ================  ========================================
State       stop_req      grp_reset_req     Leaves on
==========  ============  ================  ========================================
stopped     1             1                 start command: both fall, to starting
starting    0             0                 ``group_ready`` seen: to running
running     0             0                 stop command: ``stop_req`` rises, to stopping
stopping    1             0                 ``stop_ack`` seen: ``grp_reset_req`` rises, to stopped
==========  ============  ================  ========================================

A group reads as stopped in STATUS only in state stopped with its
``stop_done`` seen, so that the firmware knows when ``grp_clk<g>`` may stop.
A start command does not wait for ``stop_done``. A command that does not
fit the state (a start while running, a stop while stopped) is ignored. A stop command received while starting, or a start
command received while stopping, is held and carried out when the state is
reached. The group's core copy of ``cfg_threshold`` and ``cfg_min_len`` is
frozen from the start command until ``group_ready`` is seen.

5.2 Ring node
-------------

The ring node registers the ring bytes on ``ring_clk`` with one cycle of
latency and holds the configuration registers, the command register and the
indirect read registers (interface description). A write to any register
toggles a write strobe, and ``core_clk`` takes a copy of the configuration
and the command on the synchronized strobe. Two writes are at least 7
ring cycles apart (six bytes and an idle cycle), so the registers are stable
while the copy is taken. The correlator and the region merger each register
``close_gap`` once more beside their own logic, so a new gap acts in both
one ``core_clk`` cycle after the copy.

Group reads are issued by the ring node on the read port of the addressed
group. A group that is not running is not accessed: the read is answered at
once with the data 0 and the status bit ``stopped``. A stop command for a
group with a read outstanding is passed on only when the read completes.

5.3 Event intake
----------------

The intake takes the event FIFO heads of the four groups through a pipeline
of registers near each partition's east half, at least one stage per 1.5 mm
of wire, with credit flow control, into a head buffer of each group at the
centre. It merges the four streams into one, in the order of their keys.

A group is a member of the merge from its start marker until its stop
marker. For each member the intake keeps the key and watermark of the last
marker taken. In each cycle in which the merger can take an event, the intake
takes the head with the lowest (key, group) among the heads present, when
every member whose head buffer is empty has a last key after that key, or
the same key and a higher group number. A marker head needs only that no
empty member's last key is before its key, because the order of a marker
and an event with equal keys changes nothing; otherwise members that go
idle with equal keys would wait on each other. A start marker of a non-member is
taken at once. Taking a marker updates the member's key and watermark.
Taking an event passes it to the correlator. The choice is registered and
the word is taken in the next cycle, in which no choice is made, so the
merge takes at most one word every two ``core_clk`` cycles. The merged
stream enters a queue of six entries. The first event in the queue is
looked up while the markers ahead of it pass, one a cycle. While events
come, the merge is faster than the lookup and runs up to five words ahead
of it, so the markers that lie between two dropouts in key order are
queued before the event after them is needed. A lookup takes three
``core_clk`` cycles and the merger takes an event in every third cycle,
so the intake sustains one event every three ``core_clk`` cycles. After a
merge of three regions the merger takes the next event five cycles later. Closes
do not hold it up. With the markers of four groups in the same merge,
all-track dropouts every 48 positions whose runs end within their segment
(16 events every 48 cycles, one every 3.0) are taken without loss. A run
across a segment end writes two events (section 4.3), so a dropout that
crosses one adds an event for each track whose run crosses it.

The merge never waits on a group that can send nothing: a member's next
marker follows within 32 steps, and a stopped group leaves the merge with its
stop marker. The merged order depends only on the contents of the four
FIFOs, so the records and their order are fixed by the samples.

5.4 Correlator
--------------

The correlator keeps, for each global track t, the slot of the open region
that the track last joined, a valid bit, the end of the last event on the
track, and whether that event was flagged cont. An event on track t with
start s joins the region of track t' (t - 1, t or t + 1) when the entry of t'
is valid and either t' = t, the last event of t was cont and s = end(t) + 1,
or s is not after end(t') + ``close_gap``. A run that ends exactly at a
segment end leaves its cont piece without a successor, so the condition
s = end(t) + 1 keeps that link from joining a later run. The events joined in this way can reach one,
two or three distinct regions. With none, the event opens a new region. With
one, it extends it. With more, they are merged into the oldest (the one
closest to the close pointer) and the others are retired. In every case the
event's track then points to the surviving region with the event's end, and
every track entry that pointed to a retired region points to the survivor.
A close during a lookup does not restart it, because the event cannot join
the region that is closed: a normal close takes a region that every
member's watermark has passed, and an early close comes only for an event
that joins no region.

5.5 Region merger and classifier
--------------------------------

Open regions are held in a circular table of 256 slots, in the order of
their opening, spread over the two 256x64 SRAMs at the same address, with a
live bit and a length-saturated bit per slot in flops. Each slot holds the
fields in the following table.

=========  =======  ======================================================
SRAM       Bits     Field
=========  =======  ======================================================
region A   63:40    start
region A   39:16    end
region A   15:0     tracks
region B   63:59    minimum
region B   58       trunc
region B   56:41    flagged samples, saturated at 65,535
region B   40:33    events, saturated at 255
=========  =======  ======================================================

The merger takes an event at most every third ``core_clk`` cycle, or
every fifth after a merge of three regions. In the two cycles after the
take it reads the survivor and then the first retired slot, and in the
next three it folds the survivor, the retired regions and the event, in
that order, into the region register. A merge of three reads its second
retired slot in the second fold step and folds it and the event in the
fourth and fifth. The SRAMs serve one access a cycle. The region is
written in the first cycle after its fold in which the next event reads
nothing, at the latest in that event's first fold step. The operations
use the SRAM cycles given in the following table.

==============  =====  ======
Operation       Reads  Writes
==============  =====  ======
Open            0      1
Extend          1      1
Merge of two    2      1
Merge of three  3      1
==============  =====  ======

A slot that the previous event has yet to write is not read. It is taken
from the region register, as the survivor or as the first retired region,
and a fold of a saturated survivor keeps the survivor's start. A region's
length is saturated at 32,767 when an event would make end - start + 1
larger, and it then stays saturated. Once saturated, a region keeps its
start. The fold does not test the new span. The write stores the tested
span as the slot's saturated bit one cycle later, and a read takes that bit
with the data.

A ``close_gap`` of 0 acts as 1, because the successor of a cont piece
starts right after its end, where a gap of 0 would already close the
region. The region at the close pointer is closed when no group is a member
of the merge, or when every member's watermark is after its end + ``close_gap``.
Retired slots at the close pointer are skipped. Closes wait while the record
output cannot take a record, and issue at most one record every three
cycles. Events do not wait for due closes, and closes run while operations
are in flight. The records do not change, because an event never joins a
region that is already due to close. The region at the close pointer is not
closed while a write to its slot is pending, and the copy of that write
reloads the head. The next head is read in the close's cycle when the SRAM
is free, otherwise in the next free cycle. A close waits in the cycle that
takes a merge and in the cycle after a merge of three is taken. Start
markers and early closes wait until no close is due. When the 256 slots from the close pointer to the open pointer are
in use, retired slots included, and an event must open another region, the
region at the close pointer is closed first with early = 1.

A closed region of n tracks and length l is classified as follows:

* dropout (1) when n is at least ``dropout_tracks`` and l at most
  ``dropout_length``
* otherwise scratch (2) when n is at most ``scratch_tracks`` and l at
  least ``scratch_length``
* otherwise other (0)

5.6 Record output
-----------------

The record output is a two-entry skid buffer at the north pins, with
``rec_valid`` and ``rec_data`` from registers and ``rec_ready`` registered
on entry. A record is emitted in the cycle it enters the skid buffer, and it
is written into the defect log in the same cycle, so the log and the record
stream hold the same records in the same order. A record on ``rec_data`` is
held until ``rec_ready`` is seen high at a rising ``core_clk`` edge.

5.7 Defect log
--------------

The log keeps every emitted record in a 256-entry circular buffer, bits 31:0
in one two-port SRAM and bits 63:32 in the other. Port A writes on
``core_clk`` at address W mod 256, where W is the write count. W increments in
the cycle after the write, so the count never runs ahead of the SRAM. W
crosses to ``ring_clk`` in Gray code through a two-stage synchronizer, and
the ring side sees it as Ws.

The ring reads the log in order through a read count R on ``ring_clk``. The
entries from Ws - 248 to Ws - 1 are readable. When Ws - R exceeds 248, R
moves to Ws - 248 and the entries passed over are counted as overrun. The
entry at R is prefetched on port B into the data registers. Reading the high
word of the entry consumes it. R is held from byte 1 to byte 5 of every log
data frame, so the frame returns the entry that was loaded when it began,
and the entry at the next count is fetched in the cycle that R moves. An
overrun that falls between the LOG_DATA_LO frame and the LOG_DATA_HI frame
can give the two words of one read pair from different entries. Unread
entries read by LOG_STATUS stay clamped at 248 while R is held.

The two-port macro has no collision handling. The 8-entry guard keeps port
B off the address that port A writes: W runs ahead of Ws by the crossing
time, at most three ``ring_clk`` cycles and two ``core_clk`` cycles (134 ns),
in which at most 5 records can be written at the burst rate.

6. Resets
=========

``rst_n`` is asynchronous and active low. Each clock domain has a two-stage
synchronizer with asynchronous assert. Each synchronizer drives regional
reset registers (D tied high, or the soft reset condition, and cleared by the
synchronizer), one per unit and track, so that no reset net carries more than
about 600 flops. In scan mode the synchronizer output and every regional
register output are replaced by ``rst_n``, so shifted data never pulses a
clear and the tester controls the reset.

Each group has two reset regions. The datapath (sample taking, detectors,
run detector, summarizer) takes ``rst_n`` and the soft reset. The position and
processed-sample counters, the stop controller, both sides of the event FIFO
and the read port take ``rst_n`` only.

A reset of one domain alone exists only for a group datapath: the soft
reset of section 4.7. It clears that group's detectors, run detector and
summarizer state and nothing else. No other domain can be reset alone.

In ``shift`` the tester holds ``rst_n`` high for the whole shift phase. It
may reset the chains only between shift phases, with ``scan_clk`` stopped,
so the shift mode has no recovery or removal check from ``rst_n``.

``rst_n`` must be held low for at least 80 ns, two periods of the slowest
clock (``ring_clk``). Every flop is cleared asynchronously when ``rst_n``
falls. The length lets each running clock reach its synchronizer while the
reset is low, so that every domain releases its reset through its own two
stages, even when ``rst_n`` falls in the middle of a transfer between clocks.
After ``rst_n`` rises, the last domain to leave reset is the ring domain,
three ``ring_clk`` edges later (two synchronizer stages and the regional
reset register). While a unit is in reset, no port behind it accepts
a transfer: ``rec_valid`` is low, ``ring_out_frame`` is low, and samples are
not taken.

7. Stop and restart budgets
===========================

Latencies count from the ``ring_clk`` edge that registers the last byte of
the command frame, with the group clock period T\ :sub:`g` and the core
clock period T\ :sub:`c`.

Stop, to the gated clock, is given in the following table.

==========================================  ========================
Step                                        Worst case
==========================================  ========================
Ring node command register                  at the same edge
Write strobe to ``core_clk`` (2 stages)     3 T\ :sub:`c`
Sequencer raises ``stop_req``               1 T\ :sub:`c`
``stop_req`` to the group (2 stages)        3 T\ :sub:`g`
Flush and gate enable                       2 T\ :sub:`g`
Gate latch closes                           1 T\ :sub:`g`
**Total**                                   4 T\ :sub:`c` + 6 T\ :sub:`g`
==========================================  ========================

The bound of 24 ``core_clk`` cycles holds while 6 T\ :sub:`g` is at most
20 T\ :sub:`c`, 140 ns, so for ``grp_clk`` of 43 MHz and more.

Restart, to the first sample taken, is given in the following table.

==========================================  ========================
Step                                        Worst case
==========================================  ========================
Write strobe to ``core_clk`` and sequencer  4 T\ :sub:`c`
Levels to the group (2 stages)              3 T\ :sub:`g`
Gate enable                                 1 T\ :sub:`g`
Regional resets held                        4 T\ :sub:`g`
Configuration capture, ``group_ready``      2 T\ :sub:`g`
First sample taken                          1 T\ :sub:`g`
**Total**                                   4 T\ :sub:`c` + 11 T\ :sub:`g`
==========================================  ========================

The bound of 32 ``grp_clk`` cycles holds while 4 T\ :sub:`c` is at most
21 T\ :sub:`g`, which is true for every ``grp_clk`` up to 143 MHz. The
lowest ``grp_clk`` at which both bounds hold is therefore 43 MHz; the
testbench runs at 143 MHz and at 50 MHz.

8. Floorplan
============

The block is a strip between the read channel (south) and the buffer
manager (north), with the four partitions in a row, all R0, 39.84 um
channels between them (83 tracks, within the requirements' 40 um), and
flush with the core's west and south edges. Sample buses and ``grp_clk`` enter on the south edge under
their own partition. Records, ``core_clk``, ``rst_n`` and the test ports are
at the north centre. The ring enters on the west edge and leaves on the east
edge.

Inside the partition, the four detectors stand side by side over their
sample pins. The two summarizer SRAMs are a back-to-back pair against the
north-west edge, the upper one R0 and the lower one MX, with an 80 um channel
between them for their interface registers. The FIFO, read port and
north-edge pins lie east of the pair.

In the top band, every top SRAM stands R0 against the north edge, flush
with the core, so that its pins face south into one straight run of logic
along the partitions and their event pins. The region SRAMs flank the
merger a partition half from the centre, over the west edge of partition 1
and the east edge of partition 2, because the centre is where most of the
band's wires cross and an SRAM there takes 40 % of the band's Metal3. The
high log SRAM stands 40 um east of region B, next to the ring node that
reads it. The low log SRAM stands at the core's west edge, over the west
half of partition 0, so that the band over that partition's north pins
keeps its full height.

Registers with a fixed partner are placed beside it by script before
global placement, and are then released to the placer's legalization:

* over each partition's north pins, in a 40 um strip: the first intake
  stage and its credit counter, the ring node's configuration copy and
  read address, and the group's stop and reset requests and status
  synchronizers;
* under each top SRAM's pin edge: the registers that its outputs load and
  those that drive its inputs;
* at the north centre under the record pins: the record output registers;
* at the centre, 600 um wide in 100 um of rows: the four intake head
  registers, which draw the head buffers and the merge logic there;
* east of region A, 400 um wide, above the heads: the merger's closing
  test registers.

The head and closing test registers each keep a register's width free
beside them, so that the gates and diodes placed later are not crowded
at the edges of a solid block.

The rest of the band's logic is placed by the placer at a density of 0.60,
which keeps the correlator and the merger between the region SRAMs and
under them rather than past region A's west end. Each top SRAM's Metal4
supply pins are crossed by Metal5 straps 24 um apart, and the band's
signals use the Metal5 between them. The global route keeps no Metal5
back for pin access, since no cell pin is on it.
The second intake stage lies between the first stage and the centre.

Each sample bit runs from its south pin through one ``sg13g2_buf_2`` to
the partition pin straight above it. The buffers stand in a row of their
own under the partitions (y 3.78 to 7.56 um, the partitions from 8.40 um),
which holds nothing else, and neither they nor their nets are repaired.
The row is laid after the power grid, with its rails joined to the grid in
the channels (``flow/scripts/top_south_row.tcl``). ``grp_clk`` runs straight
from its south pin to the partition's pin, where the partition's tree
starts.

A cut-line count of the band (``scripts/cut_lines.py``) gives the signal
nets that cross each vertical line every 250 um against the horizontal
tracks free there (Metal3 and Metal5, less the SRAMs' obstructions, the
grid's straps and the global-route adjustments). On run t5's placement no
cut exceeded 0.77 of its tracks, but 1,478 of t5's 3,516 overflowing
tracks lay where no track is free: over the partitions and in the strip
under them, on the detour of the sample buses through the band.

The first-cut outline, from the plan, was 5,360 x 975 um with 1,300 x 760 um
partitions. At RTL freeze both were recomputed from the measured cell area
for 52 % utilization in the partition and 50 % at the top. The top was
recomputed once more after freeze, for the partition's new outline and
because its band did not route (design review L1). The outlines are given
in the following table.

=========  ===================  ===================  ======
Level      Outline (um)         Basis                Target
=========  ===================  ===================  ======
mds_group  1,325.28 x 774.90    run r10, 422,300     52 %
mds_top    5,430.72 x 1,108.08  run e3, 661,200      48.5 %
=========  ===================  ===================  ======

The basis is the standard-cell area in um2 of the run named. The top's
target is the low side of 50 +- 2, to leave its band room to route.
Utilization
is the standard-cell area (fill and decap excluded) over the core area less
macro area (at the top also less the partitions and channels).

9. Wrappers
===========

Cells with a physical role are reached through the wrappers in the
following table.

=================  ===============================  ====================================
Wrapper            Cell                             Use
=================  ===============================  ====================================
mds_clock_mux      sg13g2_mux2_2                    scan clock mux of each domain
mds_clock_gate     sg13g2_slgcp_1                   stop gate and unit gates, test enable
mds_delay_cell     sg13g2_dlygate4sd3_1             group insertion delay line
mds_sync           two sg13g2_dfrbpq_1              two-stage synchronizer
mds_reset_sync     two sg13g2_dfrbpq_1              reset synchronizer, asynchronous assert
mds_sram_1p        RM_IHPSG13_1P_256x64_c2_bm_bist  summarizer and region SRAMs
mds_sram_2p        RM_IHPSG13_2P_256x32_c2_bm_bist  defect log SRAMs
=================  ===============================  ====================================

The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the bit masks to all
ones and the BIST inputs to 0. Every SRAM read lands in a register within
50 um of the macro's pins, because the read path leaves about 1 ns of the
7.0 ns cycle at the slow corner.

10. Scan
========

Full scan uses ``sg13g2_sdfrbpq_1``. The partition has 4 chains, and the top
brings every chain of the four partitions and its own to ``scan_in`` and
``scan_out``. A chain crosses between clock trees only at a lockup latch, and
no chain ends on a synchronizer's first stage.
