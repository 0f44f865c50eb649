.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

================================
Chiloe-MDS Integration Notes
================================

1. Placement in the chip
========================

The block is a strip between the read channel (south) and the buffer manager
(north). The sample buses and ``grp_clk0`` to ``grp_clk3`` enter on the south
edge under their own partition, records and ``core_clk`` leave and enter at
the north centre, and the register ring enters on the west edge and leaves
on the east edge. The outline is fixed at RTL freeze (specification,
section 8).

2. Clocks
=========

Every clock is asynchronous to the others. The read channel's launch flops
have a clock latency of 4.3 ns behind the ``grp_clk<g>`` pin, and the
partition's delay line matches it with an insertion delay of 3.5 to 4.6 ns
at the slow corner. ``core_clk`` has an insertion delay of 4.6 ns or less.
The chip clock tree must account for these latencies at the block pins.

A group clock may stop and restart at any time, with no glitch at the pin.
While a group clock is stopped, its group must be stopped through the ring
first, because the group can only answer a stop with its clock running.

3. Resets
=========

``rst_n`` is asynchronous, active low, and must stay low for at least 80 ns.
After ``rst_n`` every group is stopped and held in soft reset; the firmware
writes the configuration and then starts the groups through the COMMAND
register. The ring node answers from the third ``ring_clk`` edge after the
release.

4. Power
========

The partition takes its supply on TopMetal1 stripes, and the top joins them
with TopMetal2 straps. The chip grid must feed the top where it meets the
TopMetal2 straps. The static IR-drop budget of 3 % per rail is shared as 1 %
in the partition and 2 % in the top.

5. Test
=======

Scan shift runs on ``scan_clk`` at 25 MHz with ``scan_mode`` and ``scan_en``
high. ``scan_mode`` must be static during a test; it selects ``scan_clk`` in
every domain and gives the reset to ``rst_n`` directly. The chains are listed
in the interface description, section 1.
