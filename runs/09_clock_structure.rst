.. ============================================================================
.. 09_clock_structure.rst : Clock structure trials on the run 05 placement
.. ============================================================================

Run 09: clock structure trials
==============================

Run 05 missed three targets that all come from the clock tree: setup at the
slow corner in the LDL reciprocal start path, the port skew of ``clk`` and
the idle-to-load power ratio. Run 06 showed that latency balancing cures the
first two and breaks the SRAM reads. These trials start from the placed
database of run 05 and are judged at the tree stage, after the flow's own
repair, with placement parasitics at the slow corner.

Idle power of run 05
--------------------

The idle and workload activity of the power-ratio check were applied to the
routed run 05 at the typical corner, and ``scripts/clock_groups.tcl`` with
``scripts/idle_breakdown.py`` split the standard-cell power by the place of
each cell in the clock tree. The table gives the result.

.. table:: Standard-cell power of run 05 by group

   ==================================  =======  ========  ========
   Group                               Cells    Idle mW   Load mW
   ==================================  =======  ========  ========
   Clock buffers above the unit gates  238      2.997     2.997
   Clock-gate cells                    129      0.227     0.285
   Clock buffers below the gates       3,498    0.008     4.309
   Ungated flops                       228      1.167     1.149
   Gated flops                         10,088   0.019     8.369
   Hold buffers                        2,230    0.032     0.205
   Other logic and repair buffers      50,925   0.331     6.856
   Standard cells                      \-       4.780     24.170
   ==================================  =======  ========  ========

The always-on part of the tree is 63% of the idle figure, and the ungated
flops are another 24%. Of those, 96 are the six 16-bit event counters of the
register file (0.55 mW), which have enables but no clock gate. The ratio
reaches 15% only with about 1.2 mW less at idle.

Trials
------

Every trial was built from run 05's ``3_place.odb`` with ``make cts`` at four
threads. The idle figure of the always-on tree is estimated the same way in
each trial, by instance power at full clock activity at the typical corner
on placement parasitics, so it compares trials but is not the sign-off
figure. The table lists the trials in the order they were run.

.. table:: Tree-stage figures at the slow corner

   =====  =============================  =========================  ========  ============  =================  =======  ============  ============
   Trial  Tree                           Added after the tree       Setup ns  Hold buffers  Port registers ns  Mean ns  SRAM lead ns  Always-on mW
   =====  =============================  =========================  ========  ============  =================  =======  ============  ============
   05     buf_4 and buf_8, not balanced  none, SRAMs on the tree    -0.248    2,532         2.205 to 3.585     2.915    not set       3.07
   X      buf_4 and buf_8, balanced      SRAM branch, port deskew   +0.005    1,645         2.793 to 3.131     2.997    0.27 to 0.50  5.28
   Y      as X, gates moved to the root  as X                       +0.026    1,843         2.897 to 3.293     3.095    0.24 to 0.51  5.28
   Z2     buf_4 and buf_8, not balanced  branch, gate skew, deskew  +0.050    2,270         2.678 to 3.321     2.948    0.48 to 0.53  3.68
   W2     buf_4, not balanced            as Z2, buf_4 branch        +0.055    2,941         3.737 to 4.200     3.842    0.19 to 0.55  2.48
   V      buf_4, not balanced            as Z2, buf_8 branch        +0.055    2,957         3.745 to 4.208     3.850    0.48 to 0.51  2.72
   =====  =============================  =========================  ========  ============  =================  =======  ============  ============

Setup is after the tree stage's repair, which works to a margin of
0.05 ns. Trial V is the structure of the flow (Bittern-RSP
Specification, section 8).

Findings
--------

With latency balancing (X) the tree builder puts the unit gates on one tree
and the 228 ungated registers on a second one, each spanning the die. The
always-on part then grows by 2.2 mW, which rules balancing out for the power
ratio, although its port skew was the best.

Moving the processing-unit gates next to the ``clk`` pin before the tree
(Y) changed nothing: the tree builder places the clock gates again. In X,
where no gate was moved, ``covariance/output_gate`` went from (1124, 1021) um
after placement to (634, 1179) um after the tree. A gate at the root of each
subtree therefore needs more than a placement hook.

Without balancing each gated subtree has its own insertion delay. Three
gates capture late and launch early enough to be shifted (V): the LDL
reciprocal unit (capture -0.615 ns, launch +2.291 ns, 0.6 ns later), the LDL
accumulator (-0.381 and +0.309 ns, 0.345 ns later) and the FFT workspace
port (-0.399 and +6.609 ns, 0.499 ns later). The reciprocal unit is the
path that failed run 05 at sign-off.

The late port registers are the ends of scan chains deep in the covariance
subtrees, so the early ones are raised, 205 delay cells in V, and 42 late
ones move up a level. A buf_4 branch (W2) reached history1 too late for a
full lead (0.19 ns), so the branch is buf_8, which costs 0.24 mW.

buf_4 in place of buf_8 lowers the always-on tree by 1.2 mW (Z2 against V)
for 690 more hold buffers. The estimate for V puts the idle ratio near 19%,
so the tree alone does not reach 15%, and the counters of the register file
and the other ungated flops would need clock gates of their own, which is an
RTL change.

Capture flops at the SRAM pins
------------------------------

A placement hook that moves every register capturing an ``A_DOUT`` to its
pin was tried on run 05's global placement, before the scan chains are
stitched. It brought the worst capture flop from 315.7 um (through 373
repeaters) to 30.1 um at the north-facing SRAMs, 32.4 um at the south-facing
ones and 43.7 um at ``power_map``, which captures each bit in four
registers and a NAND gate. At a 20 um halo, three rows of flops are needed
for two flops per bit at the 11.24 um pin pitch, so 30 um is the row limit.
Placed setup was +0.032 ns, but the legalized wirelength grew from
2.734 to 3.406 million um. With trial V's clock structure, global routing
ran 131 extra congestion iterations in 35 minutes without removing the
overflow at the SRAM pin edges and was stopped. The hook is not in the
flow, and the capture target of the floorplan check stays unmet.

Not run
-------

No trial was routed, so the figures after extraction come from the release
run. The idle ratio of the trials was not simulated on their netlists.
