.. ============================================================================
.. 20_signoff.rst : Sign-off of the ECO layout at 3ed0dd5
.. ============================================================================

Run 20: make signoff at 3ed0dd5
===============================

Run 20 is ``make signoff`` at commit 3ed0dd5 in a clean clone, with an
empty home folder and eight flow threads. Its build folder held the stages
of runs 18 and 19, and every stage kept its key, so the layout is that of
run 19: the RTL of b279eeb (design review case 15 fixed), placed, clock
tree and routed in run 18, and the ECO of 3ed0dd5. ``make signoff`` ran
``signoff run``, then the own checks, the views with their model check and
the exit report.

Sign-off
--------

``signoff run`` ended in ``SIGNOFF FAIL`` on one item of the ``record``
check, after 28 groups passed, DRC among them (18,309 s, 3 of 3 items)::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 2612, recorded as 2614 (within 0.02)
    SIGNOFF FAIL rsp (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The layout passed every design check: slack (42 of 42), clocks (16 of 16),
electrical, bench (16 of 16), gatesim (24 of 24), mutants, coverage,
equivalence, the register comparison with the RTL, LVS, IR, antenna and
DRC. The failure is the project's own record. runs/signoff.csv still held
the figures of release 1.2, and the exceptions of this layout (netlist of
b279eeb, ECO of 3ed0dd5) cover two endpoints fewer. Which two was not
looked up. The file was not renewed with ``signoff run --record`` after
the RTL change. It was renewed after the run,
from the same layout, with ``signoff run --record`` on the timing groups
and then on the design, size, placement, routing and power groups, and the
full ``make signoff`` has not been repeated with it. The second run's
``goals`` item failed only because it had no bench figures, and its record
item wrote the figures below.

.. table:: Figures renewed in runs/signoff.csv

   ======================  ===========  ===========
   Figure                  Release 1.2  Run 20
   ======================  ===========  ===========
   setup slack (ns)        +0.148       +0.056
   hold slack (ns)         +0.056       +0.077
   excepted endpoints      2,614        2,612
   timed endpoints         46,960       46,959
   synthesized cells       45,427       45,842
   cell area (um2)         1,218,830    1,234,120
   wire length (um)        3,359,340    3,372,850
   power (mW)              16.476       16.453
   ======================  ===========  ===========

The synthesized netlist of b279eeb has 415 cells more than that of
release 1.2 for a change of two lines in ``rsp_ingest``. The cause was not
looked into.

The worst path of each mode and corner is given below, from sign-off's
timing reports.

.. table:: Worst paths of run 20

   =====  ======  =====  ========  ===========================  =================================
   Mode   Corner  Check  Slack ns  Start                        End
   =====  ======  =====  ========  ===========================  =================================
   func   slow    setup  +0.056    ``ldl/pc[1]``                ``ldl/y_words[1].word_gate.gate``
   func   slow    hold   +0.245    ``ldl/e_words[2].word[11]``  ``g_lane[1].lane/element[2][11]``
   func   typ     setup  +1.840    ``det_ready`` (input)        ``det_queue.output_gate.gate``
   func   typ     hold   +0.145    ``ldl/e_words[7].word[8]``   ``g_lane[1].lane/element[7][8]``
   func   fast    setup  +2.625    ``det_ready`` (input)        ``det_queue.output_gate.gate``
   func   fast    hold   +0.077    ``core_reset_sync.stage2``   ``ingest/frames_waiting[0]``
   shift  slow    setup  +1.001    ``rst_n`` (input)            ``regs/pivot_clamp_count[2]``
   shift  slow    hold   +0.245    ``ldl/e_words[2].word[11]``  ``g_lane[1].lane/element[2][11]``
   shift  typ     setup  +3.914    ``rst_n`` (input)            ``regs/pivot_clamp_count[2]``
   shift  typ     hold   +0.145    ``ldl/e_words[7].word[8]``   ``g_lane[1].lane/element[7][8]``
   shift  fast    setup  +5.573    ``rst_n`` (input)            ``regs/pivot_clamp_count[2]``
   shift  fast    hold   +0.089    ``fft/ws_capture[36]``       ``fft/bottom[36]``
   =====  ======  =====  ========  ===========================  =================================

The LDL path that missed by 0.019 ns in run 18 now has slack, and the
worst setup endpoint moved to a clock-gate enable of the same unit. The
register comparison with the RTL (``rtl``), which failed once in run 18,
passed in 1,858 s with the same 13 points resting on random cycles as in
runs 17 and 19.

Own checks
----------

The own checks, the views with their model check and the exit report ran
after ``signoff run`` inside ``make signoff``, which exited with status 2
(the record and the capture target). The same checks had also run on a
copy of the build folder at 46a9d8f, whose flow files equal those of
3ed0dd5, with the same results. They are given below.

.. table:: Own checks on the run 20 layout

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   scan flush at 20 MHz          pass, 18 chains, 10,409 flops, longest 607
   X check                       pass on the RTL and on the netlist, 332 samples each
   power ratio                   pass, 13.9% (limit 15%), typical
   hold and broadcast paths      pass, worst setup +2.826 ns slow, hold +0.174 ns fast
   hot spot                      pass, one window from the keep-out, 150 um
   SRAM clock lead               pass, 0.420 to 0.562 ns against 0.40 ns
   floorplan targets             fail on capture only, worst flop 313.4 um from A_DOUT
   model check                   pass, worst model against flat timing 0.0046 ns
   ============================  ==========================================================

The capture target stays the one own miss (signoff/pending). A third
attempt at it, one shared capture register per bit in each SRAM wrapper,
failed the ``freeze_map`` bench run in a trial and is described in the
design review, case 12.

Not run or not checked
----------------------

DRC density was not checked. No ATPG was run, so scan fault coverage is
not known. The lock check was not applicable, because the clone had no
locked copy beside it. The later commits on main (tests of design review
cases 16 and 17 outside the sign-off bench, documents and the text of the
capture row) change no flow input.
