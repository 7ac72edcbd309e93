.. ============================================================================
.. integration.rst : Bittern-RSP datasheet for chip integration
.. ============================================================================

=======================
Bittern-RSP Integration
=======================

1 Block
=======

Bittern-RSP (top module ``rsp``) is a flat hard macro in IHP SG13G2 with two
asynchronous clocks, ``clk`` at 117.5 MHz and ``hclk`` at 48 MHz, and eight
single-port SRAMs inside. Ports, registers and stream formats are given in
Bittern-RSP Interface, and the design in Bittern-RSP Specification.

The measured figures in this datasheet come from layout 1.4, made in run 24,
and from sign-off's report of run 25 on it, which signed it off as release
1.4 (section 11).

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is a rectangle of 2,349.60 x 1,678.32 um (3.943 mm2), fixed at
RTL freeze. It follows from 54% utilization of the core less the keep-out,
an aspect ratio of 1.4:1 and a core inset of 15 um. The origin is the
south-west corner, and the positions below are measured from it.

The picture below shows the routed block with its macros, the edge of each
macro that carries its signal pins, the keep-out and the four port rows. It
was drawn for run 12, and the macros, keep-out and ports of run 24
are the same.

.. figure:: ../runs/12_macros.png
   :width: 600
   :alt: rsp outline with eight named SRAMs, their pin edges, the PVT keep-out and the port rows

   Run 12, whose macros and ports run 24 keeps: SRAM pin edges in orange,
   signal ports as ticks with their count per edge. Drawn by
   scripts/macro_picture.py from the routed DEF of run 12.

2.2 Pins
--------

Signal pins lie on the die edge. North and south pins are on Metal2 and
their position is x, and west and east pins are on Metal3 and their
position is y. Bus bits run in ascending order at the pitch given, except
that ``scan_in`` and ``scan_out`` alternate, so each has twice the pitch.
The table below is generated from the final DEF of run 24 by
``python3 scripts/pin_table.py DEF --update doc/integration.rst``, and no pin
has moved since run 16.

.. begin generated pins

====================  ===  =====  ======  ===========  ==========  ============  ==========
Port                  Dir  Edge   Layer   Size (um)    Bit 0 (um)  Top bit (um)  Pitch (um)
====================  ===  =====  ======  ===========  ==========  ============  ==========
``ahb_hsel``          in   north  Metal2  0.30 x 1.00  842.88
``ahb_haddr[12:0]``   in   north  Metal2  0.30 x 1.00  847.68      905.28        4.80
``ahb_htrans[1:0]``   in   north  Metal2  0.30 x 1.00  910.08      914.88        4.80
``ahb_hwrite``        in   north  Metal2  0.30 x 1.00  919.68
``ahb_hsize[2:0]``    in   north  Metal2  0.30 x 1.00  924.48      934.08        4.80
``ahb_hburst[2:0]``   in   north  Metal2  0.30 x 1.00  938.88      948.48        4.80
``ahb_hprot[3:0]``    in   north  Metal2  0.30 x 1.00  953.28      967.68        4.80
``ahb_hmastlock``     in   north  Metal2  0.30 x 1.00  972.48
``ahb_hready``        in   north  Metal2  0.30 x 1.00  977.28
``ahb_hwdata[31:0]``  in   north  Metal2  0.30 x 1.00  982.08      1,130.88      4.80
``hclk``              in   north  Metal2  0.30 x 1.00  1,135.68
``hresetn``           in   north  Metal2  0.30 x 1.00  1,140.48
``clk``               in   north  Metal2  0.30 x 1.00  1,145.28
``rst_n``             in   north  Metal2  0.30 x 1.00  1,150.08
``ahb_hrdata[31:0]``  out  north  Metal2  0.30 x 1.00  1,154.88    1,303.68      4.80
``ahb_hreadyout``     out  north  Metal2  0.30 x 1.00  1,308.48
``ahb_hresp``         out  north  Metal2  0.30 x 1.00  1,313.28
``irq``               out  north  Metal2  0.30 x 1.00  1,318.08
``cir_valid``         in   west   Metal3  1.00 x 0.30  1,052.94
``cir_ready``         out  west   Metal3  1.00 x 0.30  1,057.14
``cir_ant[1:0]``      in   west   Metal3  1.00 x 0.30  1,061.34    1,065.54      4.20
``cir_bin[4:0]``      in   west   Metal3  1.00 x 0.30  1,069.74    1,086.54      4.20
``cir_data[31:0]``    in   west   Metal3  1.00 x 0.30  1,090.74    1,220.94      4.20
``det_valid``         out  east   Metal3  1.00 x 0.30  1,031.94
``det_ready``         in   east   Metal3  1.00 x 0.30  1,036.14
``det_data[31:0]``    out  east   Metal3  1.00 x 0.30  1,040.34    1,170.54      4.20
``scan_en``           in   south  Metal2  0.30 x 1.00  1,061.76
``test_mode``         in   south  Metal2  0.30 x 1.00  1,066.56
``scan_in[17:0]``     in   south  Metal2  0.30 x 1.00  1,071.36    1,234.56      9.60
``scan_out[17:0]``    out  south  Metal2  0.30 x 1.00  1,076.16    1,239.36      9.60
``bist_start``        in   south  Metal2  0.30 x 1.00  1,244.16
``bist_done``         out  south  Metal2  0.30 x 1.00  1,248.96
``bist_fail[7:0]``    out  south  Metal2  0.30 x 1.00  1,253.76    1,287.36      4.80
====================  ===  =====  ======  ===========  ==========  ============  ==========

.. end generated pins

Signals are routed on Metal2 to Metal5. TopMetal1 carries the block's
supply, and TopMetal2 over the whole block belongs to the chip.

3 Keep-Out and Hot Spot
=======================

A keep-out of 150 x 150 um from (865, 932) to (1015, 1082) um, centred
40% from the west edge and 60% up, is reserved for the chip's PVT monitor.
It contains no block cells and no block wiring on Metal1 to Metal5. Four of
the block's TopMetal1 straps cross it at x = 898.36 (VDD), 936.16 (VSS),
973.96 (VDD) and 1011.76 um (VSS). The chip places the monitor in the
keep-out and routes to it on TopMetal2.

The monitor must sense the hot spot of the block. Under the testbench's
workload activity at the typical corner, the power of the final layout of
run 24 was summed by the own hot-spot check in 150 um windows on a grid of
which the keep-out is one window. The figures are given below.

=====================================  ==================================
Figure                                 Run 24 layout
=====================================  ==================================
hottest window, centre                 (790, 857) um
hottest window, power density          34.7 mW/mm2
mean over occupied windows             6.2 mW/mm2
position against the keep-out          adjacent on the south-west
                                       diagonal, 212 um centre to centre
=====================================  ==================================

This is a map of instance power, not a thermal simulation.

4 Supplies
==========

4.1 TopMetal1 Straps
--------------------

The block's VDD and VSS pins are its TopMetal1 straps, which run north to
south over the full height of the die. The table below is generated from the
final DEF of run 24 by the same command as the pin table, and it is unchanged
from run 16. Positions are those of the strap centres from the west edge.

.. begin generated straps

===  =========  ======  =================  ==========  ==========
Net  Layer      Straps  First centre (um)  Pitch (um)  Width (um)
===  =========  ======  =================  ==========  ==========
VDD  TopMetal1  30      66.76              75.60       2.20
VSS  TopMetal1  31      28.96              75.60       2.20
===  =========  ======  =================  ==========  ==========

.. end generated straps

4.2 TopMetal2 Grid and IR Drop
------------------------------

The chip must run a TopMetal2 grid across the block east to west, with the
stripes given below, and put a TopVia2 array at each crossing of a stripe
with a strap of the same net. Positions are those of the stripe centres from
the south edge.

======  ==========  ==========  ==========  =======
Net     First (um)  Pitch (um)  Width (um)  Stripes
======  ==========  ==========  ==========  =======
VDD     18.9        75.6        2.2         22
VSS     56.7        75.6        2.2         22
======  ==========  ==========  ==========  =======

The VDD and VSS stripes are interleaved at half the pitch. The crossings of
this grid with the straps of run 24, 660 on VDD and 682 on VSS, are the feed
points of the block's static IR analysis, and scripts/power_sources.py writes
them from the routed straps. A grid at another pitch or phase moves the feed
points, and the drop must then be checked again.

The block's share of the chip's drop budget is 2.5% of the supply on each
rail. The static drop of the run 24 layout at 1.20 V, measured by the
sign-off of run 25 with its workload power of 16.24 mW, is given below.

======  =================  ===========  ======
Rail    Worst drop (mV)    Share (%)    Limit
======  =================  ===========  ======
VDD     0.534              0.045        2.5%
VSS     0.419              0.035        2.5%
======  =================  ===========  ======

Each crossing is an ideal source in this analysis, so the drop in the
TopMetal2 grid and in the TopVia2 arrays is not included and must be covered
by the chip's own budget.

4.3 Power
---------

The power at the typical corner (1.20 V, 25 C) of the final netlist and
parasitics of run 24 is given below. It was measured by the own power ratio
check with the testbench's workload and idle activity over its power window of
40,000 ``clk`` cycles (340.4 us).

===============  ====================  ===========
Activity         Standard cells (mW)   SRAMs (mW)
===============  ====================  ===========
workload         21.58                 3.85
idle             2.98                  0.34
===============  ====================  ===========

The idle figure is 13.8% of the workload figure for the standard cells,
within the limit of 15%. The workload power of 16.24 mW from run 25's
sign-off in section 4.2 includes the SRAMs and is the mean over the whole
workload run of 1.32 ms from reset, not over this window.

5 Clocks
========

``clk`` and ``hclk`` are asynchronous to each other and enter on the north
edge. The paths between them pass the bus bridge and are bounded to one
``clk`` period (8.5106 ns), and the chip needs no phase relation between
them.

The insertion delay of the run 24 layout in the ``func`` mode, as the clock
arrival at the flops in the timing reports of sign-off on that layout, is
given below. Skew is the spread from the earliest to the latest flop.
``clk`` drives 10,250 flops and ``hclk`` 93. The SRAM clock pins hang on an early
branch of their own (Bittern-RSP Specification, section 8) and are not among
them.

=======  ===============  ================  =================  ===============  ========
Clock    Corner           Earliest (ns)     Mean (ns)          Latest (ns)      Skew (ns)
=======  ===============  ================  =================  ===============  ========
clk      slow_1p08V_125C  2.296             3.539              4.133            1.837
clk      typ_1p20V_25C    1.405             2.166              2.507            1.102
clk      fast_1p32V_m40C  0.918             1.407              1.613            0.695
hclk     slow_1p08V_125C  0.536             0.713              1.054            0.518
hclk     typ_1p20V_25C    0.337             0.448              0.664            0.327
hclk     fast_1p32V_m40C  0.223             0.297              0.442            0.219
=======  ===============  ================  =================  ===============  ========

The tree is built without latency balancing, so each gated subtree clocks
at its own delay. The control registers of the register file, the power
map, the detection queue and the SRAM wrappers are also clocked behind gates
of their own (Bittern-RSP Specification, section 8). The registers on port
paths of ``clk`` are brought near the mean by the tree stage, with delay cells
at the early ones and late ones moved up their subtree. The ECO stage
measures them again on its extraction against the mean of all the registers
of ``clk``, as sign-off does. A port register that leads that mean by more
than 0.4 ns at the slow corner gets delay cells, and one that lags it by more
is moved up its subtree.

Sign-off measures the spread of the port registers against the mean arrival
of every register of their clock, which is the mean column above, and not
against the mean of the port registers alone. In run 25 the 131 port
registers of ``clk`` lie within 0.391 ns of that mean at slow, 0.234 ns at
typical and 0.149 ns at fast (limit 0.5 ns), and the 91 of ``hclk`` within
0.341, 0.216 and 0.145 ns (limit 0.625 ns). In the ``shift`` mode
``scan_en`` makes every register of ``clk`` a port register, and they lie
within 1.243 ns of the mean at slow (limit 1.5 ns). The port budgets of section 6
count from the same mean arrivals. The Liberty views of section 10 hold the
arcs at the ports with the insertion delay inside them, and they carry no
on-chip variation (section 11).

6 Port Budgets
==============

A budget is the external delay at the port, counted from the mean clock
arrival at the registers of that interface's clock, with a minimum of 0 ns.
The inputs are driven by ``sg13g2_buf_4`` and the outputs see 20 fF. The
budgets of the ``func`` mode are given below.

================================  ==========  =====  ==============================
Ports                             Clock       Edge   Budget
================================  ==========  =====  ==============================
``cir_valid``, ``cir_data``,      ``clk``     west   3.4 ns in
``cir_ant``, ``cir_bin``
``cir_ready``                     ``clk``     west   3.4 ns out
``det_ready``                     ``clk``     east   4.3 ns in
``det_valid``, ``det_data``       ``clk``     east   4.3 ns out
AHB-Lite inputs, ``hresetn``      ``hclk``    north  9.4 ns in
AHB-Lite outputs, ``irq``         ``hclk``    north  9.4 ns out
``bist_done``, ``bist_fail``      ``clk``     south  4.3 ns out
``scan_in``, ``scan_out``         its chain   south  4.3 ns in and out
``rst_n``                         async       north  8.5106 ns to the first flop
``bist_start``                    async       south  8.5106 ns to the first flop
================================  ==========  =====  ==============================

``hresetn`` also clears a ready flag in the ``clk`` domain, and that path is
bounded to 17.9106 ns from the port. In the ``shift`` mode both clocks run at
20 MHz, and ``scan_en``, ``scan_in`` and ``scan_out`` have 20 ns in and out.
``scan_en`` is timed against both clocks in that mode, because it switches
between shift and capture. ``scan_in[17]`` and ``scan_out[17]`` belong to the
``hclk`` chain and the others to ``clk``.

The chip cannot refer to the block's port registers, so the hand-off SDC of
section 10 gives each budget as a delay from the clock port, with the
insertion delay of its corner added.

7 Resets
========

``rst_n`` resets the core and can be asserted and released at any time,
because the block synchronizes its release. ``hresetn`` is used directly by
the ``hclk`` domain and must be asserted asynchronously and released
synchronously to ``hclk``, as AHB-Lite requires. Either reset can be asserted
alone and in either order. The minimum lengths are given below.

===========  ====================================  ==========
Reset        Low for at least                      Time
===========  ====================================  ==========
``rst_n``    4 ``hclk`` periods                    83.4 ns
``hresetn``  4 ``clk`` and 4 ``hclk`` periods      83.4 ns
===========  ====================================  ==========

Both clocks must run while a reset is asserted, because these lengths count
their edges. The first AHB transfer after ``hresetn`` completes normally.
After ``rst_n`` every AHB transfer gets ERROR until the bridge sees the core
ready, at most 7 ``hclk`` periods after the release.

8 Test
======

8.1 Scan
--------

The final netlist of run 24 has 18 chains, 17 in ``clk`` of at most 603 flops
and one in ``hclk`` of 93, with 10,343 flops on the chains. Both clocks
shift at 20 MHz, so the longest chain loads in 30.2 us. ``test_mode`` is
held at 1 throughout scan, which bypasses the reset synchronizers so that
``rst_n`` acts directly. ``scan_en`` is 1 during shift, which also opens
every clock gate, and 0 during capture. Both are 0 in normal operation.
During scan, ``rst_n`` and ``hresetn`` may change only while both clocks are
stopped.

8.2 SRAM BIST
-------------

A rising edge of ``bist_start``, synchronized inside, starts the BIST.
``bist_start`` must stay high for at least 2 ``clk`` periods (17.1 ns), and
low for at least 2 ``clk`` periods before the next rise. A ``bist_start`` held
high through a core reset starts BIST again after the release. The core stops
taking CIR samples, ends a running update with an aborted closing record and
waits until the detection stream has drained, so the DMA must keep taking
words. March C- then runs on all eight SRAMs at ``clk`` speed for
about 5,120 cycles (43.6 us). ``bist_done`` rises at the end and
``bist_fail`` holds one result bit per macro, as given below.

===  ==============  ===============================
Bit  Instance        Macro
===  ==============  ===============================
0    ``history0``    RM_IHPSG13_1P_512x64_c2_bm_bist
1    ``history1``    RM_IHPSG13_1P_512x64_c2_bm_bist
2    ``history2``    RM_IHPSG13_1P_512x64_c2_bm_bist
3    ``history3``    RM_IHPSG13_1P_512x64_c2_bm_bist
4    ``history4``    RM_IHPSG13_1P_512x64_c2_bm_bist
5    ``workspace``   RM_IHPSG13_1P_64x64_c2_bm_bist
6    ``background``  RM_IHPSG13_1P_256x48_c2_bm_bist
7    ``power_map``   RM_IHPSG13_1P_512x64_c2_bm_bist
===  ==============  ===============================

After BIST the core clears its background and realigns its framing, and the
next update follows 64 new frames.

9 SRAM Views
============

The figures that involve the SRAMs rest on the kit's views of the three
macros, as given below. No SRAM was characterized or measured by the
project.

================  ===============  ============================================
View              Corner           Figures
================  ===============  ============================================
Liberty, slow     1.08 V, 125 C    setup, hold at the slow corner, SRAM read
                                   margin
Liberty, typical  1.20 V, 25 C     power, IR drop, hot spot, typical timing
Liberty, fast     1.32 V, -55 C    hold at the fast corner, with the standard
                                   cells at 1.32 V, -40 C
LEF                                floorplan, routing, SRAM pin edges, picture
GDS                                DRC and LVS of the merged layout
================  ===============  ============================================

The kit's SRAM Liberty states the ``A_DOUT`` max_capacitance as 6.4e-14 pF.
The flow reads a copy with 64 fF, which is also what sign-off applied, so the
load checks on the nets driven by ``A_DOUT`` use 64 fF.

10 Deliverables
===============

The chip receives the views listed below. All are built by ``make views``
from the routed database of the sign-off run into build/rsp/views,
and none is kept in the repository.

==========================  ============================================================
View                        Content
==========================  ============================================================
abstract LEF                outline, pins and obstructions, with the keep-out left open
                            on Metal1 to Metal5
Liberty, slow               timing model at 1.08 V, 125 C
Liberty, fast               timing model at 1.32 V, -40 C
netlist                     Verilog with the final scan chains, once with supply
                            connections and once without
GDS                         full layout of the block, SRAMs included
SPEF, slow                  parasitics at maximum RC
SPEF, fast                  parasitics at minimum RC
SDC                         stand-alone hand-off constraints of the ports and clocks
==========================  ============================================================

The files are rsp.lef, rsp_slow.lib and rsp_fast.lib, rsp.v and rsp.pg.v,
rsp.gds, rsp_slow.spef and rsp_fast.spef, and rsp_MODE_CORNER.sdc for the
modes ``func`` and ``shift`` at the slow and fast corners. Each Liberty model
is written in a timing session with its one corner loaded, from constraints
without the clock port's driving cell, so that the fast view never carries
the slow clock-to-output.

The platform has one nominal set of extraction rules, so the slow SPEF is
that extraction with capacitance times 1.12 and the fast SPEF times 0.88, as
sign-off applies them. The timing models are nominal: the model writer leaves
out the 5% on-chip variation derates of sign-off. The model check compares
every setup, hold and clock-to-output arc with flat timing of the netlist and
SPEF, and reports the margin that the derates add, which the chip must allow
for at the block's ports (section 11).

The LEF cannot cut a hole in the block's footprint, so the chip's flow must
let the PVT monitor overlap the macro in the keep-out, where the LEF has no
obstruction on Metal1 to Metal5. The free TopMetal1 tracks over the keep-out
are listed in the LEF's header and in rsp.keepout.txt.

11 Runs Behind These Figures
============================

Layout 1.4 is that of run 24, ``make finish`` at commit 7228d3b in a clean
clone with an empty build folder. Its RTL fixes the overrun status, BIST
entry (design review cases 16 and 17) and the first held edge of a
processing hold (case 20), and its constraints time ``scan_en``,
``scan_in`` and ``scan_out`` at 20 ns in the ``shift`` mode. The floorplan
steps of the flow have not changed since run 16, so the outline, macros,
pins, straps and keep-out are those of release 1.2.

Run 25 is ``make signoff`` at commit 3a923d0 on this layout, which kept
every stage of run 24 because their inputs had not changed. Every group
passed, among them DRC with no violation, LVS, IR, gate-level simulation and
the register comparison with the RTL. Its verdict is ``SIGNOFF PASS``, so
this layout is release 1.4. The worst setup slack is +0.165 ns
(``func``, slow), the worst recovery slack +0.079 ns (``shift``, slow, from
``rst_n`` through the test bypass) and the worst hold slack +0.088 ns
(fast).

The timing, clock arrival, port skew, IR and sign-off power figures of this
datasheet come from sign-off's report on layout 1.4. The hot spot, power
table, SRAM clock lead and scan figures come from ``make checks`` on the
same layout, the margins below from ``make check-model`` on it, and the pin
and strap tables from the final DEF of run 24.

The idle standard-cell power is 13.8% of the workload power on this layout,
within the 15% limit. The SRAM clock pins lead their first capture register
by 0.448 ns (``history2``) to 0.547 ns (``history1``) at the slow corner,
against at least 0.40 ns. One target of the block misses on this layout,
because no ``A_DOUT`` capture flop lies within 30 um of its pin. The worst
lies 323.1 um away (``history3``).

The views of this layout were built from the working tree of commit 4f510ad
and checked against flat timing of the netlist and SPEF. Without derates
the models equal flat timing on every setup and hold arc (216 and 217 arcs)
and lie within 0.0053 ns of it on the 192 clock-to-output arcs, at both
corners. The LEF matches the GDS in size and in its 225 pins. The timing
models are nominal. Under the 5% on-chip variation derates of sign-off, flat
timing at the ports is worse than the models by up to 0.353 ns of setup and
0.249 ns of hold at the slow corner, and 0.139 and 0.100 ns at the fast
corner, in each case at ``scan_en``. The chip must therefore time the
block's ports with its own derates on the model arcs or keep that margin.

DRC density was not checked, and no ATPG was run, so scan fault coverage is
not known.
