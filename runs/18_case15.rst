.. ============================================================================
.. 18_case15.rst : Layout of the BIST trigger fix
.. ============================================================================

Run 18: fix of review case 15
=============================

Run 18 is ``make finish`` at commit b279eeb in a clean clone with an empty
build folder and home folder, at eight flow threads. The RTL clears a
trigger that is pending at BIST entry (design review, case 15), and the ECO
stage no longer buffers antenna diodes as clock pins. The netlist differs
from that of run 16 in ``rsp_ingest`` only, but placement and the tree
start again from it, so the layout is a new one.

Stages and ECO
--------------

The stage times were 162 s for synthesis, 31 s for the floorplan, 635 s for
placement, 1,524 s for the clock tree, 1,775 s for the ECO and 525 s for
finishing. The tree stage moved 36 late port registers up a level and
raised the rest with 336 delay cells: ``Port registers of clk: 132, floor
3.644 ns, mean 3.716 ns, from 3.644 to 4.065 ns, 336 delay cells``. Global
routing had no overflow, and its setup repair ended at -0.467 ns against a
margin of 0.05 ns (34 endpoints, ``ldl/reciprocal_unit/multiplier[5]``).
Detailed routing ended with no violation.

The ECO figures are given below, with the flow's constraints.

.. table:: ECO figures of run 18, flow constraints

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          -0.311   -0.034
   setup endpoints failing         18       4
   hold worst, fast (ns)           -0.089   +0.070
   hold endpoints failing          101      0
   fanout violations               4        0
   port skew clk, slow (ns)        0.440    0.634
   cells added                     \-       249
   SRAM leaf cells bypassed        \-       16
   clock-pin slew buffers          \-       33
   antenna diodes added            \-       7
   route violations                \-       0
   ==============================  =======  ======

No antenna diode got a slew buffer. The ECO's port skew, read against the
mean of the port registers, rose by 0.19 ns in the ECO, and the cause was
not found in this session.

Sign-off without DRC
--------------------

``signoff run --only`` with every group but DRC ran on the routed layout at
four threads, in its own output folder. Two checks fail, by small margins:

* ``setup/func/slow_1p08V_125C: -0.019019 ns``, one endpoint, from
  ``ldl/pc[0]`` to ``ldl/reciprocal_unit/multiplier[5]``, the path class that
  bound global routing
* ``port_skew/func/slow_1p08V_125C/clk: 0.50543 ns (at most 0.5)``, at
  ``covariance/set[1].pair[0].motion[505]``, whose clock arrives at 4.026 ns
  against the mean of 3.521 ns, 1 of 131 port registers over

The worst hold slack is +0.072 ns at fast (``core_reset_sync.stage2`` to
``ingest/frames_waiting[0]``), and the worst setup slack in ``shift`` is
+1.002 ns at slow.

The ECO's own setup figure (-0.034 ns) agreed with sign-off's within
0.015 ns. Its port deskew only delays early registers, so it cannot pull in
a late one such as ``motion[505]``. The groups design, size, structure,
equivalence, antenna, crossings, grid, placement, electrical, parasitics,
corners, LVS, power, coverage, exceptions, constrained, sdc, routing, bench
(16 of 16, with ``bist_counters`` in the ``bist`` run), goals and record
passed, and later gatesim (24 of 24), IR and macros. The register
comparison of the ``rtl`` group failed, which run 17 passed on the layout
before the fix::

    fail registers: 71 of 10426 registers' next states differ from the RTL:
    covariance.sum[24], covariance.sum[25], covariance.sum[26], ... and 66 more
    note: 14 registers of the RTL have no partner: map.map_stop,
    ingest.ingest_stop, fft.antenna[1].booth.low_sum[25], ... and 9 more

The equivalence group passed on the same netlist. ``map_stop`` and
``ingest_stop`` are equal registers of ``rsp_mbist`` that synthesis can
merge, but the cause of the 71 differing registers was not found in this
session, so the run 18 netlist is not taken as matching the RTL. Mutants
had not ended when this record was written.

Both misses are for an ECO on the routed database: a resize on the one
setup path, and an advance of the late port register by moving it up its
subtree, as the tree stage does, or by a useful-skew delay on its
neighbours.

.. image:: 18_route.png
   :width: 480

.. image:: 18_congestion.png
   :width: 480

Not run or not checked
----------------------

DRC, the own checks, the views and the model check did not run on this
layout. The setup miss was not repaired.
