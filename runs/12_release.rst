.. ============================================================================
.. 12_release.rst : Release 1.0 sign-off run
.. ============================================================================

Run 12: release 1.0
===================

Run 12 is ``make signoff`` at commit cc97162 in one checkout of the
repository, with an empty home folder and eight flow threads. The checkout
began as a clean clone of 409c0f6, where ``make signoff`` built synthesis to
routing (run 11). It was then moved on to the release commit. No input of
those five stages changed on the way, so the stage keys kept them, and the
ECO stage, finishing, ``signoff run``, the own checks, the views, the model
check and the exit report ran at the release commit. The changes on the way
were the ECO stage, the clock-pin buffers in it, the pending list, the
sign-off record (runs/signoff.csv, written by ``signoff run --record`` on
this layout before the full run) and the own checks.

An earlier ECO at 1a77fa4 also buffered the clock pins of seven clock gates.
Their subtrees then clocked 0.1 ns later, and sign-off read a setup miss of
0.039 ns into the ``ldl/y_words[2]`` gate (2 endpoints), so that run was
stopped and the gates were left out of the rule.

Stage times
-----------

The table gives the time of each stage.

.. table:: Stage times of run 12

   ==========  =======  =============
   Stage       Seconds  Commit
   ==========  =======  =============
   synthesis   93       409c0f6
   floorplan   17       409c0f6
   placement   373      409c0f6
   clock tree  581      409c0f6
   routing     3,731    409c0f6
   ECO         776      56f8cb9
   finishing   189      56f8cb9
   sign-off    7,322    cc97162
   ==========  =======  =============

ECO
---

The ECO stage extracted the routed layout, gave 29 register clock pins over
170 ps at the slow corner a buffer of their own, repaired slew and hold and
routed 848 nets again without a violation. Its report, with the flow's
constraints (which add 0.2 ns of hold uncertainty at the SRAM clock pins),
is summarised below.

.. table:: ECO figures of run 12, flow constraints

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          +0.070   +0.064
   hold worst, slow (ns)           +0.046   +0.139
   hold worst, fast (ns)           -0.200   +0.096
   hold endpoints failing          174      0
   fanout violations               2        0
   cells added                     \-       434
   antenna diodes added            \-       17
   route violations                \-       0
   ==============================  =======  ======

Sign-off
--------

The verdict line was ``SIGNOFF PASS rsp: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults``. DRC ran the main decks and all extra
decks in 6,592 s with no marker, and the record check matched
runs/signoff.csv. The mutants caught 28 of 30 (three drawn mutants were
equivalent) and 20 of 20 in control logic, with the two survivors of run 05.
``make signoff`` took 7,322 s on the kept stages and exited with status 2,
because the own checks and the exit report fail on the power ratio, the SRAM
lead and the capture target.

The worst paths of each mode and corner are listed below.

.. table:: Worst setup and hold paths of run 12

   ======  ===============  ========  ===============================================  ========  ==============================================
   Mode    Corner           Setup ns  Setup path                                       Hold ns   Hold path
   ======  ===============  ========  ===============================================  ========  ==============================================
   func    slow_1p08V_125C  +0.065    ``ldl/pc[2]`` to ``ldl/result_gate`` enable      +0.140    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   func    typ_1p20V_25C    +1.658    ``det_ready`` to ``det_queue.output_gate``       +0.100    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   func    fast_1p32V_m40C  +2.507    ``det_ready`` to ``det_queue.output_gate``       +0.083    ``cov_matrix[220]`` to ``ldl/a_reg[220]`` (SCD)
   shift   slow_1p08V_125C  +2.600    ``rst_n`` to an antenna diode                    +0.140    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   shift   typ_1p20V_25C    +4.922    ``rst_n`` to an antenna diode                    +0.100    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   shift   fast_1p32V_m40C  +6.230    ``rst_n`` to an antenna diode                    +0.083    ``cov_matrix[220]`` to ``ldl/a_reg[220]`` (SCD)
   ======  ===============  ========  ===============================================  ========  ==============================================

The registers on port paths of ``clk`` lie within 0.258 ns of their mean at
slow, 0.159 ns at typical and 0.101 ns at fast (limit 0.5 ns), and the
worst clock-pin slew at typical is 121 ps (limit 150 ps). Workload power is
17.8 mW, 2.5 mW of it in the SRAMs.

The routed layout and the flow's final congestion map are shown below. The
channel between the history SRAM rows and the mouth of the logic column
between the SRAM stacks carry the most wires, and the keep-out is clear.

.. image:: 12_route.png
   :width: 480

.. image:: 12_congestion.png
   :width: 480

Own checks
----------

The own checks ran on the final netlist and database of this layout. Their
results are listed below. The make signoff run ran them again at its end
with the same results (see the verdict above).

.. table:: Own checks on run 12

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   scan flush at 20 MHz          pass, 18 chains, 10,409 flops, longest 607
   X check                       pass on the RTL and on the netlist, 332 samples each
   power ratio                   fail, 19.2% (idle 4.468 mW, workload 23.226 mW, typical)
   hold and broadcast paths      pass, worst setup +2.202 ns slow, hold +0.108 ns fast
   hot spot                      pass, (940, 857) um at 36.1 mW/mm2, next to the keep-out
   SRAM clock lead               fail, 0.117 to 0.570 ns against 0.40 ns
   floorplan targets             fail on capture only, worst flop 322.7 um from A_DOUT
   ============================  ==========================================================

The exit report printed at the end of the run is reproduced below.

::

   Idle-to-load power, standard cells, typ_1p20V_25C, 6_final.v with 6_final.spef
     workload     23.226 mW   annotated 214,696 of 215,587 pins (99.6%)
     idle          4.468 mW   annotated 214,696 of 215,587 pins (99.6%)
     ratio         19.2 %    limit 15%, FAIL

   Hold-distribution and inverse-broadcast paths, slack in ns with the final SPEF
                             slow setup   slow hold  fast setup   fast hold  verdict
     hold to clock gates          2.202       0.674       5.819       0.242  pass
     hold to SRAM enables         5.451       0.990       7.101       0.353  pass
     hold to registers            2.603       0.458       5.972       0.158  pass
     inverse broadcast            5.982       0.318       7.319       0.108  pass

The SRAM leads were 0.45 to 0.53 ns when the branch set them at the
clock-tree stage, on placement parasitics. On the extraction of the routed
layout the branch arrives later against the tree, which leaves 0.117 ns at
``power_map``, 0.142 ns at ``workspace`` and 0.156 ns at ``background``.
The SRAM read paths still meet setup, because the worst setup path of the
layout is elsewhere.

Views and model check
---------------------

``make views`` built every view in about a minute with four sessions side
by side, and ``make check-model`` passed. Without derates the models equal
flat timing of the netlist and SPEF on every setup and hold arc (216 and
217 arcs) and within 0.005 ns on the 192 clock-to-output arcs, at both
corners. Under the sign-off derates, which the model writer leaves out,
flat timing is worse than the model by up to 0.304 ns of setup
(``cir_bin[3]``) and 0.252 ns of hold (``scan_en``) at slow, and 0.124 and
0.096 ns at fast. The hand-off SDC gives the same port slacks as the flow's
constraints within 0.0001 ns in both modes at both corners, and the LEF
matches the GDS in size, in its 225 pin names, layers and places, and in the
keep-out left open on Metal1 to Metal5. Thirteen AHB inputs connect to
nothing inside the block and were not compared.

Not run or not checked
----------------------

DRC density was not checked. No ATPG was run, so scan fault coverage is not
known. The synthesis to routing stages were built at 409c0f6 and kept by
their keys, not built again at the release commit. The pass-through branch
of the ECO stage, with nothing to repair, has not been exercised.
