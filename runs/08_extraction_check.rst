.. ============================================================================
.. 08_extraction_check.rst : Flow parasitic settings against run 05 extraction
.. ============================================================================

Run 08: flow parasitic settings against the run 05 extraction
=============================================================

Two flow settings rest on the extraction of run 03: the 0.2 ns hold
uncertainty that the post-tree hook adds at the SRAM clock pins, and the
fitted layer capacitances of the post-global-route hook (run 04). Both were
checked against the routed layout of run 05 with
``scripts/extraction_check.py``. It times ``5_1_grt.odb`` with the
global-route estimate, using the platform RC and the hook's own layer
values for the corner, and ``6_final.odb`` with sign-off's extracted SPEF of
the same corner. Both views read ``flow/rsp.sdc`` in functional mode with
propagated clocks and without the flow-only uncertainty, and each session
loads one corner, as the hold-path check does. The layer values were also
fitted again on the routed lengths of ``6_final.def``. OpenROAD ran with two
threads, and the whole script took under two minutes.

Hold at the SRAM inputs
-----------------------

Every SRAM input pin with a hold check (1,495 pins) was compared by its
worst hold slack. The script reported at the fast corner:

::

    hold fast: 1495 SRAM input pins, extracted less estimate median -0.024 ns, 10% -0.075, 90% +0.007, range -0.209 to +0.065 ns
    hold fast: largest loss -0.209 ns at history2/macro/A_BIST_MEN (1.058 to 0.849 ns), 2 pins lose more than 0.20 ns
    hold fast: worst extracted 0.210 ns at workspace/macro/A_DIN[40] (estimate 0.269 ns), worst estimate 0.250 ns

The table gives the extracted slack less the estimate at both corners.

.. table:: Hold slack at the SRAM inputs, extracted less estimated, ns

   ===============================  =====================  ========================
   Figure                           Fast                   Slow
   ===============================  =====================  ========================
   Median                           -0.024                 -0.074
   10% and 90%                      -0.075, +0.007         -0.189, +0.002
   Largest loss                     -0.209                 -0.503
   Pin of the largest loss          history2 A_BIST_MEN    background A_BIST_DIN[2]
   Pins losing more than 0.2 ns     2                      126
   Worst slack, estimated           0.250                  0.662
   Worst slack, extracted           0.210                  0.562
   ===============================  =====================  ========================

At the fast corner the 0.2 ns covers the loss of every pin but the BIST
enables of ``history0`` and ``history2``, which lose 0.209 ns and keep
0.85 ns of slack. The tightest pin (``workspace`` ``A_DIN[40]``, 0.269 ns
estimated) keeps 0.210 ns after extraction. The loss at the slow corner is
larger, but no SRAM input there comes within 0.56 ns of a hold miss. The
0.2 ns therefore still holds at the fast corner, with no room to spare at its
largest loss, and is kept.

Net capacitance
---------------

Signal nets with at least two pins and a capacitance in both views
(63,835 nets) were compared by their total capacitance in the estimate SPEF
against the extracted SPEF. Long nets are those whose mean of the two
values is 20 fF or more.

.. table:: Net capacitance, extracted over estimated

   ===============================  =============  =============
   Figure                           Fast           Slow
   ===============================  =============  =============
   All nets, median                 0.698          0.695
   All nets, 10% and 90%            0.297, 1.056   0.295, 1.051
   Long nets                        4,479          6,232
   Long nets, median                0.957          0.943
   Long nets, 10% and 90%           0.722, 1.202   0.726, 1.180
   Sum over all nets                0.853          0.850
   ===============================  =============  =============

For the long nets, which the hook was fitted for, the estimate lies within
6% of the extraction at the median and errs on the high side, so the fitted
values still hold for the electrical repairs. Short nets read about 30% high
in the estimate, which adds to the sum but does not come from the layer
values. Sign-off scales one extraction by 0.88 and 1.12, and the hook uses
the same factors, so the two corners differ only through the nets counted
as long.

Layer values
------------

A least-squares fit of the extracted capacitance on the routed length per
layer, over the 13,905 signal nets of 50 um or more, gives the values
below. The extraction lies at 1.019 of the fit at the median (10% and 90%
at 0.806 and 1.251).

.. table:: Wire capacitance in fF/um, hook against the run 05 fit

   =========  ==========  ==========  ==========  ==========
   Layer      Fast hook   Fast fit    Slow hook   Slow fit
   =========  ==========  ==========  ==========  ==========
   Metal2     0.114       0.128       0.146       0.163
   Metal3     0.138       0.133       0.176       0.169
   Metal4     0.108       0.107       0.138       0.136
   Metal5     0.168       0.165       0.214       0.209
   =========  ==========  ==========  ==========  ==========

Metal3 to Metal5 agree within 4%. Metal2 fits 12% above the hook, which is
likely the pin access and vias that a fit on length alone puts on the
lowest layer. Because the estimate of the long nets still lies above the
extraction, the hook's values are kept.

Not checked
-----------

The typical corner was not compared, and the flow's own view with both
corners loaded at once was not repeated. The fit has no term for vias or
pins, and the overestimate of the short nets was not traced. The two BIST enable nets were not examined for the cause of their
loss.
