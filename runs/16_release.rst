.. ============================================================================
.. 16_release.rst : Release 1.2 sign-off run
.. ============================================================================

Run 16: release 1.2
===================

Run 16 signs off the clock-gated RTL of commits 527efac and 83db7fa. It was
built in a clean clone of the repository, with an empty home folder and
eight flow threads, in three steps on one build folder that started empty:

1. ``make route`` at 9e16a32, which built synthesis, floorplan, placement,
   the clock tree and routing.
2. The clone was fast-forwarded to 2c4f84e, which adds the port deskew of
   the ECO stage, and ``make signoff`` ran the ECO and finishing stages. Its
   first sign-off run was stopped once the timing groups had passed,
   because the record check would fail on the figures of the ungated RTL.
3. ``signoff run --record`` (every group but the decks and the long
   function groups, its own output folder) wrote runs/signoff.csv from this
   layout, committed as 04be96a. The clone was fast-forwarded to 04be96a
   and ``make signoff`` ran sign-off, the own checks, the views and the exit
   report.

Between 9e16a32 and 04be96a only the ECO stage, the tests and the documents
changed, so the stage keys of synthesis to routing are the same at both
commits and ``make`` kept those stages (``stage route: inputs unchanged,
kept``). A clean clone of 04be96a rebuilds the same layout, as runs 11, 12
and 14 showed for earlier commits. The stages were not rebuilt in one
piece at 04be96a.

Stage times
-----------

The machine of this run was slower than that of run 14 (synthesis 136 s
against 63 s). The table gives the time of each stage.

.. table:: Stage times of run 16

   ==========  =======
   Stage       Seconds
   ==========  =======
   synthesis   136
   floorplan   27
   placement   772
   clock tree  2,063
   routing     6,515
   ECO         2,034
   finishing   466
   ==========  =======

Clock tree and routing
----------------------

The netlist differs from that of run 15 by the fix of design review case 13
(83db7fa), so the placement and tree differ too. The tree stage moved 37
late port registers up a level and raised the rest to a floor of 3.591 ns
with 238 delay cells, where run 15 needed 10:
``Port registers of clk: 132, floor 3.591 ns, mean 3.678 ns, from 3.592 to
4.035 ns, 238 delay cells``. Global routing had no overflow, and its setup
repair ended at -0.562 ns with 32 endpoints (``ldl/accumulator[41]``),
close to run 15's -0.531 ns.

ECO
---

The ECO stage extracted the routed layout, bypassed nine delay cells on the
SRAM leaves, measured the port registers of ``clk`` and repaired hold,
fanout and clock-pin slew. Its report is summarised below, with the flow's
constraints.

.. table:: ECO figures of run 16, flow constraints

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          +0.117   +0.142
   hold worst, slow (ns)           +0.105   +0.238
   hold worst, fast (ns)           -0.153   +0.045
   hold endpoints failing          75       0
   fanout violations               5        2
   port skew clk, slow (ns)        0.393    0.421
   port skew clk, fast (ns)        0.126    0.133
   cells added                     \-       347
   SRAM leaf cells bypassed        \-       9
   port delay cells added          \-       0
   antenna diodes added            \-       16
   route violations                \-       0
   ==============================  =======  ======

No port register led the mean of the port registers by more than 0.40 ns,
so the new deskew added no cell, and the spread that it reports is set by
the latest register (0.39 ns above that mean). The deskew has therefore run
on this layout but has changed nothing. Of the 28 clock pins that got a
slew buffer, four are antenna diodes, which need none. The two fanout
violations left are counted by the ECO with antenna diodes as loads,
which sign-off does not do.

Sign-off
--------

Every sign-off group that finished passed: design, size, structure,
crossings, equivalence, antenna, bench (16 of 16), placement, electrical,
parasitics, slack, corners, grid, coverage, exceptions, constrained,
clocks, sdc, macros, routing, power, gatesim (24 of 24), mutants, rtl, ir
and lvs. DRC had not finished when this record was written. Seven of its
eight deck parts (the main rules in the front, back and wells runs and
four extra parts) had run with no marker, and the extra part ``extra4``
was still running after 3 h. The verdict line and the report are therefore
not given here, and the layout is not signed off. The record check reads
runs/signoff.csv, which step 3 wrote from this layout.

The worst paths of each mode and corner are listed below.

.. table:: Worst setup and hold paths of run 16

   ======  ===============  ========  ===================================================  ========  =====================================================
   Mode    Corner           Setup ns  Setup path                                           Hold ns   Hold path
   ======  ===============  ========  ===================================================  ========  =====================================================
   func    slow_1p08V_125C  +0.148    ``ldl/pc[3]`` to ``ldl/operand_a[0]``                +0.238    ``ldl/e_words[0].word[1]`` to ``g_lane[1]`` (SCD)
   func    typ_1p20V_25C    +2.276    ``det_ready`` to ``det_queue.output_gate``           +0.134    ``ldl/e_words[0].word[1]`` to ``g_lane[1]`` (SCD)
   func    fast_1p32V_m40C  +2.912    ``det_ready`` to ``det_queue.output_gate``           +0.056    ``mbist.abort`` to ``ldl/reciprocal_unit/busy``
   shift   slow_1p08V_125C  +2.981    ``ahb_slave.bus_addr[2]`` to ``regs/motion_bins``    +0.238    ``ldl/e_words[0].word[1]`` to ``g_lane[1]`` (SCD)
   shift   typ_1p20V_25C    +5.239    ``ahb_slave.bus_addr[2]`` to ``regs/motion_bins``    +0.134    ``ldl/e_words[0].word[1]`` to ``g_lane[1]`` (SCD)
   shift   fast_1p32V_m40C  +6.472    ``ahb_slave.bus_addr[2]`` to ``regs/motion_bins``    +0.056    ``mbist.abort`` to ``ldl/reciprocal_unit/busy``
   ======  ===============  ========  ===================================================  ========  =====================================================

The registers on port paths of ``clk`` lie within 0.252 ns of the mean at
slow (``ingest/port_data[5]`` at 3.262 ns against 3.515 ns), 0.154 ns at
typical and 0.100 ns at fast (limit 0.5 ns), and those of ``hclk`` within
0.327 ns at slow (limit 0.625 ns). The mean that sign-off gives is that of
every register of the clock (3.515 ns is the mean of all 10,316 ``clk``
flops), not that of the port registers, which the tree stage and the ECO
use. The two agreed within 0.01 ns on this layout. The worst clock-pin slew
at typical is 122 ps (limit 150 ps). Workload power is 16.48 mW, and the
static drop is 0.047% on VDD and 0.045% on VSS.

The routed layout and the flow's final congestion map are shown below. The
floorplan and macros are those of run 12 (``12_macros.png``). The channel
between the history SRAM rows and the logic column between the SRAM stacks
carry the most wires, and the keep-out is clear.

.. image:: 16_route.png
   :width: 480

.. image:: 16_congestion.png
   :width: 480

Own checks
----------

The own checks ran on the final netlist and database beside sign-off, with
``make -k checks``. Their results are listed below.

.. table:: Own checks on run 16

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   scan flush at 20 MHz          pass, 18 chains, 10,409 flops, longest 607
   X check                       pass on the RTL and on the netlist, 332 samples each
   power ratio                   pass, 14.6% (idle 3.189 mW, workload 21.819 mW, typical)
   hold and broadcast paths      pass, worst setup +2.973 ns slow, hold +0.084 ns fast
   hot spot                      pass, one window from the keep-out, 150 um
   SRAM clock lead               pass, 0.432 to 0.586 ns against 0.40 ns
   floorplan targets             fail on capture only, worst flop 322.8 um from A_DOUT
   ============================  ==========================================================

The idle power is 3.189 mW, of which 2.685 mW is clock, against 3.012 mW
in run 15. The ratio is within the limit by 0.4 point. The capture check
reads the placement, and case 12 of the design review gives its cause.
The views, the model check and the exit report had not run when this record
was written.

Not run or not checked
----------------------

DRC density was not checked. No ATPG was run, so scan fault coverage is not
known. The lock check was not applicable, because the clone had no locked
copy beside it to compare. The ECO's port deskew has added a delay cell
only on the tree-stage database with a forced target of 0.03 ns, never on a
routed layout. The extraction check of run 14 (flow parasitics against the
final extraction) was not repeated. The views and the model check were not
run on this layout.
