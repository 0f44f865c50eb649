.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their cover
.. ----------------------------------------------------------------------------

===========================
Chiloe-MDS Design Review
===========================

1. Findings on the plan
=======================

The plan was reviewed before design work against the requirements alone.
Each finding below has a failing case, a severity, the fix that the plan or
the specification took, and the test or run that covers it. The state column
says whether that test or run exists and passes today.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A short run on track 4 and a longer overlapping run on track 5 across a
       segment end: a region closed at the segment marker splits one dropout
       into two records.
     - high
     - Open runs are written as cont pieces at every segment end, and the
       marker watermark is the lower of the position and the earliest open
       piece start (specification 4.3, 4.5).
     - Bench run ``review`` with case ``review_r1`` (one record expected);
       model test of the same case.
   * - R2
     - Restart waited for the stopped group's FIFO to drain behind the other
       groups' markers, about 245 cycles against 32, and without bound while
       ``rec_ready`` is low.
     - high
     - FIFO and read handshake on ``rst_n`` only, ``grp_reset_req`` raised on
       ``stop_ack``, the stopped group drains through the merge until its stop
       marker (specification 4.7, 5.3).
     - ``restart_cycles`` in run ``workload``; restart with ``rec_ready`` low
       in run ``review``.
   * - R3
     - Ring reads of the log met core writes on the same entry of the
       two-port macro, which has no collision handling.
     - high
     - Readable window of the newest 248 entries behind the synchronized
       count, count advanced after the write, overrun counted (specification
       5.7).
     - Bench run ``log_race``; four-state simulation of the top with the
       kit's SRAM models, log reads included (``tests/fourstate``).
   * - R4
     - Markers every 256 samples overflowed a 16-word FIFO under dense events
       and left regions open after valid stopped.
     - medium
     - Markers every 32 steps and after 32 idle cycles; FIFO depth derived
       from that rate (specification 4.5).
     - Bench run ``review`` with case ``dense``.
   * - R5
     - The read handshake lost step across a soft reset after an odd number
       of reads.
     - medium
     - Handshake flops on ``rst_n`` only (specification 4.6).
     - Bench run ``resets``: group read in the first cycle after
       ``group_ready``.
   * - R6
     - Shifted data through a regional reset register cleared its 600 loads
       mid-shift.
     - high
     - Each regional register output is replaced by ``rst_n`` in scan mode
       (specification 6).
     - Scan shift simulation through every chain (``tests/scan``), run on the
       placed partition; the top's chains are not simulated yet.
   * - R7
     - Group configuration was captured across an unqualified crossing and
       could load a mix of old and new bits.
     - high
     - ``core_clk`` copy written by a synchronized strobe, frozen from the
       start command to ``group_ready``, captured by the group at restart
       (specification 5.1, 5.2).
     - Sign-off crossings check (qualified scheme); bench run ``review``
       (threshold write in each ring cycle around a restart).
   * - R8
     - A stop bound in core cycles with no lowest ``grp_clk``: at 25 MHz the
       stop takes 26 core cycles.
     - medium
     - The specification states the lowest ``grp_clk`` (43 MHz) from a
       step-by-step budget; reset hold counted on the ungated branch
       (specification 7).
     - Bench run ``slow_clock`` at 50 MHz; ``stop_cycles`` figure.
   * - R9
     - Shift skew across trees of about 3.7 ns against 0.6 ns.
     - high
     - Every tree built to about 4.0 ns, the ring tree padded, ``scan_clk``
       balanced to every mux (specification 2.2 and 2.3).
     - Project flat skew script in ``shift`` at both corners and sign-off's
       clocks check (after clock tree synthesis; not yet run).
   * - R10
     - A 210 um top band gives 37 % utilization; a 165 um band leaves too
       little room under the log SRAMs.
     - medium
     - Band sized by the 50 % rule, top SRAMs over the partitions' west
       halves, MX, pins north (specification 8).
     - Top placement and global route before RTL freeze; utilization in
       ``scripts/check_floorplan.py``.
   * - R11
     - The sizing parameter aimed at synthesized cells, about 5 depth steps
       too deep.
     - medium
     - Depth set for 15,000 placed cells a partition.
     - Cell counts at first synthesis and placement in ``runs/``.
   * - R12
     - Reset contents of the register exchange read as a four-track dropout
       after every reset.
     - medium
     - The run detector flags nothing for F = 2N + 5 steps after a datapath
       reset (specification 4.3).
     - Bench run ``review``: no record after a restart on clean samples.
   * - R13
     - The top grid was named on TopMetal2 only.
     - low
     - Top grid on Metal1, Metal5 and TopMetal1 as well, joined by TopMetal2.
     - Sign-off grid and IR checks at the top (not yet run).

2. Later findings
=================

A second reading of the plan found the cases below. Each is entered with
the state of the design that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The intake merge waited on watermarks. Two groups, each with an event
       queued ahead of its next marker, waited on each other until every FIFO
       filled.
     - high
     - The merge orders by key (event end, marker key) and waits on an empty
       member only while its last key is lower; watermarks serve only to
       close regions (specification 5.3).
     - Model test of the crossed-queue case; bench runs ``workload`` and
       ``review``.
   * - S2
     - The log guard hid the newest 8 records and left the oldest ones open to
       collision.
     - high
     - The newest 248 entries are readable, and the count advances after the
       write (specification 5.7).
     - Bench run ``log_race``.
   * - S3
     - Watermarks from the bus count ignored the detector latency, so a
       region could close before an event that started earlier.
     - high
     - Keys and watermarks use the position of the sample leaving the run
       detector and the starts of open pieces and held events
       (specification 4.3, 4.5).
     - Bench run ``workload`` (records against the model); model test of
       marker keys.
   * - S4
     - The position wraps every 117 ms (24 bits) and plain compares fail at
       the wrap.
     - high
     - One position width, compares modulo 2\ :sup:`24` within half the
       range, length saturation, stopped groups leave the merge
       (specification 3.2, 5.3, 5.5).
     - Model test ``wrap_model``; unit bench of the core data path near the
       wrap; bench run ``wrap`` (started by hand, about ten minutes, outside
       the sign-off runs) counts to below the wrap and runs the workload
       across it, with records, log and history checked.
   * - S5
     - Shifted data in the reset synchronizers cleared the regional reset
       registers during scan.
     - high
     - ``rst_n`` replaces each synchronizer output in scan mode, ahead of the
       regional registers' clear pins (specification 6).
     - Scan shift simulation through every chain (``tests/scan``), run on the
       placed partition; bench run ``stop_order`` checks that in scan mode
       ``rst_n`` acts directly in every domain.
   * - S6
     - Two groups at 8.0 ns and two at 7.0 ns in the ``rules`` case: the
       merge waits on the slow groups, the fast groups drop 5 and 4 events,
       regions split and 106 records come out against 105.
     - medium
     - None in the design. The groups read one tape, so their mean sample
       rates are equal. The specification states the assumption and the
       outcome when it fails (specification 4.5).
     - Seen in a bench trial with unequal group periods; the trial is not a
       sign-off run, because it fails by design. At 7.04 ns against 7.0 ns
       the case passes.

3. Findings from layout
=======================

The first full pass through layout found the cases below in the plan's
floorplan, clocking and flow. Each changed the plan or the flow as the fix
column says, and the run named covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The top band at 50 % did not route: global route left 32,920
       overflowing tracks (run t4). The top has 40,800 cells where the plan
       counted 12,000, so about 950 wires cross the band at its centre, and
       the top SRAMs over the partitions' west halves took 119 to 137 um of
       its 332 um there, one of them at the centre.
     - high
     - Every top SRAM against the north edge, the region SRAMs 950 um either
       side of the centre, cells spread at a placement density of 0.52, and
       less of Metal3 and Metal5 held back in global route (specification
       8).
     - Global route of runs e1 (4,227 overflowing tracks) and e3 (996) on
       the partition of run r10, and of run t5 (3,516) on r12. t5's
       detailed route and sign-off have not been run to the end.
   * - L2
     - In shift the partition's read side was clocked 3.3 ns ahead of its
       group side (``scan_clk`` port skew 3.33 ns, event output hold
       -2.65 ns, run r10), because only the group side has a delay line.
     - high
     - In shift the read side's scan clock passes a delay line of its own,
       equal to the group's (specification 2.1).
     - Sign-off clocks and slack in ``shift`` at the partition, run r12:
       port skew 2.09 ns and output hold -1.50 ns, both still over.
   * - L3
     - The flow timed routed blocks 1.5 to 1.7 ns better than sign-off
       (runs r10 and r12). With both corners loaded, the ECO's extraction
       did not reach the slow corner, and sign-off scales the kit's nominal
       capacitance by 1.12 at slow and 0.88 at fast. The platform's table
       also gives each via a tenth of the kit's resistance.
     - medium
     - The ECO and the views read one scaled extraction a corner, which
       gave sign-off's slack on r12 to the picosecond. The flow's own
       parasitics table restores the kit's via resistance.
     - ECO of run r13 (+0.047 ns at slow) against its sign-off.
   * - L4
     - The stock clock tree put buffers every 100 um along the strip, and
       ``core_clk`` reached the top's flops at 5.4 to 6.4 ns (run e1, at
       placement) against 4.6 ns or less.
     - medium
     - Buffer distance of 500 um at the top, which gave 3.8 to 4.6 ns at
       placement. The hand-built trunk of the plan is not built.
     - Flat timing of the top's full run (``make flat-timing``).
