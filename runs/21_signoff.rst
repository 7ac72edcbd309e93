.. ============================================================================
.. 21_signoff.rst : Release 1.3 sign-off run
.. ============================================================================

Run 21: release 1.3
===================

Run 21 is ``make signoff`` at commit 9c2844c in a clean clone, with an
empty home folder and eight flow threads. Its build folder was a copy of
that of runs 19 and 20, and every stage kept its key (``stage finish:
inputs unchanged, kept``), so the layout is that of run 19: the RTL of
b279eeb, placed, clock tree and routed in run 18, with the ECO of 3ed0dd5.
Since run 20, runs/signoff.csv holds the figures of this layout, and only
run records changed besides. The verdict is ``SIGNOFF PASS rsp: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults``, so 9c2844c is
release 1.3.

Sign-off
--------

DRC took 17,266 s, most of it in the latch-up part of the deck, and the
other groups had ended after 1,923 s (LVS). The record check passed 21 of
21 items. Every figure that sign-off reports on the layout equals that of
run 20, apart from the bench's simulation time, and
so do the worst paths of each mode and corner, which runs/20_signoff.rst
lists. They are summarized below.

.. table:: Sign-off figures of run 21

   ==============================  ===================================
   Figure                          Run 21
   ==============================  ===================================
   setup, func, slow               +0.056 ns (``ldl/pc[1]`` to
                                   ``ldl/y_words[1].word_gate.gate``)
   hold, func, fast                +0.077 ns (``core_reset_sync.stage2``
                                   to ``ingest/frames_waiting[0]``)
   port skew, clk, slow            0.225 ns (limit 0.5 ns)
   port skew, hclk, slow           0.327 ns (limit 0.625 ns)
   clock-pin slew, typical         112 ps (limit 150 ps)
   workload power                  16.45 mW
   static IR drop                  0.034% VDD, 0.052% VSS
   standard-cell area              1,234,119 um2
   synthesized cells               45,842
   DRC and router violations       0 and 0
   mutants, all and control        28 of 30, 20 of 20
   RTL coverage                    98.8% lines, 97.1% branches
   ==============================  ===================================

The layout picture and the congestion map of this layout are those of
run 19 (runs/19_route.png, runs/19_congestion.png).

Own checks
----------

``make signoff`` then ran the own checks, the views with their model check
and the exit report, and exited with status 2 on the capture target alone.
The same checks had run on a copy of the build folder at 9c2844c while
sign-off ran, with the same results, which are given below. The power
ratio took 2,642 s.

.. table:: Own checks on the run 21 layout

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   scan flush at 20 MHz          pass, 18 chains, 10,409 flops, longest 607
   X check                       pass on the RTL and on the netlist, 332 samples each
   power ratio                   pass, 13.9% (3.049 mW against 21.916 mW), typical
   hold and broadcast paths      pass, setup +2.826 ns slow, hold +0.174 ns (broadcast +0.088) fast
   hot spot                      pass, one window from the keep-out, 150 um
   SRAM clock lead               pass, 0.420 to 0.562 ns against 0.40 ns
   floorplan targets             fail on capture only, worst flop 313.4 um from A_DOUT
   model check                   pass, worst model against flat timing 0.0046 ns
   ============================  ==========================================================

The capture target is the one miss and stays in signoff/pending with the
attempts made at it, the fourth of which is run 22.

Not run or not checked
----------------------

DRC density was not checked. No ATPG was run, so scan fault coverage is
not known. The lock check was not applicable, because the clone had no
locked copy beside it.
