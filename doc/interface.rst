.. ============================================================================
.. interface.rst : Bittern-RSP ports, registers and stream formats
.. ============================================================================

=====================
Bittern-RSP Interface
=====================

1 Ports
=======

Bittern-RSP has a CIR input stream on the west edge, a detection output
stream on the east edge, an AHB-Lite slave with the clocks, resets and the
interrupt on the north edge, and the scan and BIST ports on the south edge.
Every output is driven by a flop. An input may feed the next-state logic of
its first registers, and no combinational path runs from an input to an
output.

The ports are listed below. The budget is the external delay, counted from the
mean clock arrival at all the registers of the port's clock, with a minimum of
0 ns. Budgets
marked with an asterisk are not among the sign-off limits and are set here.

=================  ===  ===========  ==========  =====  ========================
Port               Dir  Width        Clock       Edge   Budget
=================  ===  ===========  ==========  =====  ========================
``clk``            in   1                        north  clock, 8.5106 ns
``rst_n``          in   1            async       north  asynchronous assertion
``hclk``           in   1                        north  clock, 20.8333 ns
``hresetn``        in   1            hclk        north  9.4 ns in \*
``ahb_hsel``       in   1            hclk        north  9.4 ns in
``ahb_haddr``      in   13           hclk        north  9.4 ns in
``ahb_htrans``     in   2            hclk        north  9.4 ns in
``ahb_hwrite``     in   1            hclk        north  9.4 ns in
``ahb_hsize``      in   3            hclk        north  9.4 ns in
``ahb_hburst``     in   3            hclk        north  9.4 ns in
``ahb_hprot``      in   4            hclk        north  9.4 ns in
``ahb_hmastlock``  in   1            hclk        north  9.4 ns in
``ahb_hready``     in   1            hclk        north  9.4 ns in
``ahb_hwdata``     in   32           hclk        north  9.4 ns in
``ahb_hrdata``     out  32           hclk        north  9.4 ns out
``ahb_hreadyout``  out  1            hclk        north  9.4 ns out
``ahb_hresp``      out  1            hclk        north  9.4 ns out
``irq``            out  1            hclk        north  9.4 ns out
``cir_valid``      in   1            clk         west   3.4 ns in
``cir_data``       in   32           clk         west   3.4 ns in
``cir_ant``        in   2            clk         west   3.4 ns in
``cir_bin``        in   5            clk         west   3.4 ns in
``cir_ready``      out  1            clk         west   3.4 ns out \*
``det_valid``      out  1            clk         east   4.3 ns out
``det_data``       out  32           clk         east   4.3 ns out
``det_ready``      in   1            clk         east   4.3 ns in
``scan_en``        in   1            clk, hclk   south  20 ns in, shift \*
``test_mode``      in   1                        south  constant in each mode
``scan_in``        in   SCAN_CHAINS  clk, hclk   south  20 ns in, shift \*
``scan_out``       out  SCAN_CHAINS  clk, hclk   south  20 ns out, shift \*
``bist_start``     in   1            async       south  synchronized in ``clk``
``bist_done``      out  1            clk         south  4.3 ns out \*
``bist_fail``      out  8            clk         south  4.3 ns out \*
=================  ===  ===========  ==========  =====  ========================

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and have no
effect. ``SCAN_CHAINS`` is fixed after the first synthesis. Each scan chain
belongs to one clock, ``clk`` or ``hclk``, and ``scan_out`` is driven to 0 in
the RTL until the flow stitches the chains. ``test_mode`` is 0 in the ``func``
mode and 1 in the ``shift`` mode. ``scan_en`` is 0 in the ``func`` mode, and
in the ``shift`` mode it may change with its 20 ns budget against either
clock.
``bist_start`` must stay high for at least 2 ``clk`` periods (17.1 ns), and low
for at least 2 ``clk`` periods before the next rise. The bit order of
``bist_fail`` is that of ``BIST_STATUS`` in section 6.

2 Output Reset Values
=====================

Each output is reset by the reset of its own clock domain. The values while
that reset is asserted, and what follows its release, are given below.

=================  =========  =====  ===============================================
Output             Reset      Value  After release
=================  =========  =====  ===============================================
``ahb_hrdata``     hresetn    0      read data of completed reads
``ahb_hreadyout``  hresetn    1      ready for the first transfer
``ahb_hresp``      hresetn    0      OKAY until an ERROR response
``irq``            hresetn    0      follows the core's interrupt state
``cir_ready``      rst_n      0      low for the 80-cycle background clear, then
                                     high only when ``CTRL.ENABLE`` is 1, which
                                     resets to 0
``det_valid``      rst_n      0      high when a word is offered
``det_data``       rst_n      0      the offered word
``bist_done``      rst_n      0      rises at the end of BIST
``bist_fail``      rst_n      0      result of the last BIST
``scan_out``       none              last flop of its chain
=================  =========  =====  ===============================================

A core reset alone clears ``IRQ_STATUS``, so ``irq`` falls within 4 ``hclk``
periods of the ``rst_n`` assertion. A fabric reset alone leaves every ``clk``
output unchanged.

3 AHB-Lite Slave
================

3.1 Transfers
-------------

The slave decodes a 13-bit byte address and takes word transfers only. A
transfer is taken at an ``hclk`` edge where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all 1, and ``ahb_haddr[1:0]`` is ignored. Every beat of
a burst is handled as a single transfer at its own address. IDLE and BUSY
transfers get OKAY with no wait state.

A word transfer (``ahb_hsize`` = 2) is passed to the ``clk`` domain through
the bus bridge, map-window writes included, and the slave holds
``ahb_hreadyout`` low until the bridge acknowledges it. The number of wait
states is not fixed. It depends on the phase of the two clocks and, for a map
read, on processing use of the power map, and a master must accept any
number. Transfers complete one at a time and in order, and a write completes
only after the register has been written, so a read that follows returns the
written value.

3.2 ERROR Responses
-------------------

An ERROR response takes two cycles as AHB-Lite requires, first
``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. A transfer gets
ERROR in these cases:

* ``ahb_hsize`` other than 2 (no wait state before the response)
* a write to the map window, 0x1000 to 0x1FFF, which the core answers through
  the bridge
* a transfer that reaches the bridge while the core is in reset
* a transfer that the core has not completed when a core reset asserts

A transfer that the core has completed when a core reset asserts, with its
acknowledge still crossing the bridge, ends with OKAY 1 to 4 ``hclk`` periods
after ``rst_n`` falls. A read then returns the register's value from before
the reset, and a write has acted before the reset cleared it.

Reads of unlisted addresses below 0x1000 return 0 and writes to them or to a
read-only register are ignored, all with OKAY. A transfer taken in the second
cycle of an ERROR response is handled normally.

3.3 After a Reset
-----------------

``hresetn`` must be released synchronously to ``hclk``. A transfer in the
first cycle after ``hresetn`` rises is taken and completes normally, because
the ``clk`` half of the bridge sees its fabric-ready flag rise before the
request toggle of that transfer, which passes through more flops.

After ``rst_n`` rises, the ``hclk`` half sees the core as ready only when its
core-ready flag has passed four ``hclk`` flops. Every transfer whose address
phase comes before that gets ERROR. The flag rises no earlier than 4 and no
later than 7 ``hclk`` periods after ``rst_n`` rises (up to 3 ``clk`` periods
in the reset synchronizer, then up to 5 ``hclk`` periods through the four
flops). A transfer in the first 4 cycles therefore gets ERROR, and one that
starts 7 or more cycles after the release completes normally. Registers are
accessible during the background clear that follows a core reset.

A fabric reset alone does not reach the core. A transfer that the core half
has already taken completes in the core, its response is dropped, and the
bridge toggles realign before the next transfer.

3.4 Interrupt
-------------

``irq`` is a level, high when any bit is 1 in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is synchronized into ``hclk``, driven by a flop, and
follows a change of either register within 4 ``hclk`` periods.

4 CIR Stream
============

4.1 Sample Format and Handshake
-------------------------------

A sample carries I in ``cir_data[31:16]`` and Q in ``cir_data[15:0]``, both
16-bit signed, with the antenna on ``cir_ant`` and the range bin on
``cir_bin``. It is accepted at a ``clk`` edge where ``cir_valid`` and
``cir_ready`` are both 1. A sample may be withdrawn or changed before it is
accepted.

Ingest is open while ``CTRL.ENABLE`` is 1 and the core is not in reset,
background clear or BIST. While ingest is open, ``cir_ready`` is high in every
second cycle, whether or not a sample is offered. At most one sample is
therefore accepted in two cycles, and a sample held on ``cir_valid`` is
accepted within two cycles, whatever the processing is doing. ``cir_ready``
is low while ``CTRL.ENABLE`` is 0, during a core reset and the background
clear that follows it, and from BIST entry until the background clear after
BIST ends. Clearing ``CTRL.ENABLE`` stops ingest only, and the framing state
and a running update are kept.

4.2 Framing
-----------

A frame is 80 samples, one for each antenna 0 to 3 and range bin 0 to 19.
The sample tagged antenna 3, bin 19 ends the frame, and the other 79 may come
in any order. The accepted samples are handled by these rules:

1. A sample with ``cir_bin`` above 19 is dropped and counted in
   ``TAG_DROP_COUNT`` and ``STATUS.TAG_DROP``, and has no other effect. This
   holds before alignment too.
2. After a core reset and after BIST, samples up to and including the first
   sample tagged (3, 19) are dropped without any other effect. They do not
   update the background, are not stored and do not count as a frame.
   ``STATUS.ALIGNED`` rises after that sample.
3. Every other sample updates its background word, and its residual is
   written to history slot ``FRAME_COUNT`` mod 64.
4. The (3, 19) sample ends the frame. If the frame lacked a sample or held
   one (antenna, bin) pair twice, it is a frame error. A frame error sets
   ``STATUS.FRAME_ERROR`` and ``IRQ_STATUS.ERROR``, increments
   ``FRAME_ERROR_COUNT`` and marks the slot bad. A frame without error clears
   the slot's mark. The samples of a bad frame are still stored.
5. ``FRAME_COUNT`` then increments, with or without error, and the update
   trigger rule of Bittern-RSP Specification, section 3.3, is applied.

A lost (3, 19) tag therefore merges two frames into one slot with repeats,
and a repeated one splits a frame, and both are reported as frame errors.
An update whose window holds a bad slot when it starts carries the
``window_bad`` flag on every detection word and its closing record. The
frame period must exceed the update time (Bittern-RSP Specification,
section 4), or the update reports an overrun.

5 Detection Stream
==================

5.1 Handshake
-------------

A word is transferred at a ``clk`` edge where ``det_valid`` and ``det_ready``
are both 1. A word offered on ``det_valid`` stays offered with the same data
until it is transferred, BIST entry included. ``det_ready`` may change in any
cycle, and with ``det_ready`` held high one word is transferred every cycle
while the queue holds words. The queue holds at least 4 words besides the
output stage. When two or fewer words are free, processing holds until the
DMA takes words, and no word is lost.

Each update sends its detections in CFAR order, then one closing record.
Every update that starts ends with exactly one closing record, aborted ones
included. An update cut by a core reset sends none, because the reset empties
the queue.

5.2 Detection Word
------------------

The fields of a detection word are given below.

=======  ==========  ===========================================================
Bits     Field       Content
=======  ==========  ===========================================================
31       type        0
30       flag        the update's ``window_bad`` or its overrun flag at push time
29:26    cell        0 breathing, 1 to 8 motion bins 0 to 7
25:23    vector      steering vector 0 to 7
22:18    range       range bin 0 to 19
17:16    reserved    0
15:0     code        power code of the cell, vector and range bin
=======  ==========  ===========================================================

5.3 Closing Record
------------------

The fields of the closing record are given below.

=======  ============  ===========================================================
Bits     Field         Content
=======  ============  ===========================================================
31       type          1
30       overrun       the update's overrun flag
29       window_bad    a slot of the window was bad at update start
28       aborted       the update was stopped by BIST
27:16    reserved      0
15:0     number        update number, from 0 after a core reset
=======  ============  ===========================================================

An aborted closing record carries the overrun and ``window_bad`` flags as they
stood at the abort.

6 Registers
===========

6.1 Register Map
----------------

The registers are in the ``clk`` domain and are reset by ``rst_n``. They are
listed below by byte address. RW fields read back as stored, RO fields are
read only, and W1C bits are cleared by writing 1. Bits not listed read 0 and
ignore writes.

======  ======================  ======  ===========  =================================================
Offset  Name                    Access  Reset        Fields
======  ======================  ======  ===========  =================================================
0x000   ``ID``                  RO      0x52530100   identification
0x004   ``CTRL``                RW      0x00000000   [0] ENABLE, [1] FREEZE
0x008   ``STATUS``              mixed   0x00000000   [0] FRAME_ERROR, [1] OVERRUN, [2] PIVOT_CLAMP,
                                                     [3] TRIGGER_DROP, [4] TAG_DROP (W1C),
                                                     [8] UPDATE_BUSY, [9] MAP_VALID, [10] BIST_BUSY,
                                                     [11] ALIGNED, [12] CLEARING (RO)
0x00C   ``IRQ_STATUS``          W1C     0x00000000   [0] UPDATE_DONE, [1] DETECTION, [2] ERROR
0x010   ``IRQ_ENABLE``          RW      0x00000000   [2:0] enable per ``IRQ_STATUS`` bit
0x014   ``UPDATE_EVERY``        RW      0x00000001   [6:0] frames between updates, 1 to 64
0x018   ``BG_SHIFT``            RW      0x00000004   [3:0] background shift k
0x01C   ``BREATH_WIDTH``        RW      0x00000002   [1:0] breathing band width W, 1 to 3
0x020   ``LOADING``             RW      0x00000100   [23:0] diagonal loading
0x024   ``MOTION_BINS0``        RW      0x100C0804   motion bins 0 to 3 at [5:0], [13:8], [21:16], [29:24]
0x028   ``MOTION_BINS1``        RW      0x3C383430   motion bins 4 to 7, same layout
0x02C   ``CFAR_CTRL``           RW      0x00000401   [1:0] GUARD, [11:8] TRAIN (1 to 8)
0x030   ``CFAR_OFFSET``         RW      0x00000C00   [15:0] OFFSET
0x034   ``FRAME_COUNT``         RO      0x00000000   [31:0] stored frames, wraps
0x038   ``UPDATE_COUNT``        RO      0x00000000   [15:0] closing records pushed, wraps
0x03C   ``TAG_DROP_COUNT``      RO      0x00000000   [15:0] saturating
0x040   ``FRAME_ERROR_COUNT``   RO      0x00000000   [15:0] saturating
0x044   ``PIVOT_CLAMP_COUNT``   RO      0x00000000   [15:0] saturating
0x048   ``TRIGGER_DROP_COUNT``  RO      0x00000000   [15:0] saturating
0x04C   ``BIST_STATUS``         RO      0x00000000   [7:0] fail per macro, [8] done, [9] busy,
                                                     [31:16] updates aborted by BIST, saturating
0x1000  ``MAP``                 RO      none         power-map window, section 6.3
======  ======================  ======  ===========  =================================================

6.2 Field Rules
---------------

A write of 0 to ``UPDATE_EVERY`` is stored as 1 and a value above 64 as 64.
A write of 0 to ``BREATH_WIDTH`` is stored as 1. A ``CFAR_CTRL`` TRAIN value
of 0 is stored as 1 and one above 8 as 8. Motion bins are 6-bit FFT bin
numbers 0 to 63.

The sticky ``STATUS`` bits and ``IRQ_STATUS`` bits are set by these events:

* FRAME_ERROR by a frame error, which also sets ``IRQ_STATUS.ERROR``
* OVERRUN by an overrun (Bittern-RSP Specification, section 4), which also
  sets ``IRQ_STATUS.ERROR``
* PIVOT_CLAMP by a pivot clamp, which is also counted
* TRIGGER_DROP by a dropped trigger, which is also counted
* TAG_DROP by a sample with a bin tag above 19, which is also counted
* ``IRQ_STATUS.UPDATE_DONE`` by every closing record pushed
* ``IRQ_STATUS.DETECTION`` by every detection word pushed

The read-only ``STATUS`` bits have these meanings. UPDATE_BUSY is 1 from the
cycle the sequencer takes a trigger until the closing record is pushed.
MAP_VALID is 1 from the last map write of the first complete update after a
core reset or BIST. BIST_BUSY and ``BIST_STATUS`` busy are 1 from the
synchronized start of BIST until ``bist_done`` rises. ALIGNED is 1 after the
aligning sample of section 4.2, and CLEARING is 1 during a background clear.

Only a core reset clears the counters. BIST clears ``FRAME_COUNT``,
MAP_VALID and ALIGNED, and keeps every other register.

6.3 Power-Map Window
--------------------

The window reads the 64-bit words of the ``power_map`` SRAM. Word a (0 to
511) has bits [31:0] at 0x1000 + 8a and bits [63:32] at 0x1004 + 8a. Word
``cell*40 + range*2 + half`` holds the codes of vectors 4*half + i at bits
[16i+15:16i], i = 0 to 3, for cells 0 to 8 and range bins 0 to 19. Words
360 to 511 are not written by processing.

Each read fetches its word from the SRAM into a 64-bit holding register of
its own. It waits for a cycle in which processing does not use the SRAM, and
it is served during a hold too. During an update the map holds words of two
updates. With ``CTRL.FREEZE`` set and the hold in effect the map does not
change. It holds one update's map when ``STATUS.UPDATE_BUSY`` reads 0 during
the hold, and words of two updates otherwise.

A read from the synchronized start of BIST until ``bist_done`` rises waits
until then and returns undefined data. After a core reset or BIST the map
content is undefined until MAP_VALID rises.

7 Concurrent Requests
=====================

Where two requests can meet on one address or resource, the outcome is fixed
as given below.

+------------------------------------+---------------------------------------------------+
| Requests                           | Outcome                                           |
+====================================+===================================================+
| Ingest history write and FFT read  | The write wins and the FFT read waits one cycle.  |
| in the same bank and cycle         | Reads and writes to different banks proceed       |
|                                    | together.                                         |
+------------------------------------+---------------------------------------------------+
| Two samples of the same antenna    | The background read bypasses the write in flight, |
| and bin two cycles apart           | so the second sample sees the first one's result. |
+------------------------------------+---------------------------------------------------+
| Lane map write, CFAR read and AHB  | Processing goes first and the AHB read waits for  |
| map read on ``power_map``          | a free cycle. Map writes and CFAR reads never     |
|                                    | meet, because CFAR starts after the last write.   |
+------------------------------------+---------------------------------------------------+
| AHB map read during a hold, after  | The processing read word is saved before the AHB  |
| a processing read of the map       | read replaces it and is used on release.          |
+------------------------------------+---------------------------------------------------+
| AHB write to ``BREATH_WIDTH``,     | The running update keeps its working copy, and    |
| ``LOADING``, ``MOTION_BINS0/1``,   | the new value applies from the next update. A     |
| ``CFAR_CTRL`` or ``CFAR_OFFSET``   | write in the cycle of the trigger take also       |
| during an update                   | applies from the next update.                     |
+------------------------------------+---------------------------------------------------+
| AHB write to ``CTRL``,             | These are live and apply from the cycle after the |
| ``UPDATE_EVERY``, ``BG_SHIFT`` or  | write. ``BG_SHIFT`` applies to every sample       |
| ``IRQ_ENABLE``                     | accepted after the write's OKAY, and              |
|                                    | ``UPDATE_EVERY`` to the next frame end.           |
+------------------------------------+---------------------------------------------------+
| W1C write and a setting event on   | The bit stays set.                                |
| the same bit in one cycle          |                                                   |
+------------------------------------+---------------------------------------------------+
| ``CTRL.FREEZE`` or a full queue    | A publish on the last running edge reaches every  |
| during an inverse publish          | lane. A later one waits for release.              |
+------------------------------------+---------------------------------------------------+
| Update trigger during an update,   | The trigger is dropped and counted.               |
| or with a trigger pending          |                                                   |
+------------------------------------+---------------------------------------------------+
| Update trigger during a hold with  | The trigger stays pending and starts the update   |
| no update running                  | on the first running cycle.                       |
+------------------------------------+---------------------------------------------------+
| CFAR push with two or fewer free   | Processing holds on the second edge. The pushes   |
| queue words                        | before that fit, and no word is lost.             |
+------------------------------------+---------------------------------------------------+
| Queue push and pop in one cycle    | Both happen.                                      |
+------------------------------------+---------------------------------------------------+
| BIST start during an update        | The update is aborted, also during a hold, and    |
|                                    | its closing record has the aborted bit set.       |
+------------------------------------+---------------------------------------------------+
| BIST start with a word offered or  | BIST waits until the queue and output stage are   |
| queued                             | empty. The offered word stays until taken.        |
+------------------------------------+---------------------------------------------------+
| BIST start with a trigger pending  | The trigger is cleared without an update.         |
+------------------------------------+---------------------------------------------------+
| BIST start as a frame completes    | A frame accepted before ``cir_ready`` falls gives |
|                                    | its trigger, which is dropped and counted during  |
|                                    | an update or with one pending, and else cleared   |
|                                    | without an update.                                |
+------------------------------------+---------------------------------------------------+
| ``bist_start`` rising during BIST  | Ignored.                                          |
+------------------------------------+---------------------------------------------------+
| Core reset during an AHB transfer  | The transfer ends with ERROR unless the core has  |
|                                    | completed it (section 3.2).                       |
+------------------------------------+---------------------------------------------------+
| Fabric reset during a transfer     | The core completes it, the response is dropped.   |
| taken by the core                  |                                                   |
+------------------------------------+---------------------------------------------------+
