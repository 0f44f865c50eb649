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
     - Project flat skew script in ``shift`` at both corners (``make
       flat-timing`` on t6 with r16) and sign-off's clocks check: the
       partition's ``scan_clk`` port skew is within the bar in r16 and the
       top's in t6 (runs records 2.24 and 2.26). Flat shift skew is still
       over: 2.056 ns slow and 0.866 ns fast on t34e with r26c (runs
       records 2.66; t28 with r24: 2.305 and 0.998), against 3.475 and
       1.652 on t21e.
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
     - Sign-off grid check at the top, passed in t6 and in every top since,
       t34e last (IR drop 0.152 %, runs records 2.66); IR drop of t6 in the
       run records (2.26).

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
       the case passes. The bound is 342 positions (integration notes,
       section 10): bench run ``review``, case ``lag``, has group 0 lead by
       342 positions (348 measured) and trail by 338, with every record and
       history entry matching and no event dropped.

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
     - Every top SRAM against the north edge, the region SRAMs a partition
       half from the centre and the log SRAMs beside them, the sample buses
       without top buffers, and the registers with a fixed partner placed
       beside it by script (specification 8, review section 4).
     - Global route of t5 (3,516 overflowing tracks), trials f3, f7 and f8,
       and t6 (527), whose detailed route ended with no violation. The
       top's setup still misses (t6: -3.39 ns). On the current RTL, t25b
       and t26 (global route 824 and 921 overflowing tracks) ended their
       route stages with 7 and 48 violations on one net each, beside region
       A's supply pins; t26p misses setup by 1.867 ns (runs records 2.54 and
       2.57). Those nets ran through gcells without capacity at an SRAM's
       corner; with no cells in the pockets beside the top SRAMs
       (a6495e1), t28's global route kept 12 overflowing tracks and none
       of those gcells, its route stages ended clean, and it misses setup
       by 0.329 ns (runs records 2.59). On the mended RTL, with the
       merger's closing test placed east of region A and Metal3's
       global-route adjustment at 0.10 (c532c21), t30's global route kept
       65 overflowing tracks at region B's west end and none of those
       gcells, and its route stage ended with no violation (runs records
       2.61). t34 kept 26 overflowing tracks after repair and its route
       stage ended clean, and t34e misses setup by 0.857 ns in the
       correlator's intake (runs records 2.65 and 2.66).
   * - L2
     - In shift the partition's read side was clocked 3.3 ns ahead of its
       group side (``scan_clk`` port skew 3.33 ns, event output hold
       -2.65 ns, run r10), because only the group side has a delay line.
     - high
     - In shift the read side's scan clock passes a delay line of six
       cells, sized from r13's clock arrivals (specification 2.2).
     - Sign-off clocks and slack in ``shift`` at the partition: port skew
       2.09 ns and output hold -1.50 ns in r12, both within their bars in
       r15 and r16, and in r24's recorded run. Flat shift hold across the
       levels still misses on t34e with r26c (-1.136 ns slow, runs records
       2.66; t28 with r24: -1.298).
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
     - Two hand-built trunks with eight leaves (``top_clock_trunk.tcl``,
       specification 2.3).
     - Flat timing of t6 with r16 (``make flat-timing``, run records 2.26),
       and of t34e with r26c: insertion at most 3.15 ns (limit 4.6), skew
       0.491 ns slow (runs records 2.66; t28 with r24: 0.643).
   * - L5
     - After the last sample every group writes an idle marker, and all
       four carry one key. The merge breaks ties towards the lower group
       for marker heads as well as events, so it takes group 0's marker
       and waits for good on groups 1 to 3, and a region that only the idle
       markers close never comes out (case ``idle_end``: 1 record of 2).
       Section 5.3 of the specification lets a marker head pass an empty
       member whose last key is not before its own.
     - high
     - The merge lets a marker head pass an empty member whose last key
       equals its own (ef0939d). Keys that differ keep the order of
       events.
     - Bench run ``idle_end``, now one of the sign-off runs: 2 records of
       2, and every other run passes (``signoff run --only design,bench``
       on ef0939d's RTL, 19 of 19 items).
   * - L6
     - Beyond the bound of S6, a group whose FIFO is full writes its idle
       marker with the key of the event held in its slot, and nothing
       follows it, so the merge waits for good with no event dropped. The
       specification expects events to be dropped and counted there.
     - medium
     - Open. The specification's marker-key rule for a full FIFO needs a
       decision before the RTL changes.
     - Seen in a bench trial at 1,000 positions with the fix of L5 applied
       in a scratch copy; not a bench run.
   * - L7
     - The platform's wire capacitance reads low against the kit's
       extraction: on t7's routed top Metal5 carries 0.256 fF/um against
       the table's 0.086, and the placement estimate is 1.45 times low.
       Repair at every stage saw long nets at half their load, so t7 met
       sign-off with weak drivers on 200 fF nets and 0.65 ns less setup
       than its global route showed.
     - high
     - Each level's flow takes wire capacitance fitted to its extraction
       (``make wire-capacitance``, ``WIRE_CAPACITANCE``). The top's timing
       repair then strung buffer chains along long nets (t9), so it leaves
       out rebuffering.
     - Run records 2.32, 2.33 (t10 on the top) and 2.34 (r19 on the
       partition).
   * - L8
     - The merge compared the four 24-bit frontiers, chose a head and
       loaded the next head's key into the frontier in one cycle: 6.2 ns
       of logic at the slow corner before any wire, -3.14 ns at sign-off
       on t7 with 450 endpoints in that loop.
     - high
     - The choice is registered and the word taken in the next cycle, so
       the merge takes at most one word every two cycles (6629abf,
       specification 5.3).
     - Every top bench run, with unchanged figures; runs ``intake`` and
       ``drain``; run t10.
   * - L9
     - Specification 5.3 has the intake sustain one event every three
       ``core_clk`` cycles. Dropouts on all 16 tracks at equal positions
       lost events at the group FIFOs when they came every 52 to 63 or 69
       to 73 positions (0.22 to 0.31 events a cycle), on the RTL before
       L8's change as well. The region merger took 5 cycles, not 3, to
       extend the region at the close pointer, because the head was loaded
       from the region register a cycle later and held the next event, so
       a dropout whose region is the oldest needed 73 to 90 cycles for its
       16 events against 57.
     - medium
     - The write step keeps a copy of the data written to the slot at the
       close pointer, and the head loads from it a cycle later, so that
       extend frees the merger at its write step (5d578cf). The merger
       takes an event every third cycle for an open, an extend or a merge
       of two, and due closes no longer keep events out (509a619). The
       queue ahead of the lookup holds six entries, so that the markers
       between two dropouts are queued before the next event is needed,
       and the FIFO writer takes the oldest event, so that a group's
       events reach the correlator in the order of their ends (607f074,
       45d6209).
     - Run ``intake_rate`` (all-track dropouts sustained every 48
       positions, one event every three cycles) drops no event, and
       ``train_phases`` streams ``dropout_train`` (every 57 positions)
       and ``intake_margin`` (every 50 on average) at eight sets of group
       clock phases with no drop and the model's records; on the RTL
       before 45d6209 seven of the eight sets failed. ``close_burst``
       passes. ``burst16`` rests between its four dropouts a segment and
       asks 0.25 events a cycle on average, so it does not show the rate.
   * - L10
     - In shift the ring node's port registers take ``scan_clk`` through
       the ``ring_clk`` tree, which nothing balances against the
       ``core_clk`` trunk that clocks the other scan port registers: on
       t10 the ring output registers were 1.6 ns early (port skew 1.633
       ns, output hold -0.710 ns at ``ring_out``).
     - medium
     - Two delay cells on the scan input of the ring clock mux (7993664),
       and the ring mux copied once for each leaf that holds its loads
       (ded2639), since the tree builder's own clone of the mux lay behind
       the delay cells and got no tree (t12). On t13 the shared delay
       cells drove the mux copies across the band and put the ring output
       registers 2.2 ns late, so each copy now has delay cells of its own
       beside it (3545bc2).
     - Runs t12 to t16 (run records 2.35, 2.37, 2.38, 2.41 and 2.42):
       in t15's recorded run, the first top placed afresh with the
       delay cells beside each copy, the ``scan_clk`` port skew is 0.570
       ns and the ``ring_clk`` one 0.865 ns, both within 1.2, and on t16
       the clock check passes in full.
   * - L11
     - A partition's abstract has no antenna values, so neither the
       router's antenna check nor the sign-off command sees a gate inside a
       partition that a top wire reaches, nor that a top gate driven by a
       partition output has no driver diffusion on its side. The kit's
       antenna deck, read strictly (a diode counts only above 0.16 um2,
       ``make antenna-strict``), found 16 such nets in t16's GDS at ratios
       up to 497 against 200, and two gates inside the low log SRAM at 240
       in t16e's.
     - high
     - The top's ECO stage puts an ``sg13g2_antennanp`` beside each
       partition input on the band's side and beside each gate that a
       partition output drives (c2246f2, 587 diodes on t16), and beside
       each SRAM input driven from 50 um or more away (f10e21f; since
       5177cbf a buffer beside such an input instead, since the
       diode's load broke two pins' slew limit in t19e).
       ``make antenna-strict`` is part of ``make signoff``.
     - t16e (run record 2.44): 32 gates over 220 fell to 2, both inside
       the log SRAM, which f10e21f covers; t19e (2.47), with both, passes
       the strict deck with no item, and so do t21e (2.50), with the
       buffers at far SRAM inputs, which meets every slew limit, t28 and
       t34e (2.59, 2.66).
   * - L12
     - The top's timing repair leaves out rebuffering (L7) and sizes a
       cell only within its footprint, so a weak gate with no larger twin
       keeps the wire that placement gave it: t16's worst correlator path
       had a ``nand3_1`` on 142 fF (1.54 ns) and an ``a22oi_1`` on 145 fF
       (1.50 ns), and its merger path a ``buf_16`` on 506 fF of one wire.
       No ECO round ran on a top, since each is a full route.
     - medium
     - The top gets an ECO stage of one round (ac24f4f, 8f0caed): on the
       paths that miss setup, a buffer of 4 or less on a wire of 150 um or
       more becomes a ``buf_16``, another weak gate gets one beside it,
       and a wire of 700 um or more to one load one at its middle; the
       shift mode's hold misses are timed on the routed database and
       mended in the same round.
     - t16e (2.44): setup -2.931 to -2.730 ns, every slew, load and
       fanout met, shift output hold met, shift hold -0.325 to -0.031 ns.
       t19e (2.47): setup -3.106 to -2.321 ns (TNS -106.7 to -39.3),
       every hold met, shift hold +0.010 ns at fast. t21e (2.50): setup
       -2.746 to -2.654 ns (TNS -197.5 to -59.6), every hold met, shift
       hold +0.076 ns at fast; its last step routes again the nets that
       the ECO's route left in violation (three shorts) and repairs the
       last antenna net (57b7e91). t34e (2.66): setup -2.323 to
       -0.856 ns (TNS -20.3 to -10.0), every hold met; its last step
       (2c2652f, ef4ffc1) strengthens drivers over their load or slew
       limit and splits drivers over their fanout limit.

4. Review of the data-flow floorplan
====================================

The floorplan that replaced t5's was reviewed against the requirements
before the run that judges it, in the form that runs f2 and f3 placed:
all four top SRAMs at the centre of the north edge, the partitions'
registers placed over their pins (f2) or not (f3), and the sample buses
without top buffers. Distances were measured on the global placements of
f2 and f3. The findings, the change that each led to and the run that
covers it are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Only the 312 registers over the partition pins are placed. The
       correlator and merger (485,000 um2) need x = 609 to 4,822 um at 0.52.
       In f2 the correlator spreads over x = 191 to 4,726 um and 1,677
       data endpoints are 1.5 mm or more from a start register
       (``item_end[19]`` to ``row[2].last_end[19]``, 4.4 mm). Repair began
       at -3.160 ns on 631 endpoints in f2 and -2.579 ns on 558 in t5.
     - high
     - Fences sized for whole units made the placer diverge (GPL-0305) and
       would leave every repair buffer outside them. Registers with a fixed
       partner are placed beside it instead (F2, F3), and the rest is left
       to the placer at 0.52 (specification 8). Open: no register stage
       was added between units.
     - Setup after the tree: -1.840 ns in run f8, against -2.179 ns in t5.
       ``make distance-table`` on the routed t7: 1,097 of 9,836 data
       endpoints start 1.5 mm or more away (t6: 1,108), 397 of them inside
       the merger and 196 inside the correlator; on t10, 1,184 of 9,864,
       386 and 339. Still open.
   * - F2
     - No script holds the SRAM read registers within 50 um of the pins
       (about 1 ns left after the 5.3 ns read). In f2 none of region_a's 64
       are (median 688 um, largest 962 um), and ``rec_ready`` reaches a
       record register 1,947 um away within the 4.0 ns left inside.
     - high
     - The registers that each SRAM's outputs load and that drive its
       inputs are placed under its pin edge, and the record registers under
       the record pins, by ``top_regions.tcl``.
     - ``make distance-table`` on t7 and t10: all 159 read registers
       within 50 um (median 11 um, largest 26 um on t10). The log's shared write address and pending
       registers stand 3.1 mm from ``u_log_low``, and ``op_last`` 1.5 mm
       from region_b.
   * - F3
     - The intakes of groups 0 and 3 run 1.7 and 2.4 mm in two stages, and
       the placer chooses where stage 1 and the head buffers go. In f2
       group 0's buffer entries (x = 721 um) and head (3,946 um) make a
       3.2 mm one-cycle path through the load multiplexer.
     - high
     - The four head registers are placed at the centre, 600 um wide; the
       first stage stands over each partition's pins, and the placer puts
       the second stage between.
     - Run f8, and ``make distance-table`` on t7 (196 correlator
       endpoints 1.5 mm or more from their start, up to 2.6 mm) and t10
       (339, up to 2.8 mm).
   * - F4
     - With the partition pins at x = 939 to 5,326 um, a register serving
       all four groups is 2.05 mm or more from one. In f2 ``command_seen[1]``
       and ``threshold_copy_q[0]`` are 4.1 mm from group 0's registers, and
       ``stop_req[0]`` is 3.9 mm from the snapshot.
     - medium
     - Open. The stop and restart requests are asynchronous to the group
       and bounded at 3.5 ns at the top; no register was added.
     - ``bench_slow_stop_cycles`` (13 in run r13, goal 24).
   * - F5
     - The sequencer and ring-core reset regions each clear registers at all
       four partitions, so their nets cross the strip. In f2,
       ``core_region[8]`` clears ``u_stop_ack_sync`` 4.3 mm away, and 1,310
       clear pins lie 1.5 mm or more from their register, with recovery
       required in one 7.0 ns cycle.
     - medium
     - Open. The per-tree recovery and removal report (``make
       reset-timing``) shows the margin.
     - Recovery and removal at both corners in sign-off.
   * - F6
     - No script places a clock root. In f2 the ``core_clk`` mux is 1.8 mm
       from its pin (t5: at the pin). Section 2.3 describes a trunk that
       nothing builds, and t5's tree put 25 to 27 ``sg13g2_buf_16`` in
       series on each partition's ``core_clk``. Nothing equalizes
       ``scan_clk`` to partition pins 0.44 to 2.29 mm away (2.2).
     - medium
     - ``core_clk`` runs on two hand-built trunks with eight leaves
       (``top_clock_trunk.tcl``), and the mux stands at the pin. The
       ``scan_clk`` distribution of 2.2 is not built at the top.
     - On f3's placement the trunk gave 2.83 to 3.08 ns flat at slow with
       0.43 ns of skew (stock tree: 4.23 to 4.51, 0.90).
   * - F7
     - The SRAMs now block Metal3 in the upper 119 to 137 um of the band
       from x = 1,038 to 4,393 um, where the most nets cross. The cuts
       under the SRAMs reach 0.71 in f2 and 0.81 in f3 (t5: 0.75).
     - medium
     - The region SRAMs went back to a partition half from the centre, the
       log SRAMs beside them.
     - Global route: f3 (four SRAMs at the centre) 18,960 overflowing
       tracks, f7 (log SRAMs at the ends) 3,100, f8 (log SRAMs beside the
       region SRAMs) 732.
   * - F8
     - t5 ended its tree at 47.4 %, under the 48 % floor. The band is still
       sized from e3, whose repair buffers this floorplan aims to remove.
     - medium
     - None needed at f8: 668,421 um2 after the tree, 49.0 %.
     - Utilization of the final top by ``scripts/utilization.py``.
   * - F9
     - The chains are stitched before the final placement moves the cells,
       so in f2 they carry 364 mm of wire (169 links over 500 um).
     - medium
     - Open. Stitching after the final global placement left the scan
       data pins unconstrained in that session's timing (FLW-0906, run f7)
       and was taken back.
     - The run's ``scan_chains`` report and the scan shift simulation.
   * - F10
     - The channels are 40.32 um, wider than the 40 um in the requirements.
     - medium
     - 39.84 um (83 sites); the row of partitions ends 1.76 um short of
       the core's east edge.
     - ``scripts/check_floorplan.py`` held at 40 um.
   * - F11
     - The first f2 run, with fences, diverged (GPL-0305) because each
       19,758 um2 fence was charged with the 93,732 um2 channel blockages
       (-5.96 %). Section 8 still describes fences, and section 2 has two
       "Other clock paths" headings.
     - low
     - Fences removed; section 8 and section 2 corrected.
     - Runs f7 and f8.

The following were found sound. The 100 sample nets and ``grp_clk`` run
straight to the partition pins with no top cell, and the partition's own
constraints time these pins with the same 7.45 and 5.2 ns, so it meets the
3.15 and 0.9 ns budget alone. The ring's 20 ns holds with the ring node
anywhere in the strip, the pin sides meet the requirements, and the grid
reaches the rows over the partition pins on Metal1, TopMetal1 and TopMetal2.

5. Review of the band's west end
================================

t22's detailed route did not converge, and every violation it kept lay at
x 900 to 1300 um, between partition 0's north pins and the low log SRAM
over them (runs/README.rst 2.52). Two changes were reviewed against the
requirements before the runs that judged them: an exclusive placement
region holding the correlator and the record output at the centre for
global placement, and the low log SRAM moved to the core's west edge. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The region keeps the merger out of the centre, between its two
       region SRAMs, which hold one 128-bit entry under one enable and
       address, so each merger cycle spans 1.83 mm at least, and the
       merger's own SRAM registers inside the region lose their logic.
     - high
     - The region was dropped. The placer also stopped on it (GPL-0301),
       charging it with 402,187 um2 of fixed area at any width, as in F11.
     - t23f's first placement; runs/README.rst 2.52.
   * - W2
     - 1,830 um at the centre holds the correlator at 0.53 to 0.61 with
       its pin padding and repair, over the placement density of 0.52, and
       the width was not derived from the units' area.
     - high
     - Dropped with W1. Placing the correlator's or the merger's registers
       on a grid between the region SRAMs instead packed their wires there
       (cut ratios 1.12 and 1.14).
     - Runs t23f and t23m.
   * - W3
     - The region takes in the intakes' second stages and credit logic, so
       partition 3's first stage would stand 1.4 to 1.7 mm from its
       second, over the 1.5 mm a stage, and the ring node's and the reset
       regions' placed registers at the centre would lose their logic.
     - medium
     - Dropped with W1.
     - None needed.
   * - W4
     - The low log SRAM's new place conforms to the plan (each SRAM over the
       west half of its partition), but the overflow moves rather than
       goes away: 1,470 of t24a's 1,884 lie at x 1300 to 1700 um under
       region A's west end, and 411 at x 3300 to 4000 um under region B,
       which stands over partition 2's pins.
     - medium
     - Open. Region B over partition 2's west half put the centre under
       region B and began placement at -5.606 ns (t24b).
     - Detailed route of t24a; runs/README.rst 2.52.
   * - W5
     - The ring's input path from ``ring_in_frame`` through the ring node
       to the low log SRAM's read address crosses the strip twice, and its
       slack after the tree fell from +1.957 ns (t22) to +0.960 ns of 20.
     - medium
     - Open.
     - Setup of ``ring_clk`` in t24a's sign-off run.
   * - W6
     - The log's write data, address and enable now reach the low log SRAM
       2.0 to 2.7 mm from the record output, and its address register
       stands under the high log SRAM, 3.3 to 4.9 mm away.
     - low
     - Open. No log write path was among the worst after the tree.
     - Setup in t24a's sign-off run.
   * - W7
     - The specification's floorplan section and row F7 still describe the
       low log SRAM beside region A.
     - low
     - The specification's floorplan section corrected. F7 stays as the
       record of runs f7 and f8.
     - The specification.
