.. ----------------------------------------------------------------------------
.. size.rst  Partition size and the survivor depth
.. ----------------------------------------------------------------------------

=====================================
Partition Size and Survivor Depth
=====================================

1. Figures
==========

The partition is to be placed nearest 15,000 cells (about 13,000 at
synthesis), and ``SURVIVOR_DEPTH`` is the one parameter that sets its size.
Cells are counted without fill, decap and taps. The measured counts are
given in the following table.

==============================  ==========  =====  =========  ==========
Figure                          Commit      Depth  Cells      Run
==============================  ==========  =====  =========  ==========
First synthesis                 b5a3498     16     21,727     r0
First placement (repaired)      b5a3498     16     24,777     r0
Synthesis                       7fc50e5     12     18,675     r3
Placement (repaired)            7fc50e5     12     21,733     r3
Synthesis                       e43b5af     12     19,073     r5
Placement (repaired)            e43b5af     12     21,640     r5
Synthesis                       4a6ad72     12     19,390     r6
Placement (repaired)            4a6ad72     12     21,921     r6
==============================  ==========  =====  =========  ==========

At the first placement the partition grew by 24,777 / 21,727 = 1.14 from
synthesis to the repaired placement, in tree-free buffers, repair and hold
cells.

2. Detector share
=================

A detector synthesized alone measured 1,993, 2,520 and 3,538 cells at
depths 12, 16 and 24. Inside the partition (hierarchical synthesis, area
script) the four copies measured about 3,490 cells each at depth 16
(b5a3498) and 2,743 at depth 12 (5519c35), so a step of 4 in depth costs
about 190 cells a copy and 750 a partition at synthesis.

The depth is chosen from the first synthesis and the growth at the first
placement:

* Depth 16, the plan: 24,777 placed (measured).
* Depth 12: 21,727 - 4 x (3,490 - 2,743) = 18,739 at synthesis, and
  18,739 x 1.14 = 21,360 placed. Measured were 18,675 and 21,733.
* Depth 24: 21,727 + 4 x (3,538 - 2,520) = 25,799 at synthesis from the
  stand-alone figures, and about 29,400 placed.

Depth 12, the lowest that the requirements accept, is nearest 15,000, and
the depth is set there. It does not change throughput. Even at depth 12 the
partition is about 45 % over the planned 15,000 cells, because the logic
beside the detectors is larger than planned: at 5519c35 the event FIFO
alone held 5,132 cells and everything but the detectors 7,704. The size
limit of the sign-off configuration (30,000 cells, 45,000 at synthesis)
still holds.

3. Top
======

The top's own logic was about 16,500 cells against the planned 12,000.
Its flat synthesis with the partitions as black boxes (CI netlist, working
tree after b5a3498) held 21,342 cells, of which about 1,930 were buffers and
8 were the SRAMs and partitions.

4. Outline
==========

At depth 12 the repaired placement (r6) fills 46.6 % of the first-cut core
less the SRAMs, against 52 +- 2 %. The outline is recomputed from the
measured area at RTL freeze. At r6, 360,300 um2 of cells at 52 % need
692,900 um2 of free core, and with the SRAM pair (186,400 um2) a core of
879,300 um2. At the partition's width of 1,290 um that is a core 682 um high
(die 1,300 x 692 um) in place of 744 um. Note that the tree and routing
repair add area after placement: r7 had 409,900 um2 after the tree, 53.0 %
of the first-cut core, so the outline should be taken from a routed run.
