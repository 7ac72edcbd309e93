.. ============================================================================
.. 17_release.rst : Release 1.2 sign-off run
.. ============================================================================

Run 17: release 1.2
===================

Run 17 is ``make signoff`` at commit 70a09db on the layout of run 16, in
the clone and build folder of run 16, with an empty home folder and eight
flow threads. Between 04be96a and 70a09db only bench tests and documents
changed, so every stage key was the same and ``make`` kept all seven stages
(``stage finish: inputs unchanged, kept``). Sign-off, the own checks, the
views, the model check and the exit report then ran on the unchanged
database. Its verdict is ``SIGNOFF PASS rsp: 29 passed; not applicable:
lock, frozen, rebuilt, levels, faults``, so 70a09db is release 1.2.

The bench of 70a09db adds ``hold_counters`` and ``reset_counters`` to the
``ahb`` run, and both passed. ``bist_counters`` was not in its run list,
because it failed on this RTL (design review, case 15).

Sign-off
--------

The whole sign-off run took 17,503 s, and DRC took all of it after the
first 2,000 s. The extra deck part ``extra4``, the two latch-up rules
LU.c and LU.c1 run flat on one thread, ran from 11:06 to 15:37, about
4.5 h. Run 16 had stopped it after 3 h. The other groups took at most
1,974 s (LVS).

Every figure that sign-off reports on the layout equals that of run 16.
The worst path of each mode and corner is given below.

.. table:: Worst setup and hold paths of run 17

   ======  ===============  ========  ============================================  ========  =============================================================
   Mode    Corner           Setup ns  Setup path                                    Hold ns   Hold path
   ======  ===============  ========  ============================================  ========  =============================================================
   func    slow_1p08V_125C  +0.148    ``ldl/pc[3]`` to ``ldl/operand_a[0]``         +0.237    ``det_queue.det_data[7]`` to ``det_data[7]``
   func    typ_1p20V_25C    +2.276    ``det_ready`` to ``det_queue.output_gate``    +0.134    ``ldl/e_words[0].word[1]`` to ``g_lane[1].lane/element[5][7]``
   func    fast_1p32V_m40C  +2.912    ``det_ready`` to ``det_queue.output_gate``    +0.056    ``mbist.abort`` to ``ldl/reciprocal_unit/busy``
   shift   slow_1p08V_125C  +0.907    ``rst_n`` to ``ingest/background_wen``        +0.237    ``det_queue.det_data[7]`` to ``det_data[7]``
   shift   typ_1p20V_25C    +3.862    ``rst_n`` to ``ingest/background_wen``        +0.134    ``ldl/e_words[0].word[1]`` to ``g_lane[1].lane/element[5][7]``
   shift   fast_1p32V_m40C  +5.542    ``rst_n`` to ``ingest/background_wen``        +0.056    ``mbist.abort`` to ``ldl/reciprocal_unit/busy``
   ======  ===============  ========  ============================================  ========  =============================================================

The shift-mode setup paths in the table of run 16 were read from another
part of the reports. The figures above are the worst of each report.

The other figures of the layout are listed below.

.. table:: Sign-off figures of run 17

   ==============================  ===================================
   Figure                          Run 17
   ==============================  ===================================
   port skew, clk, slow            0.252 ns (limit 0.5 ns)
   port skew, hclk, slow           0.327 ns (limit 0.625 ns)
   clock-pin slew, typical         122 ps (limit 150 ps)
   workload power                  16.48 mW
   static IR drop                  0.047% VDD, 0.045% VSS
   standard-cell area              1,218,825 um2
   synthesized cells               45,427
   DRC and router violations       0 and 0
   mutants, all and control        28 of 30, 20 of 20
   RTL coverage                    98.8% lines, 96.9% branches
   ==============================  ===================================

Views and model check
---------------------

``make -j4 check-model`` ran beside sign-off, and ``make signoff`` ran it
again at its end. It passed. Without derates the models equal flat timing
on every setup and hold arc (216 and 217 arcs) and lie within 0.0051 ns of
it on the 192 clock-to-output arcs, at both corners. Under the sign-off
derates flat timing is worse than the models by up to 0.348 ns of setup and
0.234 ns of hold at slow, and 0.141 and 0.094 ns at fast, all at
``scan_en``. The LEF matches the GDS in size and in its 225 pins.

Own checks
----------

The own checks ran after sign-off in ``make signoff``. Their results are
listed below, and they equal those of run 16. ``make signoff`` exited with
an error, because the floorplan check fails on the capture target, which
signoff/pending lists. The model check and the exit report ran after it
(``PASS exit criteria``).

.. table:: Own checks on run 17

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   scan flush at 20 MHz          pass, 18 chains, 10,409 flops, longest 607
   X check                       pass on the RTL and on the netlist, 332 samples each
   power ratio                   pass, 14.6% (limit 15%), typical
   hold and broadcast paths      pass, worst setup +2.973 ns slow, hold +0.084 ns fast
   hot spot                      pass, one window from the keep-out, 150 um
   SRAM clock lead               pass, 0.432 to 0.586 ns against 0.40 ns
   floorplan targets             fail on capture only, worst flop 322.8 um from A_DOUT
   ============================  ==========================================================

Not run or not checked
----------------------

DRC density was not checked. No ATPG was run, so scan fault coverage is not
known. The lock check was not applicable, because the clone had no locked
copy beside it. The stages were not rebuilt at 70a09db. Their keys equal
those of 04be96a, and runs 11, 12 and 14 rebuilt the same layout from a
clean clone at earlier commits.
