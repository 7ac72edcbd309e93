.. ============================================================================
.. 24_hold_fixes.rst : Layout of the hold, BIST entry and scan fixes
.. ============================================================================

Run 24: hold, BIST entry, overrun and scan budget fixes
=======================================================

Run 24 is ``make finish`` at commit 7228d3b in a clean clone with an empty
build folder and home folder, at eight flow threads. Against release 1.3 it
carries four RTL fixes and a change of constraints and of the route stage:

* every overrunning history write raises the overrun event, so
  ``STATUS.OVERRUN`` and ``IRQ_STATUS.ERROR`` are set again after an
  acknowledge within one update (bench test ``overrun_repeat``)
* BIST entry waits for triggers in flight and the sequencer takes no trigger
  while ingest is stopped (design review cases 16 and 17, bench tests
  ``review_case16``, ``review_case17`` and ``review_case17b``)
* no SRAM takes a processing access on the first held edge (design review
  case 20, bench test ``hold_sram_reads``)
* ``scan_en``, ``scan_in`` and ``scan_out`` are timed at the interface's
  20 ns in the ``shift`` mode, with ``scan_en`` free and timed against both
  clocks, and its hold is repaired in the flow (``scripts/check_scan_budget.py``)
* the repair steps of global routing run in ``grt_repair.tcl`` with
  congestion allowed and a full reroute where overflow remains, because the
  stock incremental routes stopped on one track of overflow (GRT-0116) on an
  earlier placement of the case 16 and 17 fix

Run 23, the same flow at commit 7c2b1f0 without the case 20 fix, was
started first to try the new route stage. Its global routing ended with no
overflow and its detailed routing with no violation. It was stopped in the
ECO when run 24 reached the same point, and its ECO's extraction read
-0.48 ns at ``ldl/p_words[1].word_gate.gate`` before repair.

Stages
------

The stage times of run 24 were 96 s for synthesis, 20 s for the floorplan,
399 s for placement, 593 s for the clock tree, 3,024 s for routing, 1,727 s
for the ECO and 343 s for finishing. The tree stage reported::

    Port registers of clk: 132, floor 3.297 ns, mean 3.491 ns, from 3.310 to 3.878 ns, 51 delay cells
    [INFO RSZ-0032] Inserted 3802 hold buffers.

Global routing had no overflow (``0 / 0 / 0``), and no full reroute was
needed after the repairs. Its setup repair ended at -0.343 ns against a
margin of 0.05 ns (33 endpoints, ``ldl/accumulator[41]``), and antenna
repair left no violation. Detailed routing ended with no violation.

The ECO figures are given below, with the flow's constraints.

.. table:: ECO figures of run 24, flow constraints

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          +0.166   +0.157
   setup endpoints failing         0        0
   hold worst, fast (ns)           -0.152   +0.066
   hold endpoints failing          94       0
   fanout violations               3        0
   port skew clk, slow (ns)        0.564    0.410
   cells added                     \-       587
   SRAM leaf cells bypassed        \-       11
   port delay cells added          \-       98
   antenna diodes added            \-       4
   route violations                \-       0
   ==============================  =======  ======

The SRAM clock leads after the ECO were 0.504 ns (``history3``) to
0.604 ns (``history1``). The layout and the final congestion map are shown
below.

.. image:: 24_route.png

.. image:: 24_congestion.png

Sign-off of this layout is run 25 (runs/25_signoff.rst).
