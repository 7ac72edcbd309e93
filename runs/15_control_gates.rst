.. ============================================================================
.. 15_control_gates.rst : Clock gates on the control registers, routed
.. ============================================================================

Run 15: clock gates on the control registers
============================================

Run 13 traced most of the idle power above the 15% ratio to 228 flops
clocked straight from ``clk`` and to the tree that reaches them. Commit
527efac puts 16 clock gates in front of 183 of them (specification
section 8): the event counters, acknowledge, status and interrupt flops of
the register file, the control flops of the power map and the detection
queue, and the BIST result flops of the SRAM wrappers. Each gated group is
proved sequentially equal to the ungated RTL from reset by
``tests/formal/gates.sh``, which rejects a register file whose counter gate
misses one event (tests/cases/gates_bad). The synthesized netlist has
45,444 cells against 45,889, because the enable multiplexers in front of the
gated flops go away.

Run 15 is ``make finish`` at 527efac in a clean clone with eight threads,
followed by ``signoff run`` with every group but DRC and by ``make checks``.
The fix of design review case 13 (83db7fa, four more terms in the enable of
``port_gate``) came after the run and is not in this layout.

Judged at the tree stage
------------------------

Two trials at four threads were taken to the clock tree first, and the power
ratio was computed on their tree-stage netlists without parasitics, which
compares the trials but is not a sign-off figure. The gated RTL gave the
same placement at four and at eight threads.

.. table:: Power ratio at the clock tree stage, no parasitics, typical

   ==========================  ========  ==========  ========  ===========
   RTL                         Idle mW   Workload    Ratio     Setup WNS
   ==========================  ========  ==========  ========  ===========
   release (run 14)            3.613     19.049      19.0%     -0.177 ns
   counter gate only           2.909     18.085      16.1%     +0.054 ns
   all 16 gates (527efac)      2.171     17.771      12.2%     -0.028 ns
   ==========================  ========  ==========  ========  ===========

Global routing had no overflow. Its setup repair ended at -0.531 ns with 37
endpoints (``ldl/accumulator[41]``), against -0.217 ns with 23 endpoints for
the release, so the run went on to detailed routing on the strength of the
release, which gained 0.29 ns from global to detailed routing.

Routed figures
--------------

The stages took 92, 15, 364, 877, 4,340, 1,227 and 248 s from synthesis to
finishing. The ECO stage met setup and hold on its extraction. Its report
is summarised below.

.. table:: ECO figures of run 15, flow constraints

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          -0.030   +0.014
   hold worst, fast (ns)           -0.095   +0.066
   hold endpoints failing          89       0
   fanout violations               4        0
   cells added                     \-       295
   delay cells bypassed            \-       12
   antenna diodes added            \-       3
   route violations                \-       0
   ==============================  =======  ======

``signoff run`` without DRC gave ``SIGNOFF FAIL rsp (not signed off): 26
passed; failed: clocks, record``. The figures against the release are given
below.

.. table:: Run 15 against release 1.1 (run 14)

   ================================  ==============  ==============
   Figure                            Run 14          Run 15
   ================================  ==============  ==============
   Setup, func slow (ns)             +0.062          +0.023
   Hold, fast (ns)                   +0.083          +0.064
   Port skew on clk, slow (ns)       0.257           0.567 (fail)
   Port skew on clk, typical (ns)    0.158           0.346
   Clock-pin slew, typical (ps)      121             106
   Workload power, sign-off (mW)     17.73           16.32
   Idle-to-load ratio, own check     19.1%           13.8% (pass)
   Idle, standard cells (mW)         4.428           3.012
   Workload, standard cells (mW)     23.167          21.759
   SRAM lead, own check (ns)         0.451 to 0.655  0.462 to 0.658
   Worst capture flop (um)           322.7           297.5
   Static drop, VDD (%)              0.036           0.028
   Static drop, VSS (%)              0.039           0.042
   ================================  ==============  ==============

The power ratio passes for the first time, at 13.8% on the final netlist
with its extraction. Bench, coverage, mutants (28 of 30, 20 of 20),
gate-level simulation, equivalence, the RTL comparison, crossings, LVS and
every timing group but clocks pass.

The clocks group fails on the port registers of ``clk`` at the slow corner:
9 of 131 lie more than 0.5 ns from their mean, the earliest
``det_queue.g_entry[3].stored[1]`` at 2.868 ns against a mean of 3.436 ns.
The tree stage had left them within 0.40 ns of their mean (3.188 to
3.930 ns, mean 3.530 ns) on placement parasitics, and routing pulled the
early ones further ahead. The detection queue's entries and ``det_valid``
now clock behind their own gates. The record check fails on the workload
power and the excepted endpoints, because runs/signoff.csv holds the
figures of the ungated RTL. Both are expected with a new netlist. The
deskew of the port registers has to be repeated on the extraction, as the
ECO stage already does for the SRAM lead, and the record written again once
the layout signs off.

Not run
-------

DRC was not finished within this run's time, so the layout is not signed
off. The views, the model check and the exit report were not run, and the
idle power was not broken down by group. The layout does not hold the fix
of case 13.
