.. ============================================================================
.. 10_eco.rst : ECO stage proved on the routed run 05
.. ============================================================================

Run 10: ECO stage on the routed run 05
======================================

The flow has an ECO stage between routing and finishing. It repairs setup,
hold, slew, load and fanout on the extraction of the routed layout, routes
the changed nets again and hands the result to the finishing stage, which
writes the GDS. Run 10 ran it on a copy of run 05 and measured the result
with ``signoff``.

1. Stage
--------

The stage reads the route stage's routed and filled database with the
route stage's constraints (flow mode, with the SRAM hold uncertainty). Each
extraction runs with OpenRCX in an OpenROAD session of its own, because
extraction drops the router's patches from the database in memory. The one
set of rules is scaled to the max RC of the slow corner and the min RC of the
fast corner, as sign-off does, and each SPEF is read for its own corner.
Nets that the repair edits are timed on placement estimates.

The repair runs ``repair_design``, then ``repair_timing`` for setup and then
for hold, with the margins of the clock tree stage. Cells that kept their
master are locked while the new and resized cells are legalized. The wires
of every net whose pins changed or moved are destroyed, and only those nets
are routed globally and in detail. Antennas are repaired as in the route
stage, the fill cells are placed again, and the stage stops with an error on
any routing violation or open. With nothing to repair, the input is passed
through unchanged and the record says so.

The files of the stage are listed below.

.. table:: ECO stage files in the build

   ===========================  ================================================
   File                         Content
   ===========================  ================================================
   results/5_3_fillcell.odb     routed database before the ECO, read, not changed
   results/5_4_eco.odb          database after the ECO, the stage's output
   results/5_route.odb          copy of 5_4_eco.odb, read by the finishing stage
   reports/5_4_eco.rpt          figures before and after, cells, routing
   reports/5_4_eco_drc.rpt      violations of the ECO's detailed routing
   logs/5_4_eco.log             log of the stage
   ===========================  ================================================

The finishing stage of the flow reads ``5_route.odb``, which the route stage
copies from ``5_3_fillcell.odb``. The ECO therefore reads
``5_3_fillcell.odb`` and writes its result over ``5_route.odb``, so that the
finishing stage needs no change and a rerun of the ECO alone never repairs
its own output. The stage is keyed like the others, on its two scripts, the
ECO section of the flow settings and the key of the route stage. The
settings that the stage adds are given below.

.. table:: ECO settings

   ========================  =======  ==============================================
   Setting                   Value    Use
   ========================  =======  ==============================================
   ``RSP_ECO_SLEW_MARGIN``   10 %     slew margin of repair_design
   ``RSP_ECO_CAP_MARGIN``    10 %     load margin of repair_design
   ``RSP_ECO_MAX_FANOUT``    8        fanout limit of the record's count (the SDC's)
   ``RSP_ECO_RC_SLOW``       1.12     extraction scale at the slow corner
   ``RSP_ECO_RC_FAST``       0.88     extraction scale at the fast corner
   ========================  =======  ==============================================

2. Proof run
------------

Run 05's build was copied, and ``make finish NUM_CORES=4`` was run on four
pinned cores from a clone of the repository whose flow files gave run 05's
stage keys, with the ECO files added. The keys of synthesis, floorplan, placement, tree and routing
matched run 05, so those stages were kept, and the ECO and the finishing
stage ran. The ECO ran once more after its script had changed, which showed
that the key follows the script.

The ECO's own figures, from reports/5_4_eco.rpt, are given below. Its hold
figure includes the flow's extra 0.2 ns of hold uncertainty at the SRAM
clock pins, so it reads lower than sign-off's.

.. table:: ECO figures of run 10, flow constraints

   ==============================  ========  ========
   Figure                          Before    After
   ==============================  ========  ========
   Setup WNS, slow                 -0.415    -0.223
   Setup TNS, slow                 -7.335    -2.470
   Setup endpoints missing         31        26
   Worst hold, slow                0.228     0.287
   Worst hold, fast                0.025     0.021
   Slew, load violations           0, 0      0, 0
   Fanout violations               4         0
   ==============================  ========  ========

The repair added 111 cells (40 of them hold buffers), resized 33, removed 7
buffers and changed 416 nets. Detailed routing started from 2,845 violations
and ended with none, and antenna repair took one round with 2 diodes. The
stage took 1,767 s, and finishing with the GDS 213 s.

3. Sign-off
-----------

``signoff run signoff/rsp.toml --only slack,electrical,routing,antenna`` was
run on the finished layout, with its own output folder. Slack was OPEN (the
setup miss stands on the pending list), and electrical, routing and antenna
passed. The remaining miss reads::

    fail setup/func/slow_1p08V_125C: -0.21324 ns (at least 0), ldl/pc[0]$_DFFE_PN0P_/Q to ldl/reciprocal_unit/result[5]$_DFFE_PP_/D; 25 of 22432 endpoints miss, by 2.203 ns in all

The sign-off figures of run 05 and run 10 are compared below.

.. table:: Sign-off figures, run 05 against run 10

   ===============================  ==============  ==============
   Figure                           Run 05          Run 10
   ===============================  ==============  ==============
   Setup WNS, func slow             -0.407 ns       -0.213 ns
   Setup endpoints missing, TNS     31, -7.087 ns   25, -2.203 ns
   Hold WNS, func slow              0.230 ns        0.285 ns
   Hold WNS, func fast              0.038 ns        0.083 ns
   Slew, load, fanout pins over     0, 0, 0         0, 0, 0
   Open nets, violations, shorts    0, 0, 0         0, 0, 0
   Antenna nets                     0               0
   Wire length                      3,335,139 um    3,338,189 um
   ===============================  ==============  ==============

4. Failures and open points
---------------------------

The repair predicted -0.056 ns of setup at the slow corner, and the layout
gave -0.223 ns in the stage and -0.213 ns at sign-off. The detailed router
appears to reroute far more than the changed nets (2,845 violations in its
first pass for 416 nets), so wires of the critical path changed too. The worst path
still runs from ``ldl/pc[0]`` to ``ldl/reciprocal_unit/result[5]`` and loses
0.45 ns to clock skew (launch clock at 2.884 ns, capture at 2.435 ns). It
also holds an ``a221oi_1`` of 0.50 ns, which has no larger size in the
library. Setup repair alone cannot close this path, and the clock tree has
to.

Three other routing schemes were tried first. With the global router in
incremental mode from the start, ``repair_timing`` stopped with GRT-0703.
With every net routed globally first and then incremental mode, it stopped
with GRT-0013 on a net that the repair had made. Routing every net globally
again after the repair, with all wires detached, routed clean but moved
every guide, and gave -0.209 ns of setup and 0.029 ns of fast hold in the
stage.

An ECO on the stage's own output stops in ``repair_design`` with EST-0104
(inconsistent parasitics state), with or without the SPEF. The stage never
reads its own output, but the branch that passes an unchanged database
through was therefore not exercised on this design.

DRC, LVS, power, IR, clocks, parasitics and the own checks were not run on
this layout.
