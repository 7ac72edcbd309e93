.. ============================================================================
.. 02_placement.rst : First placed database at two lanes
.. ============================================================================

Run 02: first placement at two lanes
====================================

The RTL at ``LANES`` = 2 went through synthesis, scan replacement, floorplan,
power grid, global placement, scan stitching by location and detailed
placement with repair at the slow and fast corners (``make place``, eight
threads, 4 minutes 11 seconds of flow time). The outline is computed by
``flow/outline.tcl`` from the scan-replaced netlist.

.. table:: Floorplan figures from reports/2_outline.rpt

   ==========================  =====================
   Figure                      Value
   ==========================  =====================
   Scan flops replaced         9,990
   Tie cells after repair      9,745
   Standard-cell area          993,672 um2
   Macro area                  1,021,953 um2
   Die                         2,329.44 x 1,663.20 um
   Utilization                 54.02%
   ==========================  =====================

Every flop of the kit's scan library has a reset pin, so each flop without a
functional reset needs its own tie cell. They make up most of the growth
from the synthesized 745,279 um2 to the 993,672 um2 above.

The placed slow-corner timing with ideal clocks, 5% derates and 0.25 ns of
uncertainty meets the period on ``clk``. Lines from reports/3_timing.rpt:

::

    worst slack max 0.022
    worst slack min -0.668
    tns max 0.000
    ldl/operand_a[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)               7.86    7.84    0.02 (MET)
    ldl/reciprocal_unit/result[9]$_DFFE_PP_/D (sg13g2_sdfrbpq_1) 7.89    7.82    0.06 (MET)
    workspace/compare_pending$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)   7.82    7.75    0.07 (MET)

The hold figure is before the clock tree and hold repair, so it is not a
result. The first placement of this run's SDC left 10,089 SCE pins
unconstrained, because ``scan_en`` had a false path in the flow. ``scan_en``
now carries the scan input budget in the flow, and ``flow/check_run.py``
passes. ``signoff run --early`` on build/l2/results/3_place.odb passes lock,
sdc, constrained and exceptions. ``scripts/check_floorplan.py`` passes all
eight checks, with 17 ``clk`` chains of 580 or 581 flops and one ``hclk``
chain of 93.

The processing-hold and inverse-broadcast paths carry no exception. Their
slack on the same database, from ``scripts/report_hold_paths.tcl`` (ideal
clocks, parasitics estimated from placement, one corner a session), is
listed below.

.. table:: Hold and broadcast paths after placement

   ======================  ===========  ==========  ===========  ==========
   Group                   Setup slow   Hold slow   Setup fast   Hold fast
   ======================  ===========  ==========  ===========  ==========
   Hold to clock gates     4.787 ns     0.582 ns    6.855 ns     0.210 ns
   Hold to SRAM enables    4.701 ns     1.563 ns    6.801 ns     0.626 ns
   Hold to registers       2.798 ns     0.842 ns    6.005 ns     0.316 ns
   Inverse broadcast       6.468 ns     0.503 ns    7.586 ns     0.180 ns
   ======================  ===========  ==========  ===========  ==========

The picture (02_place.png) shows the history banks along the south edge, the
background and power map in the north corners and the keep-out left of the
centre. The logic gathers in the middle band and leaves the west side between
the background and history4 mostly empty.

Not checked in this run: clock tree, routing, parasitics, hold, power and IR
drop. The hot-spot check on an earlier placement at four lanes, with
vectorless activity, put the hottest 150 um window 300 um south of the
keep-out and failed.
