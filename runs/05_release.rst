.. ============================================================================
.. 05_release.rst : make signoff from a clean checkout at RTL freeze
.. ============================================================================

Run 05: make signoff from a clean checkout
==========================================

The frozen RTL was cloned into an empty folder and ``make signoff`` was run
there with eight threads: synthesis, scan, floorplan at the typed outline,
placement, the tree without insertion delay, routing, GDS, the IR feed points,
``signoff run signoff/rsp.toml`` with every check, and the own checks. It was
the first run with the registered BIST compare, the packed register arrays,
the repair hooks of run 04 and the buf_8 tree.

.. table:: Flow stage times from the stage logs

   ==============  ========
   Stage           Time s
   ==============  ========
   synth           43
   floorplan       11
   place           315
   cts             179
   route           2,799
   finish and GDS  153
   ==============  ========

Global routing ended with no overflow (21.7% of the resources used) and
detailed routing with no violation and no antenna fault. Every functional,
logic and layout check that run 03 failed now passes: hold, slew, load,
fanout, clock slew, parasitics and the register comparison with the RTL.
The IR check fed each rail at its TopMetal2 crossings (660 VDD and 682 VSS
points).

.. table:: Worst slack of each mode and corner, from timing/MODE/CORNER/sta.tsv

   ======  ===============  ==========  ========
   Mode    Corner           Setup ns    Hold ns
   ======  ===============  ==========  ========
   func    slow_1p08V_125C  -0.407      0.230
   func    typ_1p20V_25C    1.925       0.102
   func    fast_1p32V_m40C  2.676       0.038
   shift   slow_1p08V_125C  1.678       0.230
   shift   typ_1p20V_25C    4.310       0.102
   shift   fast_1p32V_m40C  5.799       0.038
   ======  ===============  ==========  ========

The worst setup path of each mode and corner, from setup.rpt, is given
below.

.. table:: Worst setup path on clk

   ======  ===============  ==================================================================
   Mode    Corner           Path
   ======  ===============  ==================================================================
   func    slow_1p08V_125C  ``ldl/pc[1]`` to ``ldl/reciprocal_unit/multiplier[7]``
   func    typ_1p20V_25C    ``det_ready`` to ``det_queue.count[1]``
   func    fast_1p32V_m40C  ``det_ready`` to ``det_queue.count[1]``
   shift   every corner     ``scan_in[8]`` to ``covariance/set[0].pair[0].motion[394]``
   ======  ===============  ==================================================================

The routed layout (05_route.png) and the flow's final congestion map
(05_congestion.png) show the channel between the history SRAMs and the
stripe between the south SRAM rows as the most used areas, with the keep-out
clear.

.. image:: 05_route.png
   :width: 480

.. image:: 05_congestion.png
   :width: 480

Two checks failed on the design (the other failures were pending rows that
no longer matched anything):

::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.40698 ns, ldl/pc[1]/Q to ldl/reciprocal_unit/result[5]/D; 31 of 22432 endpoints miss, by 7.087 ns in all
    FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.8662 ns (at most 0.5), det_queue.count[2]/CLK at 1.956, mean 2.822; 8 of 129 port registers over

Both come from the tree. Without latency balancing the gated flops clock
about 0.6 ns after the ungated ones. The worst setup path starts under the
LDL's main gate (clock at 2.87 ns) and ends under the reciprocal unit's gate
(2.42 ns), so it lost 0.45 ns to skew, and the ungated port registers of the
detection queue run 0.87 ns ahead of the port registers' mean. Run 06 keeps
the buf_8 tree and puts the balancing back.

The power ratio on this netlist was 19.8% (workload 24.2 mW, idle 4.8 mW,
typical corner, 99.6% of pins annotated), against 33.2% on run 03. Sign-off's
own power figure for the workload is 18.4 mW, with static drop of 0.04% (VDD)
and 0.14% (VSS). DRC ran the main decks and all six extra decks on the GDS in
6,488 s and found no marker. Density was not checked.

The run's verdict was FAIL for a further reason: the pending list of that
revision still held the rows of run 03, and every check whose row no longer
matched anything (rtl, drc, parasitics, electrical, the hold and slew rows)
failed with "remove the row". The record check had no runs/signoff.csv yet.
The pending list now holds exactly the misses above, and a rerun of slack and
clocks on the same layout gave OPEN for both. runs/signoff.csv was written
from this layout by ``signoff run --record`` over the checks that give the
main figures.

The own checks ran on the final netlist and database of this run, as the
last step of ``make signoff``, which took 10,693 s in all. Every check but
the power ratio passed.

.. table:: Own checks on run 05

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   Scan shift at 20 MHz          18 chains, 10,409 flops, longest 607, pattern intact
   X check after reset           no unknown control output (synthesized netlist only)
   Hold-tree paths, slow / fast  setup 2.754 / 5.993 ns, hold 0.367 / 0.110 ns (registers)
   Inverse broadcast             setup 6.863 / 7.689 ns, hold 0.341 / 0.109 ns
   Hot spot, workload activity   hottest window (940, 857) um, next to the keep-out
   Floorplan targets             8 of 8 pass, utilization 54.00%
   Power ratio                   19.8%, fails the 15% limit
   ============================  ==========================================================
