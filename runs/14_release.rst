.. ============================================================================
.. 14_release.rst : Release 1.1 sign-off run
.. ============================================================================

Run 14: release 1.1
===================

Run 14 is ``make signoff`` at commit 5608bf6 in a clean clone of the
repository, with an empty home folder and eight flow threads. Every stage
was built in this run, from synthesis to the exit report, on a machine with
no earlier build. The change against release 1.0 is the SRAM lead retune of
the ECO stage (specification section 8, item 1), which closes the SRAM
clock lead of the own checks.

The routed layout before the ECO repeats run 11 exactly. The ECO's before
figures (setup +0.070 ns, hold -0.200 ns at fast with 174 endpoints, two
fanout violations) equal those of run 12, whose stages were built at
409c0f6, so the flow rebuilds the same layout from committed files.

Stage times
-----------

The table gives the time of each stage.

.. table:: Stage times of run 14

   ==========  =======
   Stage       Seconds
   ==========  =======
   synthesis   63
   floorplan   16
   placement   301
   clock tree  552
   routing     3,764
   ECO         818
   finishing   183
   sign-off    7,584
   ==========  =======

The whole ``make signoff`` took 14,168 s, of which DRC took 7,406 s.

ECO
---

The ECO stage extracted the routed layout, repaired hold, slew and fanout,
and then measured the lead of every SRAM clock pin over its first capture
register at the slow corner. Leads more than 0.05 ns short of 0.55 ns were
raised by taking delay cells off the leaf of the SRAM. Its report is
summarised below, with the flow's constraints (which add 0.2 ns of hold
uncertainty at the SRAM clock pins).

.. table:: ECO figures of run 14, flow constraints

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          +0.070   +0.061
   hold worst, slow (ns)           +0.046   +0.136
   hold worst, fast (ns)           -0.200   +0.070
   hold endpoints failing          174      0
   fanout violations               2        0
   cells added                     \-       238
   delay cells bypassed            \-       12
   delay cells swapped             \-       2
   antenna diodes added            \-       9
   nets rerouted                   \-       464
   route violations                \-       0
   ==============================  =======  ======

The leads before and after the retune are listed below.

.. table:: SRAM clock lead over the first capture register, slow corner, ns

   ==============  ===========  ==========  ==========================
   SRAM            ECO before   ECO after   Own check on sign-off SPEF
   ==============  ===========  ==========  ==========================
   ``background``  0.217        0.731       0.655
   ``history0``    0.625        0.655       0.570
   ``history1``    0.209        0.616       0.573
   ``history2``    0.610        0.642       0.559
   ``history3``    0.280        0.537       0.501
   ``history4``    0.453        0.545       0.452
   ``power_map``   0.164        0.510       0.451
   ``workspace``   0.121        0.546       0.505
   ==============  ===========  ==========  ==========================

The own check reads sign-off's extraction after the ECO's reroute and
finishing, and it finds every lead 0.05 to 0.09 ns shorter than the ECO
measured on its own extraction. All eight stay above the 0.40 ns floor.

Sign-off
--------

The verdict line was ``SIGNOFF PASS rsp: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults``. DRC ran the main decks and all extra
decks with no marker, and the record check matched runs/signoff.csv (the
record of run 12). The mutants caught 28 of 30 (three drawn mutants were
equivalent) and 20 of 20 in control logic. ``make signoff`` exited with
status 2, because the own checks and the exit report fail on the power
ratio and the capture target.

The worst paths of each mode and corner are listed below.

.. table:: Worst setup and hold paths of run 14

   ======  ===============  ========  ===============================================  ========  ==============================================
   Mode    Corner           Setup ns  Setup path                                       Hold ns   Hold path
   ======  ===============  ========  ===============================================  ========  ==============================================
   func    slow_1p08V_125C  +0.062    ``ldl/pc[2]`` to ``ldl/result_gate`` enable      +0.136    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   func    typ_1p20V_25C    +1.658    ``det_ready`` to ``det_queue.output_gate``       +0.099    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   func    fast_1p32V_m40C  +2.507    ``det_ready`` to ``det_queue.output_gate``       +0.083    ``cov_matrix[220]`` to ``ldl/a_reg[220]`` (SCD)
   shift   slow_1p08V_125C  +2.622    ``rst_n`` to an antenna diode                    +0.136    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   shift   typ_1p20V_25C    +4.935    ``rst_n`` to an antenna diode                    +0.099    ``covariance/cov_matrix[8]`` to ``ldl/a_reg[8]``
   shift   fast_1p32V_m40C  +6.238    ``rst_n`` to an antenna diode                    +0.083    ``cov_matrix[220]`` to ``ldl/a_reg[220]`` (SCD)
   ======  ===============  ========  ===============================================  ========  ==============================================

The registers on port paths of ``clk`` lie within 0.257 ns of their mean at
slow, 0.158 ns at typical and 0.100 ns at fast (limit 0.5 ns), and those of
``hclk`` within 0.342 ns at slow. The worst clock-pin slew at typical is
121 ps (limit 150 ps). Workload power is 17.73 mW, and the static drop is
0.036% on VDD and 0.039% on VSS.

The routed layout and the flow's final congestion map are shown below. The
macro picture drawn from this run's DEF equals that of run 12
(``12_macros.png``). The channel between the history SRAM rows and the mouth of the
logic column between the SRAM stacks carry the most wires, and the keep-out
is clear.

.. image:: 14_route.png
   :width: 480

.. image:: 14_congestion.png
   :width: 480

Own checks
----------

The own checks ran at the end of ``make signoff`` on the final netlist and
database. Their results are listed below.

.. table:: Own checks on run 14

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   scan flush at 20 MHz          pass, 18 chains, 10,409 flops, longest 607
   X check                       pass on the RTL and on the netlist, 332 samples each
   power ratio                   fail, 19.1% (idle 4.428 mW, workload 23.167 mW, typical)
   hold and broadcast paths      pass, worst setup +2.202 ns slow, hold +0.108 ns fast
   hot spot                      pass, one window from the keep-out, 150 um
   SRAM clock lead               pass, 0.451 to 0.655 ns against 0.40 ns
   floorplan targets             fail on capture only, worst flop 322.7 um from A_DOUT
   ============================  ==========================================================

The exit report printed at the end of the run is reproduced below.

::

   Idle-to-load power, standard cells, typ_1p20V_25C, 6_final.v with 6_final.spef
     workload     23.167 mW   annotated 214,280 of 215,171 pins (99.6%)
     idle          4.428 mW   annotated 214,280 of 215,171 pins (99.6%)
     ratio         19.1 %    limit 15%, FAIL

   Hold-distribution and inverse-broadcast paths, slack in ns with the final SPEF
                             slow setup   slow hold  fast setup   fast hold  verdict
     hold to clock gates          2.202       0.677       5.819       0.243  pass
     hold to SRAM enables         5.454       0.989       7.101       0.353  pass
     hold to registers            2.604       0.458       5.972       0.158  pass
     inverse broadcast            5.982       0.319       7.319       0.108  pass

The power ratio is 0.1 point below that of run 12. This run's ECO bypassed
12 delay cells on the always-on SRAM branch and added 238 cells, where the
ECO of run 12 added 434, and the share of each change was not measured. The
capture check reads the placement, which equals that of run 12, so its
figures are unchanged. Case 12 of the design review gives the cause.

Views and model check
---------------------

``make views`` built every view, and ``make check-model`` passed with the
figures of run 12. Without derates the models equal flat timing of the
netlist and SPEF on every setup and hold arc (216 and 217 arcs) and within
0.005 ns on the 192 clock-to-output arcs, at both corners. Under the
sign-off derates flat timing is worse than the model by up to 0.303 ns of
setup (``cir_bin[3]``) and 0.252 ns of hold (``scan_en``) at slow, and 0.124
and 0.095 ns at fast. The LEF matches the GDS in size and in its 225 pins.

Flow parasitics against the extraction
--------------------------------------

The check of run 08 was repeated on this layout with
``scripts/extraction_check.py`` (``5_1_grt.odb`` against ``6_final.odb``
with sign-off's fast and slow SPEF, two threads). It compares the 0.2 ns
hold uncertainty that the flow adds at the SRAM clock pins and the fitted
layer capacitances with the final extraction. The figures are given below.

.. table:: Flow parasitics against the run 14 extraction

   ========================================  ===================  ===================
   Figure                                    Fast                 Slow
   ========================================  ===================  ===================
   SRAM input hold, extracted less estimate  median +0.080 ns     median +0.291 ns
   Largest loss                              -0.319 ns            -0.687 ns
   Pin of the largest loss                   history0 A_BIST_REN  history0 A_BIST_ADDR[2]
   Pins losing more than 0.2 ns              8                    26
   Worst SRAM input hold, extracted          0.277 ns             0.767 ns
   Long nets, extracted over estimate        median 0.961         median 0.946
   Sum over all nets                         0.855                0.852
   Metal2 / Metal3 fit, fF/um (hook)         0.127 (0.114) /      0.162 (0.146) /
                                             0.135 (0.138)        0.172 (0.176)
   ========================================  ===================  ===================

At the fast corner eight SRAM inputs lose more than the 0.2 ns allowance,
the BIST inputs of ``history0`` most, but the tightest SRAM input still
keeps 0.277 ns of hold slack on the extraction, so the allowance holds for
this layout with margin to its worst pin. The fitted layer values agree
with those of run 08 within 2%, and the estimate of the long nets stays
above the extraction, so the hook's values are kept.

Not run or not checked
----------------------

DRC density was not checked. No ATPG was run, so scan fault coverage is not
known. The lock check was not applicable, because the clone had no locked
copy beside it to compare. The pass-through branch of the ECO stage, with
nothing to repair, has not been exercised.
