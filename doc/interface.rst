.. ----------------------------------------------------------------------------
.. interface.rst  Ports, ring protocol and registers
.. ----------------------------------------------------------------------------

=====================================
Chiloe-MDS Interface Description
=====================================

1. Top ports
============

The ports of ``mds_top`` are given in the following table. Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF.

=====================  ====  =====  ==========  ==============================================
Port                   Dir   Width  Clock       Description
=====================  ====  =====  ==========  ==============================================
grp_clk0..3            in    1                  group clock, 143 MHz maximum, may stop
samp0..3_data          in    24     grp_clk<g>  samples, track t in bits 6t+5:6t, signed
samp0..3_valid         in    1      grp_clk<g>  the samples of this cycle are valid
core_clk               in    1                  core clock, 143 MHz
rst_n                  in    1                  asynchronous reset, active low, 80 ns minimum
rec_data               out   64     core_clk    defect record
rec_valid              out   1      core_clk    ``rec_data`` holds a record
rec_ready              in    1      core_clk    the buffer manager takes the record
ring_clk               in    1                  ring clock, 25 MHz
ring_in                in    8      ring_clk    ring bytes from the west neighbour
ring_in_frame          in    1      ring_clk    frame strobe from the west neighbour
ring_out               out   8      ring_clk    ring bytes to the east neighbour
ring_out_frame         out   1      ring_clk    frame strobe to the east neighbour
scan_clk               in    1                  scan shift clock, 25 MHz
scan_mode              in    1                  static, 1 during scan test
scan_en                in    1      scan_clk    shift enable
scan_in                in    20     scan_clk    chain inputs
scan_out               out   20     scan_clk    chain outputs
=====================  ====  =====  ==========  ==============================================

Chains 0 to 15 are the four chains of each partition, 4g to 4g + 3 for
``u_group<g>``, and chains 16 to 19 are the top's. The interface timing is
given in the following table.

=================  ==========================================================
Interface          Budget
=================  ==========================================================
Sample bus         arrives 7.45 ns (max) and 5.2 ns (min) after the
                   ``grp_clk<g>`` pin edge (launch latency 4.3 ns plus
                   3.15 ns and 0.9 ns)
Records            2.8 ns outside the block, inputs and outputs
Ring               20 ns outside the block, inputs and outputs
Scan (``shift``)   20 ns outside the block, inputs and outputs
=================  ==========================================================

1.1 Records
-----------

``rec_valid`` and ``rec_data`` change only at a rising ``core_clk`` edge. A
record is transferred at each rising edge at which ``rec_valid`` and
``rec_ready`` are both high. While ``rec_valid`` is high, ``rec_data`` holds
its value until the transfer. ``rec_ready`` may be low for any time; the
records wait, the open-region table fills, the intake stops, and events that
meet a full group FIFO are dropped and counted. ``rec_valid`` is low while
the core domain is in reset. The record format is in section 3.4 of the
specification.

1.2 Samples
-----------

A group takes no back-pressure. Samples are taken only while the group is
running (``group_ready``), and the position counts every valid sample,
taken or not.

2. Partition ports
==================

The ports of ``mds_group`` are given in the following table. All cross the
north edge except ``grp_clk``, ``samp_data`` and ``samp_valid``.

=================  ====  =====  ==========  ==================================================
Port               Dir   Width  Clock       Description
=================  ====  =====  ==========  ==================================================
grp_clk            in    1                  group clock
samp_data          in    24     grp_clk     samples
samp_valid         in    1      grp_clk     sample valid
core_clk           in    1                  core clock
scan_clk           in    1                  scan clock
rst_n              in    1                  raw asynchronous reset
evt_data           out   43     core_clk    FIFO head (specification, section 3.3)
evt_valid          out   1      core_clk    ``evt_data`` holds a word
evt_ready          in    1      core_clk    the top takes the word at this edge
stop_req           in    1      core_clk    level, synchronized inside
grp_reset_req      in    1      core_clk    level, synchronized inside
stop_ack           out   1      grp_clk     level, the gated clock has stopped
group_ready        out   1      grp_clk     level, the group takes samples
stop_done          out   1      grp_clk     level, the stopped group owes no marker
cfg_threshold      in    5      core_clk    held, captured at restart
cfg_min_len        in    4      core_clk    held, captured at restart
rd_req             in    1      ring_clk    toggle, a new read
rd_addr            in    11     ring_clk    held from the ``rd_req`` toggle to ``rd_ack``
rd_ack             out   1      grp_clk     toggle, the read is answered
rd_data            out   32     grp_clk     held from the ``rd_ack`` toggle to the next read
scan_mode          in    1                  static
scan_en            in    1      scan_clk    shift enable
scan_in            in    4      scan_clk    chain inputs
scan_out           out   4      scan_clk    chain outputs
=================  ====  =====  ==========  ==================================================

2.1 Group address space
-----------------------

The items that the read port returns are given in the following table.
Reserved addresses read 0.

=============  =================  ==================================================
Address        Item               Content
=============  =================  ==================================================
0x000          processed samples  samples taken since ``rst_n``, 32 bits
0x001          position           position counter, bits 23:0
0x002          dropped events     events dropped at a full slot, 16 bits, saturating
0x003          written words      words written into the FIFO, 32 bits
0x004          status             bit 0 running, bit 1 stopped, bit 2 in soft reset
0x400 + 4a+t   history            segment entry of track t at SRAM address a
=============  =================  ==================================================

3. Register ring
================

3.1 Frames
----------

The ring is a daisy chain of nodes on ``ring_clk``. Each node passes
``ring_in`` and ``ring_in_frame`` to ``ring_out`` and ``ring_out_frame``
with one cycle of latency. A frame is a run of cycles with the frame strobe
high, one byte a cycle. A frame for this block has six bytes:

=====  ==========================================================
Byte   Content
=====  ==========================================================
0      node address, 0x4D for this block
1      bit 7: 1 write, 0 read; bits 6:0 register address
2..5   data, least significant byte first
=====  ==========================================================

A frame with another node address, or a write frame shorter than six
bytes, passes unchanged. A read frame to this node that is shorter than six
bytes may have bytes 2 to 4 replaced, and has no other effect. A longer frame is taken from its first six bytes, and the rest
pass unchanged. In a read frame addressed to this block, the node replaces
bytes 2 to 5 by the register's value as they pass. A write takes effect at
the ``ring_clk`` edge that registers byte 5. Reads and writes of one register
through consecutive frames are served in frame order. A frame needs at least
one idle cycle before the next.

While the ring domain is in reset, ``ring_out_frame`` is low and
``ring_out`` is 0. The node takes a frame only when
``ring_in_frame`` was low at the ``ring_clk`` edge before byte 0, which can be
the edge that releases the ring domain. A frame that is
already running at the release is neither read nor written, and its
remaining bytes pass unchanged.

3.2 Registers
-------------

The registers are given in the following table. Writes to read-only
registers and to unlisted addresses are ignored, and unlisted addresses
read 0. Write-only registers and the bits outside the fields read 0.

=======  ===============  ====  ===============================================================
Address  Name             Type  Fields
=======  ===============  ====  ===============================================================
0x00     ID               RO    0x4D445301
0x01     COMMAND          WO    bits 3:0 stop groups, bits 7:4 start groups (one bit a group)
0x02     STATUS           RO    bits 3:0 running, 7:4 stopped with every marker written,
                                11:8 read busy, bit 12 log overrun since the last read of
                                LOG_STATUS
0x03     DETECT_CFG       RW    bits 4:0 threshold (reset 8), bits 11:8 minimum run length
                                (reset 2)
0x04     CLOSE_CFG        RW    bits 7:0 close gap (reset 16)
0x05     DROPOUT_CFG      RW    bits 15:0 maximum length (reset 512), bits 19:16 minimum
                                tracks (reset 3)
0x06     SCRATCH_CFG      RW    bits 15:0 minimum length (reset 1024), bits 19:16 maximum
                                tracks (reset 2)
0x08     GROUP_READ       WO    bits 10:0 group address, bits 13:12 group; starts a read
0x09     GROUP_DATA       RO    data of the last group read completed (reset 0)
0x0A     GROUP_STATUS     RO    bit 0 busy, bit 1 the last read completed was answered while
                                the group was not running (reset 0)
0x0C     LOG_STATUS       RO    bits 8:0 unread entries (0 to 248), bits 31:16 overruns since
                                ``rst_n``, saturating at 65,535
0x0D     LOG_DATA_LO      RO    record bits 31:0 of the oldest unread entry
0x0E     LOG_DATA_HI      RO    record bits 63:32; the read consumes the entry
0x10     RECORD_COUNT     RO    records emitted since ``rst_n``
0x11     EARLY_COUNT      RO    regions closed early since ``rst_n``
=======  ===============  ====  ===============================================================

Neither STATUS bit of a group is set while its start or stop is in flight.
STATUS, RECORD_COUNT and EARLY_COUNT are copies of a core snapshot that
crosses to ``ring_clk`` through a request and acknowledge handshake, with a
two-stage synchronizer each way. A snapshot reaches the ring registers
within 4 ``ring_clk`` periods, and the next is taken within 4 ``core_clk``
periods after that, so the value read at byte 2 of a frame lags the core by
less than 8 ``ring_clk`` plus 4 ``core_clk`` periods (348 ns at 25 MHz and
143 MHz).

3.3 Commands and ordering
-------------------------

A COMMAND write carries out, for each group, the stop or start that its bits
request (specification, section 5.1). Setting both bits of one group is a
stop followed by a start. While the group's start is in flight, the group
stops once ready and then starts again. Commands and sequences in flight meet as follows.

* A stop or start that does not fit the group's state is ignored.
* A start command while the stop is in flight is carried out once the group
  has stopped. A stop command while the start is in flight is carried out
  once the group is ready.
* A stop command for a group with a read outstanding waits for the read.
  Only then does the stop latency count.
* A configuration write in the frames around a restart takes effect for that
  group at the next restart if it arrives after the start command, and at
  this restart if it arrives before. The core copy is frozen from the start
  command until ``group_ready``.

A GROUP_READ to a running group starts the handshake and sets busy. The
read completes within 3 ``ring_clk`` cycles plus 6 ``grp_clk`` cycles. A
GROUP_READ while busy is ignored. GROUP_DATA holds the data of the last read
completed. A read of a group that is not running completes at once with the
data 0 and bit 1 of GROUP_STATUS set. A stop or restart of the group while
its read is in flight cannot happen, because the stop waits for the read.

3.4 Log reads
-------------

LOG_DATA_LO and LOG_DATA_HI return the oldest unread entry, as the
specification's section 5.7 defines it. A read of LOG_DATA_HI consumes the
entry and prefetches the next one, which is ready for the next frame. When
no entry is unread, both read 0 and nothing is consumed. A log write and a
log read on the same entry never meet (specification, section 5.7). A log
read racing a record burst returns the records in emission order, each once,
unless the burst overruns the 248 readable entries; the overrun count then
says how many were passed over. The read count is held from byte 1 to byte 5 of
every LOG_DATA_LO or LOG_DATA_HI frame. When an overrun falls between the
two frames of a pair, the low and high words can come from different
entries, and the overrun count shows it.
