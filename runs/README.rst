.. ----------------------------------------------------------------------------
.. README.rst  Flow runs of the partition and the top
.. ----------------------------------------------------------------------------

=====================================
Chiloe-MDS Flow Runs
=====================================

1. Runs
=======

Every run of the physical flow that decided something is listed in the
following table, failed ones too. Timing is at the slow corner
(1.08 V, 125 C) with 5 % OCV and the 0.21 ns setup and 0.05 ns hold
uncertainty, from the flow's placement parasitics unless noted. Hold is the
lower of the slow and fast corners. Area and cells are standard cells
without fill, decap and taps.

======  =========  ==================  =======  =========  ======  ========  ======  =======  ======
Run     Commit     Stage               WNS      TNS        Hold    Overflow  DRC     Area     Cells
                                       (ns)     (ns)       (ns)                      (um2)
======  =========  ==================  =======  =========  ======  ========  ======  =======  ======
r0      b5a3498    placement           -2.916   -1,025.8   +0.004  -         -       398,760  24,777
r1      d49c10a+   global placement    failed   -          -       -         -       -        -
r2      e035b82    placement           -2.623   -1,001.4   +0.004  -         -       398,696  24,777
r3      7fc50e5    placement           -2.623   -942.7     +0.001  -         -       353,826  21,733
r4      e837cba    placement           -1.490   -253.1     +0.008  -         -       360,456  22,394
r5      e43b5af    placement           -1.181   -29.2      -0.005  -         -       357,794  21,640
r6      4a6ad72    placement           0.000    0.000      +0.002  -         -       360,291  21,921
r7      7fcfdb6    clock tree          0.000    0.000      +0.050  -         -       409,877  23,257
r7      7fcfdb6    global route        -0.18    -1.57      -0.03   0         -       409,877  23,257
r8      50e34c2    placement           0.000    0.000      +0.004  -         -       359,338  21,857
r8      50e34c2    clock tree          0.000    0.000      +0.050  -         -       415,280  23,539
t1      92ae96d    top placement       -4.893   -1,831.4   +0.002  -         -       537,523  30,769
r9      d32f0f1    placement           0.000    0.000      -0.014  -         -       359,482  21,803
r9      d32f0f1    clock tree          0.000    0.000      +0.050  -         -       409,795  23,183
r9      d32f0f1    global route        -0.02    -0.02      -0.07   0         -       409,795  23,183
r9      d32f0f1    detailed route      -0.539   -4.16      -0.103  -         0       -        -
t2      89f866e    top placement       -2.668   -828.4     +0.002  -         -       546,564  31,304
r10     f40e6e6    detailed route ECO  +0.530   0.000      -0.526  0         0       -        -
r10     f40e6e6    sign-off            -1.168   -19.83     -2.654  -         24,265  422,314  23,944
t3      52d097d    top placement       -3.809   -610.9     -0.009  -         -       600,497  36,743
t3      52d097d    top clock tree      -7.961   -1,707.9   +0.047  -         -       705,179  39,915
t3      52d097d    top global route    -        -          -       failed    -       -        -
t4      569cf01    top placement       -2.305   -659.4     -0.002  -         -       602,544  37,364
t4      569cf01    top clock tree      -2.598   -1,098.7   +0.049  -         -       714,761  40,806
t4      a8e2895    top global route    -        -          -       32,920    -       -        -
t4      d092620    top detailed route  -0.555   -2.25      -1.191  -         12,690  714,761  40,806
t4      d092620    top sign-off        -5.535   -2,155     -0.336  -         -       714,761  40,806
r11     0f72947    detailed route ECO  +0.530   0.000      +0.041  0         0       -        -
r11     0f72947    sign-off            -0.957   -11.01     -2.651  -         0       419,219  23,745
r12     bd0b1af    clock tree          +0.211   0.000      +0.050  -         -       413,155  23,383
r12     bd0b1af    detailed route ECO  +0.413   0.000      +0.051  0         0       -        -
r12     70235c8    sign-off            -1.296   -11.99     -1.501  -         0       421,953  23,907
e1      a7dcf28+   top clock tree      -1.992   -631.2     +0.049  -         -       675,617  38,192
e1      a7dcf28+   top global route    -        -          -       4,227     -       -        -
e3      a7dcf28+   top clock tree      -2.157   -488.1     -0.129  -         -       661,231  38,388
e3      a7dcf28+   top global route    -        -          -       996       -       -        -
t4      a7dcf28    top sign-off        -5.535   -2,155     -0.336  -         -       714,761  40,806
r13     1eec446    detailed route ECO  +0.047   0.000      +0.048  0         0       -        -
t5      dd2ac3b    top clock tree      -2.179   -578.9     +0.050  -         -       646,420  37,664
t5      dd2ac3b    top global route    -        -          -       3,516     -       -        -
ci      6bf3454    CI, global place    see 2.9  -          -       -         -       -        -
ci      d32f0f1    CI, global place    see 2.9  -          -       -         -       -        -
======  =========  ==================  =======  =========  ======  ========  ======  =======  ======

Notes on the table:

* r1 ran on the working tree of d49c10a with the first version of the new
  port constraints, before they were committed.
* r4 is 7fc50e5 with timing-driven global placement, the setting that
  e837cba then committed.
* r6 has 0.521 ns of setup slack at the slow corner and 1.752 ns at the
  fast one.
* r7 ran the partition RTL of 4a6ad72, which 7fcfdb6 leaves unchanged, with
  the clock tree and global route settings of 7fcfdb6. Its clock tree row
  shows +0.362 ns (slow) and +0.101 ns (fast) of setup slack. Its global
  route row is the flow's own report with global-route parasitics.
* r8 keeps the delay line (2.11). Its placement has +0.499 ns of setup
  slack at the slow corner, and its tree +0.318 / +0.957 ns of setup and
  +0.099 / +0.050 ns of hold (slow / fast).
* t1 is the top of 92ae96d placed on the views of r4's partition.
* r9 is the partition with a delay line of two cells (20bd1cd). Its tree
  has +0.376 / +0.840 ns of setup and +0.056 / +0.050 ns of hold
  (slow / fast). Its placement hold of -0.014 ns is repaired with the tree.
  The tree and global route were run again on r9's placement with the
  clock step of d32f0f1, through the stock flow's own targets.
* t4's sign-off row has no DRC figure, because the kit's deck ran into
  the sign-off's time-out of 180 minutes (2.21).
* e1 and e3 ran on a7dcf28's working tree with the changes that 70235c8
  then committed (2.20).
* r9's detailed route row is timed with the flow's RCX rules, and its DRC
  count is the router's own. The kit's DRC deck was not run.
* t2 is the top of 02113ae's RTL placed on r9's views, in a band sized
  for 50 %. Its row is re-timed with the sample offset of its commit. The
  flow's own figures before that read -2.982 ns at the fast corner.

The placement pictures are in pictures/ and short report excerpts in
excerpts/. The size arithmetic and the survivor depth are in size.rst.

2. Records
==========

2.1 r0: first placement
-----------------------

The partition at b5a3498 placed at -2.92 ns. Its worst classes were:

::

   path     -2.916 rd_addr[1] -> u_regs.rd_data[1]
   core_clk -2.517 u_event_fifo/read_pointer_q[0] -> evt_data[14]
   grp_clk  -2.488 u_run_detector/fill_q[5] -> u_event_fifo/dropped_count[13]

The read address path carried a 4.2 ns input delay on ``grp_clk`` under a
7.0 ns maximum delay. The port is driven from ``ring_clk`` registers at the
top and is held from the request toggle to the acknowledge, so a
synchronous budget against ``grp_clk`` has no meaning there. The other two
classes were RTL structure (an unregistered FIFO head at the pins, and the
drop counter behind the run detector's fill logic).

The placement picture showed the grid over everything. The lines that hid
it had been dropped because they had no effect: in a batch session
``gui::set_display_controls`` only prints "Command set_display_controls is
not usable in non-GUI mode". picture.tcl now passes the same controls to
``save_image -display_option``. Pin sides, SRAM positions and orientation
were checked against the floorplan section of the plan and were right: the
sample bus and ``grp_clk`` on the south edge under their quarters, every
other pin on the north edge east of the SRAM pair, the upper SRAM R0 and the
lower one MX with their pin rows facing the 80 um channel.

2.2 r1: asynchronous ports without a delay
------------------------------------------

The asynchronous ports (stop levels, configuration, read request and
address, status and read answer, ``rst_n``) were first given only a
datapath-only maximum delay. The check after global placement stopped the
run:

::

   [ERROR FLW-0906] timing setup incomplete:
   Warning: There are 24 input ports missing set_input_delay.
   Warning: There are 35 output ports missing set_output_delay.
   Warning: There are 3 unconstrained endpoints.
     u_clocking.u_request_sync.stage1_q[0]$_DFF_PN0_/D

Each such port now has a zero delay on ``core_clk`` so that it has a clock,
and the bound stays the maximum delay, which outranks the clock-to-clock
exceptions because it names the ports.

2.3 r2: crossings bounded datapath-only
---------------------------------------

Each crossing may take one ``grp_clk`` period from flop to flop, because the
request passes two synchronizer stages before the held address or data is
used. The partition keeps 3.5 ns of it. The read address class moved from
-2.92 to -2.22 ns, still failing on long fanout chains of ``sg13g2_buf_1``
and a 70 fF net on an ``a221oi_1`` (1.4 ns slew). Cells and area were
unchanged.

2.4 r3: survivor depth 12
-------------------------

The RTL set ``SURVIVOR_DEPTH`` to 12 (size.rst). The partition fell from
21,727 to 18,675 cells at synthesis and from 24,777 to 21,733 placed.
Timing was unchanged in kind, -2.62 ns.

2.5 r4: timing-driven global placement
--------------------------------------

The worst paths of r2 and r3 crossed the partition on long wires that the
repair could not shorten after the fact: the read address decode fanned out
over 300 um, and the FIFO head reached the north pins over 67 fF nets. The
global placer was therefore made timing-driven, so that it weights the
nets of critical paths while it spreads the cells. Run side by side with r3
on the same commit:

==================  =========  =========
Figure              r3         r4
==================  =========  =========
WNS (ns)            -2.623     -1.490
TNS (ns)            -942.7     -253.1
Read address (ns)   -1.386     +0.073
Cells               21,733     22,394
==================  =========  =========

The global placer's congestion estimate stayed at a weighted 1.11 with
13.5 % of tiles over, against 1.06 and 17.6 % in r0. Global routing in r7
later found no overflow.

The remaining ``grp_clk`` path (-1.49 ns) ran through a chain of about 37
``rebuffer`` cells that the repair strung on the FIFO slot read index, a
pattern of the repair itself. It went away with the RTL change of r5, so no
buffer removal was added.

2.6 r5: partition timing structure
----------------------------------

The RTL registered the FIFO head at ``evt_data``, staged the FIFO write,
counted drops a cycle later and registered the read address (1228572). All
internal classes then met. Only the sample bus failed, by -1.18 ns:

::

   clock network delay (ideal)   4.000   4.000
   input external delay          7.450  11.450
   data required time                   10.429
   slack (VIOLATED)                     -1.181

Before the tree the timer adds the planned 4.0 ns latency to the launch of
an input delay too, and it ignores ``-network_latency_included``. The SDC
now gives the sample delays less the planned latency until the tree is
built, and 7.45 and 5.20 ns against the pin after it. On the r5 database the
sample paths then read +2.82 ns setup and +1.30 ns hold at the fast corner.
Hold after repair read -0.005 ns on an SRAM data input, which needs 0.92 ns
of hold at the slow corner. The hold margin went from 0.03 to 0.05 ns.

2.7 r6: partition placed at 7.0 ns
----------------------------------

With both fixes the partition meets its targets at placement: no negative
slack at either corner, worst setup +0.521 ns (``evt_ready`` into the FIFO
head), hold +0.002 ns, recovery +2.308 ns, and the check after global
placement reported every constraint matched and every endpoint constrained.
Its worst paths:

::

   path     +1.942 cfg_threshold[3] -> u_clocking.threshold[3]
   core_clk +0.521 evt_ready -> u_event_fifo/evt_data[23]
   grp_clk  +0.548 u_summarizer.u_sram1/u_macro -> u_regs.landing_q[25]

Utilization is 46.6 %, below the 52 +- 2 % target, because the outline is
the first cut for depth 16 (size.rst).

2.8 r7: clock tree and global route
-----------------------------------

The tree was built with clusters of 8 (the kit's fanout limit) and a
buffer distance of 100 um. The flow's own repair after the tree was left
out, and a hook reads the SDC again with the tree built, so that the port
budgets count from the mean clock arrival, before repairing. After the tree
the partition had +0.362 / +0.101 ns of setup and +0.068 / +0.050 ns of hold
(slow / fast). The clock latencies at the slow corner were:

==========  ===============  ===========  ========================
Clock       Latency (ns)     Skew (ns)    Target
==========  ===============  ===========  ========================
grp_clk     2.44 to 3.31     0.87         3.5 to 4.6, skew 0.6
core_clk    0.77 to 0.88     0.11         4.6 or less
==========  ===============  ===========  ========================

``grp_clk`` misses both the insertion window and the skew limit. The delay
line of 6 cells is about 1.1 ns short, and the gated and free branches are
balanced only coarsely by the tree builder. These are the next work of the
clock step.

The first global route had no overflow, but its repair round then routed
one net (``sample[7]``) across the lower SRAM, where no track is free, and
the step stopped with GRT-0116. Since timing was met after the tree, the
repair round is skipped. The route then finished with no overflow (Metal2
52.6 %, Metal3 56.8 %, Metal4 11.1 %, Metal5 14.4 % used). With global-route
parasitics the flow reads -0.18 ns setup (TNS -1.57 ns, on the FIFO stage
word to the FIFO words) and -0.03 ns hold on an SRAM data input at the
slow corner. These were not repaired.

2.9 ci: CI flow and its checks
------------------------------

``make ci-flow`` runs the partition through global placement, the floorplan
check on the unlegalized database, the early sign-off of the partition on
that database, and the early sign-off of the top on its own synthesized
netlist with the partition as a black box. Each hook was shown once to stop
the make on a bad input, in scratch copies (excerpts/ci_faults.txt):

==================================  ==============================================  =========
Bad input                           Tool line                                       Make
==================================  ==============================================  =========
SDC port name that matches nothing  ``[ERROR FLW-0905] SDC read with 2 warnings``     Error 1
evt_data without output delay       ``[ERROR FLW-0906] timing setup incomplete``     Error 1
lower SRAM moved onto the upper     ``[ERROR FLW-0901] illegal macros``              Error 1
VDDARRAY! left unconnected          ``[ERROR FLW-0903] 2 supply pins not on ...``    Error 1
lower SRAM R0, rd_ack on the west   ``mds_group: 23 faults`` (check_floorplan.py)    Error 1
==================================  ==============================================  =========

Note that ``place_macro`` itself refuses an overlap or a macro outside the
core (MPL-0041, MPL-0034), so the macro hook was driven by a scratch hook
that moves the macro after placement. On a global placement database the
floorplan check skips the cell keep-out test, because cells are not yet
legalized (271 cells stood in the halos at that stage), and checks the rows
only.

The whole target was timed on a clean export of 6bf3454 in a fresh build
folder, with an empty HOME and only PATH, PDK_ROOT and FLOW_HOME set, as
``make -j3 ci-flow BUILD=...`` at 4 threads. It took 4 min 45 s and ended
with "ci-flow: every step passed". The export has no lock folder beside
it, so the lock check read N/A there.

That timed run pointed the two early runs at the scratch configurations
named below. The early sign-off of both levels fails with the sign-off
configurations as committed, for reasons outside the flow: the partition's configuration
has no ``[[timing.port]]`` budgets, driver or load and no shift mode, and the
top's has no ``[[macro]]`` entry for ``mds_group`` and no shift mode. With
those entries added in scratch copies of the configurations (not committed)
both early runs gave SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passed.

With the sign-off configurations of f8d7caf (modes, port budgets, driver
and load, the partition as the top's hardened block), ``make -j3 ci-flow``
on d32f0f1 in a fresh build folder took 6 min 15 s at 4 threads and ended
with "ci-flow: every step passed". Both early runs gave SIGNOFF PARTIAL
with lock, sdc, constrained and exceptions passed (22 and 26 sdc items),
now from the committed configurations. The top's early run passed again
the same way on 89f866e.

2.10 t1: top placement
----------------------

The top was synthesized against the partition's views (written one corner
a session from r4's placement), floorplanned and placed through repair.
Three flow faults were fixed on the way. The partition's RTL module was left
out of the top's sources, because the instances carried the RTL's
parameters into the Liberty cell. The rows beside the partitions were
removed, because their rails reached no strap (PDN-0179). The crossing
bounds were moved to ``-through`` the view's outputs, which are no start
points (STA-1554). Its worst classes at placement:

::

   core_clk     -4.893 u_region_merger/close_pointer[3] -> u_region_merger/early_count[2]
   asynchronous -1.712 u_clock_reset.core_region_q[0] -> u_correlator/intake[1].stage[0].word[9]
   path         -1.119 u_ring_node/rd_addr[1] -> u_group0
   grp_clk0     +0.466 samp0_data[3] -> u_group0

The band above the partitions is 75 % full against the 50 % target, and the
placer's congestion estimate was 1.95 with 70 % of tiles over, so the top
band will not route at its first-cut height. The top's own logic is larger
than planned (size.rst).

2.11 r8: delay line kept
------------------------

The tree of r7 had no delay line: its clock paths ran from the scan mux
straight into buffers that the tree builder had added. The floorplan step
removes every buffer that synthesis left (REMOVE_ABC_BUFFERS), and the six
``sg13g2_dlygate4sd3_1`` cells of the line are buffers to it. They are now
set dont-touch before that step. ``global_connect`` then passed over them,
and the supply check stopped the run:

::

   [ERROR FLW-0903] 12 supply pins not on their net, first:
     {u_clocking.g_delay\[0\].u_delay_cell.u_cell/VDD} ...

so the power grid script releases them for the connection and keeps them
again after it. With the line in place the clock latencies at the slow
corner are given in the following table.

==========  ===============  ===========  ========================
Clock       Latency (ns)     Skew (ns)    Target
==========  ===============  ===========  ========================
grp_clk     6.58 to 7.87     1.29         3.5 to 4.6, skew 0.6
core_clk    0.68 to 0.77     0.09         4.6 or less
==========  ===============  ===========  ========================

The six cells add about 4.1 ns, about 0.69 ns each, to a tree of 2.4 to
3.3 ns. Two cells would place the latency near 3.8 to 4.7 ns. The skew
between the gated and the free branches still exceeds 0.6 ns.

2.12 r9: delay line of two cells, tree roots beside their drivers
-----------------------------------------------------------------

With two delay cells the stock tree put ``grp_clk`` at 4.45 to 4.87 ns at
the slow corner, above the 4.6 ns bound. Its clock paths showed why:

::

   0.588   1.021 ^ u_clocking.g_delay[0].u_delay_cell.u_cell/X (sg13g2_dlygate4sd3_1)
   1.020   2.042 ^ u_clocking.g_delay[1].u_delay_cell.u_cell/X (sg13g2_dlygate4sd3_1)
   0.353   2.395 ^ clkbuf_0_u_clocking.g_delay[1].u_delay_cell.y/X (sg13g2_buf_16)

The tree builder places its first buffers at the centre of their sinks,
about 400 um from the delay line and across the lower SRAM, so the second
delay cell drove 94 fF at a 0.6 ns slew. The tree itself was balanced
better than the r8 figure suggests. That figure set the earliest early
arrival against the latest late one, and the 5 % derates alone add about
0.4 ns there. Taken as the sign-off takes a register's arrival, midway
between early and late, the r9 stock tree had 0.42 ns of skew.

Once routed globally, a second case of the same kind appeared. The
summarizer gate stands south of the lower SRAM, and its first buffer lies
in the channel north of it, so the router takes the wire round the SRAM:

::

   0.96    4.46 ^ u_summarizer.u_summary_gate.u_gate/GCLK (sg13g2_slgcp_1)   0.21 pF, 1.30 ns slew
   -0.73         slack (VIOLATED)   u_clocking.gate_enable_q -> u_summarizer.segment_q[11]/SCD

The clock step now moves a tree buffer beside its driver (the last delay
cell or a clock gate) where an SRAM stands between the two, and legalizes
before the repair. Five buffers qualify. Moving every gate's buffer was
tried and rejected, because the gated branches then ran 0.7 ns ahead of
the free branch, which the tree builder had padded to match them. The
steps compare as follows (clock arrivals at the slow corner, placement
parasitics, with the global-route timing of the flow's own report).

================================  ============  ===========  ==============  ==============
Tree                              grp_clk (ns)  Skew (ns)    Setup at GRT    Hold at GRT
================================  ============  ===========  ==============  ==============
stock                             4.45 to 4.87  0.42         not routed      not routed
buffers beside the delay line     4.16 to 4.58  0.42         -0.06 ns        -0.73 ns
buffers beside every gate         3.80 to 4.48  0.68         not routed      not routed
buffers beside, across an SRAM    4.01 to 4.58  0.57         -0.02 ns        -0.07 ns
================================  ============  ===========  ==============  ==============

The last row is r9. At the fast corner ``grp_clk`` arrives at 1.87 to
2.08 ns (0.21 ns of skew), and ``core_clk`` at 0.73 ns (slow) with 0.01 ns
of skew, which leaves the top about 3.9 ns for its trunk. The arrivals
were taken with the sign-off's own arrival procedure, in a session of one
corner (excerpts/r9_cts.txt). Global routing found no overflow (Metal2
52.6 %, Metal3 55.8 %, Metal4 11.7 %, Metal5 14.2 %). Its repair round is
still skipped, so the -0.02 ns setup miss (sample step register into the
summarizer count) and the -0.07 ns hold miss on an SRAM address input
stand unrepaired.

Note that the arrivals taken from the global-route guides read 3.93 to
4.62 ns at the slow corner, 0.69 ns of skew, because the summarizer
branch comes out earliest and the FIFO words latest. So the tree meets
the insertion and skew targets with placement parasitics but misses both
narrowly at global route. The FIFO branch carries the tree builder's
padding (chains of ``sg13g2_buf_16`` of about 0.1 ns each), and trimming
it is the next step of the clock work. The tree picture is
pictures/r9_group_cts.png.

2.13 t2: top band sized for 50 %
--------------------------------

Utilization of the top is the standard-cell area over the core less the
partitions, the top SRAMs and the three channels. At the first-cut height
of 975 um that free area is 716,007 um2, and t1 placed 537,523 um2 of
cells in it (75.1 %). Each micrometre of outline height adds a core row
5,352 um wide, so the partitions stay in a row at y = 20 and only the band
above them grows. For 50 % the free area must be twice the cell area:

::

   height = 975 + (2 x 537,523 - 716,007) / 5,352 = 975 + 67.1 = 1,042.1 um

The outline is set to 5,360 x 1,045 um, a band of 261 um above the
partitions in place of 191 um. The top RTL with the regional reset
registers, the registered read address and the registered table flags of
the merger (02113ae) then placed 546,564 um2 of cells in 1,100,354 um2 of
free area, 49.7 %, within 50 +- 2. With that measured area 50 % would
have needed 1,043.6 um. The placer's final weighted congestion fell from
1.95 to 1.47, which is still above 1, so the band is not yet shown to
route. Global routing of the top was not run.

The partition's views now come from its tree (r9, 4_cts), one corner a
session, from the constraints without the input driver, with the library
names ``mds_group_slow`` and ``mds_group_fast``. t1's logs had

::

   [WARNING STA-1140] .../mds_group_fast.lib line 1, library mds_group already exists.

and the fast corner then read the slow view. t2's logs have no STA-1140,
and the fast view's clock-to-output is its own (``evt_valid`` 0.61 ns
against 1.43 ns slow at the smallest load).

With a view of the built tree, the sample paths first failed at both
corners, because the top's clocks are ideal before its own tree and the
timer then takes the partition's insertion delay out of the view:

::

   6.790 ^ u_group0/grp_clk (mds_group)
  -3.821    2.969   macro clock tree delay
   3.326    6.295   library setup time
  -1.334   slack (VIOLATED)

The top SDC now gives the sample delays less the partition's planned
4.0 ns until the top's tree is built, as the partition's own SDC does.
Sign-off reads the SDC with the tree built and is unaffected. Re-timed on
the same database, the worst path of each group is as follows.

============  ==========  ==========  =====================================================
Group         Slow (ns)   Fast (ns)   Worst path at the slow corner
============  ==========  ==========  =====================================================
core_clk      -2.668      +2.019      u_region_merger/op_survivor[5] -> head_track_count[2]
grp_clk0..3   +2.665      +1.018      samp0_data[8] -> u_group0
asynchronous  +0.937      +4.004      core_region[16].released -> u_region_merger/read_a[39]
path delay    +1.444      +2.254      rst_n -> u_group0
ring_clk      +4.703      +12.744     ring_in_frame -> u_defect_log/u_log_high
============  ==========  ==========  =====================================================

The failing class is now the merger's head track count (TNS -828 ns at the
slow corner). Its path holds about 40 cells, an xor chain and a string of
eight ``rebuffer`` cells that the repair added, and it is RTL structure.
The close pointer class of t1 (-4.89 ns) is gone, and the ``rd_addr``
class of t1 (-1.12 ns) no longer appears among the worst. Hold is
+0.012 / +0.002 ns. The picture is pictures/t2_top_place.png and the
figures are in excerpts/t2_top_place.txt.

2.14 r9: detailed route
-----------------------

The partition's global route of r9 was routed in detail with the stock
step at 8 threads in 9 min 22 s. The router ended with no violation, and
one antenna violation found after global routing was repaired on the
way:

::

   [INFO GRT-0012] Found 1 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Extracted with the flow's RCX rules (one rule set for both corners, so
the figures are estimates beside the sign-off's own extraction), the
routed partition reads as follows.

=================  ==============  ==============  ================
Figure             Global route    Detailed route  Target
=================  ==============  ==============  ================
Setup, slow (ns)   -0.02           -0.539          0 or more
Setup, fast (ns)   not taken       +0.871          0 or more
Hold, slow (ns)    -0.07           -0.031          0 or more
Hold, fast (ns)    +0.17           -0.103          0 or more
grp_clk (ns)       3.93 to 4.62    3.94 to 4.55    3.5 to 4.6
grp_clk skew (ns)  0.69            0.608           0.6 or less
core_clk (ns)      0.66            0.70            4.6 with trunk
=================  ==============  ==============  ================

The worst setup path runs from the sample step register into the
summarizer's first-run register (-0.539 ns), and the worst hold path from
a detector survivor register into a sample input register at the fast
corner (-0.103 ns). Both end on the summarizer or sample branches, which
now arrive earliest, and both follow from the skew that the moved tree
roots left between those branches and the padded FIFO branch. The routed
database was not repaired. Rebalancing the branches in the clock step
(trimming the FIFO branch's padding, or moving the summarizer gate into
the SRAM channel before the tree is built, so that the tree builder
balances the real wire) is the next work, followed by a repair round at
global route. Figures are in excerpts/r9_route.txt.

2.15 r10: partition to GDS and its first sign-off
-------------------------------------------------

r10 is the partition of 84315ea's RTL, rebuilt from a clean build folder
with the stages after routing of f40e6e6: a routing ECO, fill, the final
report, GDS and views of three corners written from the routed database.
Placement, tree, global and detailed route repeat r9 exactly (21,803
cells placed, +0.376 ns after the tree, no overflow, no router violation
after 10 min 38 s of detailed routing at 8 threads).

The routing ECO times the routed block with the flow's RCX rules. It found
hold at -0.834 ns (slow), all at SRAM data and address inputs and at scan
inputs. The SRAM inputs need 1.02 ns of hold at the slow corner, and the
placement and global-route estimates put the nets in front of them at
about three times their extracted delay (0.30 ns against 0.08 ns on a
nand2b into A_DIN), so every earlier repair had judged them met.

::

   round 0 slow   setup    0.530  tns      0.000  hold   -0.834
   round 1 slow   setup    0.530  tns      0.000  hold   -0.526
   round 3 slow   setup    0.530  tns      0.000  hold   -0.526

A detailed route of the changed nets alone, in a new session on the
routed database, routed every net again over the old wires (145,000
violations after the first pass), so each round removes every signal wire
and routes the block again from a new global route (no overflow, no
violation after 6 passes, about 8 minutes). The ECO of f40e6e6 picked its
hold misses with all_registers -data_pins, which did not return the pins
of one of the two SRAMs, so the worst path (u_sram1 A_DIN[14], -0.526 ns)
stayed through three rounds. excerpts/r10_eco.txt has the rounds and the
path.

The full sign-off run on r10's database (the configuration of 0f72947,
which adds the crossings, the lockup latches and the scan inserted at
layout, and the shift mode's data pin checks) ended in FAIL: 23 checks
pass (among them lvs, equiv, rtl, crossings, structure, bench, gatesim,
coverage, mutants, grid, power and ir) and six fail.

=============  ===============================================================
Check          Misses
=============  ===============================================================
slack          setup -1.168 ns at slow (61 endpoints, reliability into the
               summarizer's first-run registers), shift output hold -2.65 ns,
               shift hold -0.42 ns, shift removal -0.11 ns
clocks         scan_clk port skew 3.33 ns in shift, clock slew 174 ps at two
               synchronizer flops (typ)
electrical     slew and capacitance at SRAM pins and one reset net
routing, drc   24,264 minimum-area shapes on Metal2 to Metal4, 1 Metal2 space
antenna        14 nets (worst ratio 396)
=============  ===============================================================

Three causes stand behind them. The ECO wrote its database after
extracting it, and extraction drops the router's patches, which are the
minimum-area shapes. It ran neither repair_design nor an antenna repair
after its routes. And the flow's extraction reads the partition 1.7 ns
more optimistic than the sign-off's (+0.53 against -1.17 ns on one
database), so the ECO saw no setup miss. The shift misses follow from the
plan's clocking: the core_clk branch reaches its flops at 0.9 ns and the
grp_clk branches at 4.3 ns behind the delay line, and in shift both carry
scan_clk. 0f72947 writes the database before it extracts, adds
repair_design and antenna repair to each round, and takes hold misses
from the timing paths. Run r11 tries it. The top (t3, t4) is built on
r10's views, so r10 stays the partition of this hand-off.

Utilization of r10's final database by the plan's definition is 54.6 %
(422,314 um2 of cells in 773,714 um2), 2.6 points over 52 %, from the
589 delay cells of the ECO. Pictures: pictures/r10_group_final.png and
pictures/r10_group_congestion.png (global-route congestion of the final
report).

2.16 t3: top on the routed partition
------------------------------------

t3 is the top of 52d097d's RTL (the region merger and correlator with
shorter paths, worst synthesis-level slack of those units from +0.71 to
+1.35 ns) on r10's views and GDS, in the 5,360 x 1,045 um outline of t2.
It placed at -3.809 ns (t2: -2.668 ns), and the tree brought the
utilization to 64.1 % (705,179 um2 of cells, 39,915 cells).

::

   3_6 placed    wns_slow -3.809   cells 36,743   utilization 54.6 %
   4_1 tree      wns_slow -7.961   cells 39,915   utilization 64.1 %

Every one of the ten worst placed paths starts at the ring node's core
copy of the close gap (u_ring_node/close_gap[5..6]) and ends in the
correlator's window limits or the merger's head_closable, through a
buffer chain across the strip (a buf_1 driving 0.32 pF at 1.6 ns slew at
global placement) and about 40 cells of the correlator's limit adders.
The close gap is a quasi-static configuration register at the west end,
and the correlator spans the whole strip. A local copy of the register
beside each user and limits formed a cycle ahead from the registered
index ends are the RTL work that this calls for. The figure after the
tree is timed with the flow's stage SDC and placement parasitics and is
not comparable with the placed figure.

Global route did not converge: 30 iterations, then 30 more with the
clock nets' non-default rules dropped, with the overflow growing. The run
was stopped there. Its outline was then sized again from the cell area
after the tree (569cf01).

2.17 t4: top band sized from the tree
-------------------------------------

t4 is t3 in the 5,360 x 1,116 um outline of 569cf01, which gives 48.1 %
after the tree (714,761 um2, 40,806 cells). It placed at -2.305 ns and
read -2.598 ns after the tree.

Global route overflowed again, 46,388 track overflows in 18,570 global
cells after 25 iterations and growing, 86 % of them in cells without any
track: the router forces nets over the partitions, whose abstracts block
Metal1 to Metal5, because the band (about 210 um above the top SRAMs and
the partitions) lacks the tracks for the strip-long nets of the
correlator and merger.

=========  ============  =============  ==============  ==================
Iteration  Global cells  Overflow       Of which over   Share
                         (tracks)       blocked cells
=========  ============  =============  ==============  ==================
5          16,065        39,262         -               -
10         12,994        31,462         -               -
25         18,570        46,388         15,950 cells    86 %
=========  ============  =============  ==============  ==================

t3's congestion reports hold only their first 20,000 global cells, and
those alone carry 46,283 overflowing tracks after 25 iterations, so the
taller band did not lower the overflow.

So that the first full pass reaches GDS and sign-off, 4df272b routes the
top with the overflow left in (-allow_congestion, 10 iterations) and a
detailed route bounded at 8 passes, and lets the ECO only report. The
band's floorplan is the next work: a taller band does not help at this
length, since the nets run along the strip. Routing over the partitions
on Metal5 (the partition routes to Metal4 and keeps Metal5 for straps
over its SRAMs), the top SRAMs moved out of the band, and the correlator
and merger kept at the centre are the candidates.

With the overflow left in, global route ended at 32,920 overflowing tracks
(18,835 on Metal3, 9,407 on Metal5). Two further obstacles were met on
the way and are now in the flow: the stock step's incremental route after
power recovery stops on any overflow (GRT-0116), so the top has a global
route step of its own (a8e2895), and the router dropped the clock nets'
double-spacing rules a few nets at a time with ten more iterations each,
which had not ended after 13 such rounds, so the rules are taken off
before routing. Nine detailed passes took 62 minutes and left 7,400
violations, and the antenna round that followed would have started the
passes again, so the top's detailed route is bounded at three passes
(12,690 violations) with no antenna round. The routed top reads -0.555 ns
of setup and -1.191 ns of hold at slow with the flow's extraction, and
its utilization is 48.1 %. excerpts/t4_top_route.txt has the figures, and
pictures/t4_top_final.png and pictures/t4_top_congestion.png show the
router's markers gathered over partitions 1 and 2.

The full sign-off run of t4 (at 70cfa98's configuration) had run every
check but the kit's DRC deck, which had not ended after 50 minutes when
this work was landed, so the run has no verdict line and recorded no
figures. Nineteen checks pass (among them placement, structure,
crossings, equiv, rtl, bench, coverage, mutants, grid, power, ir, macros,
corners and sdc), and antenna, clocks, constrained, electrical, gatesim,
lvs, routing and slack fail (signoff/pending has every miss). Setup reads -5.53 ns at slow, through
the slews of the unrouted band (up to 21 ns). The gate simulation of the
synthesized top from a random power-up state (seed 3) gives a wrong first
record in every run, while the RTL simulation passes; the cause is not
yet found and is the first RTL item of the next work.

Flat timing (make flat-timing, excerpts/t4_flat_timing.txt) of t4 with
four copies of r10, from the two sign-off runs' netlists and parasitics,
gives the figures that no single level shows:

=======================  =================  =================  =============
Figure                   Slow               Fast               Target
=======================  =================  =================  =============
grp_clk insertion        4.08 to 4.67 ns    1.72 to 2.05 ns    3.5 to 4.6
grp_clk skew             0.571 ns           0.333 ns           0.6 or less
core_clk insertion       5.55 to 7.38 ns    2.51 to 3.52 ns    4.6 or less
core_clk skew            1.835 ns           1.001 ns           0.6 or less
ring_clk skew            0.600 ns           0.396 ns           0.6 or less
scan_clk skew (shift)    6.315 ns           3.338 ns           0.6 or less
=======================  =================  =================  =============

The flat run reads the top's constraints alone, so in shift it times the
scan flops' data pins, which the sign-off's shift mode disables.

2.18 r11: the routing ECO of 0f72947
------------------------------------

r11 is r10's routed database (5_2_drt.odb) taken through the ECO of
0f72947, fill, final report and views, in a build folder of its own. Each
round now takes the hold misses from the timing paths and gives each
enough delay cells by its extracted slack before repair_timing, runs
repair_design, repairs antennas after the route, and writes the database
before the next extraction.

::

   round 0 slow   setup    0.530  tns      0.000  hold   -0.834
   round 1 slow   setup    0.364  tns      0.000  hold   -0.067
   round 2 slow   setup    0.530  tns      0.000  hold    0.082
   round 2 fast   setup    0.823  tns      0.000  hold    0.041

Sign-off of the layout and timing checks on r11 (the full run's bench,
mutants and coverage do not depend on the layout and were not repeated):
routing, antenna, drc, lvs, placement and equiv pass, where r10 failed
routing, antenna and drc with 24,000 minimum-area shapes. Setup at slow
improves from -1.168 to -0.957 ns (32 endpoints), slew and capacitance
misses remain at the SRAM pins (A_DOUT up to 88.9 fF against 64, A_DIN
slew 1.14 ns at slow), and the shift misses are unchanged, as expected.
The repair_design of the ECO works on the flow's estimate, which reads
these nets as short. Utilization is 54.2 % (419,219 um2), and the outline
for 52 % is 1,321.5 x 772.6 um.

r11 is not the partition of this hand-off, because the top of run t4 was
built on r10's views.

2.19 r12: partition at its freeze outline
-----------------------------------------

r12 is the partition of a2c53cb and bd0b1af in the outline of 70235c8
(1,325.28 x 774.90 um): the read side's scan clock passes a delay line of
its own in shift, estimates and extraction use the kit's via resistance,
and each ECO round buffers the SRAM pins over their limits. It placed and
built its tree with setup met at both corners (+0.211 ns at slow), routed
clean, and the ECO met setup and hold in three rounds by the flow's
extraction (318 and 13 hold delay cells, 9 SRAM pins buffered).

::

   round 0 slow   setup    0.413  tns      0.000  hold   -0.656
   round 1 slow   setup   -0.047  tns     -0.047  hold    0.016
   round 2 slow   setup    0.413  tns      0.000  hold    0.130
   round 2 fast   setup    0.901  tns      0.000  hold    0.051

Its full sign-off (signoff 1.6d) passes routing, antenna, drc, lvs,
placement, equiv, rtl, crossings, bench, gatesim, mutants, coverage,
grid, power, ir, macros, constrained and the clock slew, so the rows of
r10's routing, DRC, antenna and clock-slew misses are removed. It fails
setup at slow by -1.296 ns (15 endpoints) and the SRAM pin slew and load,
and in shift the event output hold (-1.50 ns, from -2.65) and the
``scan_clk`` port skew (2.09 ns, from 3.33). Utilization is 51.93 %
(421,953 um2, scripts/utilization.py), and scan shift passes through its
four chains (793 to 794 flops each, tests/scan).

The flow read +0.413 ns where sign-off read -1.296 ns on the same
database. Reading the flow's own extraction back as SPEF, one copy a
corner with sign-off's capacitance scale (1.12 at slow, 0.88 at fast),
gave -1.2960 ns, sign-off's figure to the picosecond: the extraction made
in a session with both corners loaded had not reached the slow corner.
The via resistance of bd0b1af is therefore not the cause of the gap seen
in r10. The ECO and the views now read one scaled extraction a corner.
pictures/r12_group_final.png and pictures/r12_group_congestion.png show
the routed partition and the final report's congestion map.

2.20 e1 and e3: the top band at global route
--------------------------------------------

Two trials on r10's partition views judged the top's floorplan at global
route before the full run, in a scratch build of a7dcf28's working tree.
At the centre of t4's placement about 950 nets cross the band: 400 of the
correlator's own, 130 of the merger's and 70 of the ring node's. The
region SRAM over partition 2's west half stood right there, and the
layer adjustments kept half of Metal3 back.

=====  ==========================================  ========  ========  ======
Trial  Change against t4                           Overflow  Area      WNS at
                                                   (tracks)  (um2)     tree
=====  ==========================================  ========  ========  ======
t4     none                                        32,920    714,761   -2.598
e1     Metal2 to Metal5 held back 0.50, 0.25,      4,227     675,617   -1.992
       0.10, 0.10; region_b over partition 2's
       east half against the north edge
e3     every top SRAM R0 against the north edge,   996       661,231   -2.157
       placement density 0.52, clock buffers
       every 500 um
=====  ==========================================  ========  ========  ======

In e1 the overflow gathered where region_b (north) met log_high (south)
at x = 4,040 um, which bent every wire of the band there, and over
region_a. With all four SRAMs on the north edge (e3) the logic forms one
straight run along the partitions, and the overflow fell to 996, at most
two or three tracks over in any global cell. At 0.60 the placer had
packed the cells into the middle 4.5 mm (picture of e1's placement), at
0.52 they cover the band. A detailed route of e3 brought the router's
count to 105 violations after 7 passes and 49 after 17, where the trial
was stopped. At placement the clock trials gave core_clk at its top
flops 5.4 to 6.4 ns with buffers every 100 um, 3.8 to 4.6 ns at 500 um
and 3.6 to 4.6 ns at 800 um, with the same clock slews; -balance_levels
changed nothing.

2.21 t4: the full sign-off verdict
----------------------------------

The full sign-off of t4 (with r10's partition, a7dcf28's configuration)
was run again from a frozen copy of both levels and ended with SIGNOFF
FAIL: 19 checks pass, rtl and record fail, and gatesim, routing,
antenna, drc, lvs, slack, clocks, electrical, constrained and levels are
open on their pending rows. The kit's DRC deck ran into sign-off's
time-out (180 minutes) on the unrouted band, so the top has no DRC count.
The rtl check, which passed on the same files in the earlier run, found
1,393 of 4,577 registers whose next state differs from the RTL; the cause
is not found and is listed. The gate-simulation miss was traced to the
partition's datapath regional resets: in a two-state simulation from
random values, a clear that is low from time zero never acts. That is
listed as a limit of the check (signoff/pending), with the RTL change
that passed every gate-simulation run kept for the next hardening.

2.22 r13: the ECO with one scaled extraction a corner
-----------------------------------------------------

r13 is r12's routed database (before its ECO) taken through the ECO of
1eec446 in a build folder of its own. With sign-off's parasitics in each
corner the ECO buffered the 43 SRAM pins over their limits, and setup
and hold met in four rounds:

::

   round 0 slow   setup   -1.117  tns    -11.294  hold   -0.085
   round 1 slow   setup   -0.388  tns     -0.749  hold    0.225
   round 2 slow   setup   -0.042  tns     -0.052  hold    0.211
   round 3 slow   setup    0.047  tns      0.000  hold    0.219
   round 3 fast   setup    0.902  tns      0.000  hold    0.048

Its full sign-off ended SIGNOFF FAIL with 26 checks pass: setup is met
at every corner (its pending row now reads as fixed), the SRAM pin misses
fell to 4 pins (A_DIN[32] 0.828 ns at slow, A_DOUT[62] 70.6 fF), and the
shift misses (output hold -1.52 ns, port skew) and record remain. r13 is
not the hand-off partition, because no top has been built on its views.

2.23 t5: the top on r12
-----------------------

t5 is the top of 70235c8 and dd2ac3b on r12's views: partitions flush
with the core, every top SRAM on the north edge, outline 5,430.72 x
1,108.08 um. The floorplan first failed twice in the grid's connectivity
check (tie cells left at the SRAMs' first position, and the band's grid
joined to the grid over the partitions only inside them), which dd2ac3b
fixes. After the tree setup read -2.179 ns at slow and hold met at both
corners, with 646,420 um2 of cells, 47.4 %, below the 48.5 % the outline
was sized for (r12's views gave a smaller top than r10's did in e3).

Global route with 30 congestion iterations ended at 10,583 overflowing
tracks, 7,500 of them in global cells over the partitions; with 10, as in
e3, at 3,516 (2,300 of them in the band, most under region_b, and 725 in
the strip between the die's south edge and the partitions). That is
three times e3's figure on r10's views, and the cause is not yet known.
The detailed route of t5 was stopped when this work was landed, so t5
has no routed database and no sign-off.

3. Not run
==========

The top on the routed partition of this pass (t5 on r12) did not reach
detailed route's end: it was stopped when the work was landed. The top
of t4 remains the only one with a full sign-off, and its DRC deck ran
into the time-out. The top's hand-off views
(LEF and Liberty of the top) were not written. The stricter antenna deck
of the kit was not run on the top's GDS. No ECO repaired the top. Flat
timing was not run again after t4 with r10.
