.. ============================================================================
.. integration.rst : Bittern-RSP notes for chip integration
.. ============================================================================

=======================
Bittern-RSP Integration
=======================

1 Block
=======

Bittern-RSP is a flat hard macro in IHP SG13G2 with two asynchronous clocks,
``clk`` at 117.5 MHz and ``hclk`` at 48 MHz, and eight SRAMs inside. The
planned die is about 2,280 x 1,630 um. The outline is fixed at RTL freeze from
the measured netlist, and the figures in these notes are plans until the run
records give the measured ones. Ports, registers and stream formats are given
in Bittern-RSP Interface, and the design in Bittern-RSP Specification.

2 Deliverables
==============

Chip integration receives the views listed below, all built by the
repository's Makefile from the signed-off database.

==========================  ============================================================
View                        Content
==========================  ============================================================
abstract LEF                outline, pins, obstructions of Metal1 to TopMetal1 outside
                            the keep-out
Liberty, slow               timing model at 1.08 V, 125 C
Liberty, fast               timing model at 1.32 V, -40 C
netlist                     Verilog, scan-stitched, with the final ``SCAN_CHAINS``
GDS                         full layout of the block, SRAMs included
SPEF                        extracted parasitics at the slow and fast corners
SDC                         one file per mode, ``func`` and ``shift``
==========================  ============================================================

3 Placement and Pins
====================

The pins lie on the edges given below. The block routes signals on Metal2 to
Metal5 and its supply on TopMetal1. TopMetal2 over the block belongs to the
chip.

======  =================================================================
Edge    Ports
======  =================================================================
north   ``clk``, ``rst_n``, ``hclk``, ``hresetn``, AHB-Lite, ``irq``
west    CIR stream from the baseband
east    detection stream to the sensor DMA
south   scan and SRAM BIST
======  =================================================================

A keep-out of 150 x 150 um, centred 40% from the west edge and 60% up, is
reserved for the chip's PVT monitor, which must sense the hot spot of the
block. It holds no block cells and no block wiring or power below TopMetal1.
The chip places the monitor in it and routes to the monitor over the block on
TopMetal2.

4 Power
=======

The block's VDD and VSS pins are its TopMetal1 straps. The chip must run a
TopMetal2 grid of 75.6 um pitch across the block, with vias at the crossings,
because these crossings are the supply points for which the block's grid is
designed. The static drop inside the block, from those crossings to the
cells, is at most 2.5% of the supply on each rail. Because the drops of the
levels add, the chip's own budget must leave 2.5% per rail to the block.

Standard-cell power with processing held and ingest running is at most 15% of
the power under full load (8% planned). Measured figures will be in the run
records.

4.1 TopMetal2 Grid
------------------

The block's TopMetal1 straps run north to south over the full height of the
die and are 2.2 um wide. Their centres lie every 75.6 um from 28.96 um (VSS)
and from 66.76 um (VDD), measured from the west edge. The chip's TopMetal2
grid is expected to cross them east to west with the stripes given below,
whose offsets are those of the stripe centres from the south edge.

======  ==========  =================  ==========  ==========
Net     Direction   First centre (um)  Pitch (um)  Width (um)
======  ==========  =================  ==========  ==========
VDD     east-west   18.9               75.6        2.2
VSS     east-west   56.7               75.6        2.2
======  ==========  =================  ==========  ==========

The VDD and VSS stripes are interleaved at half the pitch, and the first VDD
stripe lies a quarter pitch above the south edge to keep every stripe clear
of the block's edge. Pitch and width are those of the reference TopMetal2
grid of the SG13G2 platform in OpenROAD-flow-scripts. The chip must place the
block at this phase of its grid and put a TopVia2 array at every crossing of
a stripe with a strap of the same net.

The static drop of section 4 is checked for this grid. Each rail is fed
at the centres of its crossings as ideal sources, so the drop in the
TopMetal2 grid and in the TopVia2 arrays is not included and must be covered
by the chip's own budget. A grid at another pitch or phase moves the feed
points, and the drop must then be checked again.

5 Clocks and Resets
===================

``clk`` and ``hclk`` are asynchronous to each other and enter on the north
edge. The port budgets are those of Bittern-RSP Interface, section 1.

``rst_n`` resets the core and may be asserted and released at any time,
because the block synchronizes its release. ``hresetn`` is used directly by
the ``hclk`` domain and must be asserted asynchronously and released
synchronously to ``hclk``, as AHB-Lite requires. Either reset can be asserted
alone, and in either order with the other. The minimum lengths are these:

* ``rst_n`` low for at least 4 ``hclk`` periods (83.4 ns)
* ``hresetn`` low for at least 4 ``hclk`` periods and at least 4 ``clk``
  periods (83.4 ns)

Both clocks must run while a reset is asserted. The first AHB transfer
after ``hresetn`` completes normally. After ``rst_n`` every AHB transfer gets
ERROR until the bridge sees the core ready, at most 7 ``hclk`` periods after
the release.

6 Test
======

Scan has ``SCAN_CHAINS`` chains of at most 640 flops each, every chain in one
clock domain, and shifts at 20 MHz on both clocks. ``test_mode`` is held at 1
throughout scan, which bypasses the reset synchronizers so that ``rst_n``
acts directly. ``scan_en`` is 1 during shift, which also opens every clock
gate, and 0 during capture, when the gates follow their functional enables.
Both are 0 in normal operation.

The SRAM BIST is started by a rising edge of ``bist_start``, which is
synchronized inside. The core stops taking CIR samples, aborts a running
update with a closing record and waits until the detection stream has
drained, so the DMA must keep taking words. The March test then runs on all
eight SRAMs at ``clk`` speed for about 5,120 cycles. ``bist_done`` rises at
the end and ``bist_fail[7:0]`` holds one result bit per macro. After BIST the
core clears its background and realigns its framing, and the next update
follows 64 new frames.
