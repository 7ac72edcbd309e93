.. ============================================================================
.. 25_signoff.rst : Sign-off run on layout 1.4
.. ============================================================================

Run 25: make signoff on layout 1.4
==================================

Run 25 is ``make signoff`` at commit 3a923d0 in a clean clone, with an
empty home folder and eight flow threads. Its build folder was a copy of
that of run 24, and every stage kept its key (``stage finish: inputs
unchanged, kept``), so the layout is that of run 24.

Two starts before it were stopped. The first, at d75a387, failed the
design group because the sign-off bench held 13 runs, against at most 12
(``fail bench/runs: 13 runs (at most 12)``), and review cases 16 to 17b
then joined the ``bist`` run. The second, at 50fcf5b, failed the crossings
group in the ``shift`` mode::

    fail unlisted/shift: 885 crossings with no [[crossing]] entry: hresetn (asynchronous)
    to bus_bridge.fabric_ready_reset_stage.sync_out (clk), rst_n (asynchronous) to ...

With ``scan_en`` free in the ``shift`` mode, the capture paths from
``rst_n`` and ``hresetn`` through the ``test_mode`` bypass are searched
too. They got an entry of scheme ``other`` for that mode (9c1fe98). The
record was then renewed from this layout with ``signoff run --record`` for
the groups whose figures moved (3a923d0): timing ``scan_en`` in the
``shift`` mode raised the timed endpoints from 46,959 to 57,186 and the
excepted ones from 2,612 to 23,602, and the crossing bound of one core
period in the ``shift`` mode raised the sum of maximum delays from 26.4 to
76.4 ns.

Sign-off
--------

Every group passed, DRC after 8,782 s. The figures are given below.

.. table:: Sign-off figures of run 25

   ==============================  ===================================
   Figure                          Run 25
   ==============================  ===================================
   setup, func, slow               +0.165 ns (``ldl/pc[4]`` to
                                   ``ldl/p_words[1].word_gate.gate``)
   recovery, shift, slow           +0.079 ns (``rst_n`` to
                                   ``covariance/value[3]``)
   hold, fast, both modes          +0.088 ns (scan path into
                                   ``covariance/set[0].pair[0].motion[416]``)
   port skew, clk, slow            0.391 ns (limit 0.5 ns)
   port skew, hclk, slow           0.341 ns (limit 0.625 ns)
   port skew, clk, shift, slow     1.243 ns over 10,250 registers
                                   (limit 1.5 ns)
   clock-pin slew, typical         111 ps (limit 150 ps)
   workload power                  16.24 mW
   static IR drop                  0.045% VDD, 0.035% VSS
   synthesized cells               45,599
   LVS                             pass, 1,341 s
   mutants, all and control        29 of 30, 19 of 20
   bench                           16 of 16 items
   DRC and record                  clean, 21 of 21 items
   ==============================  ===================================

The two surviving mutants are discussed in section 8 of the design review.
The bench run ``freeze_loads``, added after 3a923d0, catches the control
one.

DRC started about 11 minutes after the start of the run and ended clean
after 8,782 s, the part ``extra4`` last. The verdict is::

    SIGNOFF PASS rsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

so commit 3a923d0 is release 1.4. The run's own checks, views, model check
and exit report follow DRC in ``make signoff`` and had not ended when this
record was written.

Own checks on the same layout
-----------------------------

``make checks`` and ``make check-model`` ran on a copy of run 24's build
folder while sign-off ran. Every own check passed except the capture
distance:

* scan flush: 18 chains, 10,343 flops, longest 603
* scan budgets: ``scan_en``, ``scan_in`` and ``scan_out`` at 20 ns in the
  ``shift`` mode
* X check on the RTL and the netlist
* idle ratio 13.8% (2.977 against 21.581 mW)
* hold-tree and broadcast paths: setup +2.244 ns and +6.209 ns at slow,
  hold +0.220 ns and +0.112 ns at fast
* hot spot one window from the keep-out, on the diagonal (212 um)
* SRAM clock lead 0.448 to 0.547 ns (floor 0.40 ns)
* capture: worst 323.1 um (``history3``), the listed miss

The model check failed first with ``FAIL timing slow: no port delay in
rsp_func_slow.sdc``: the hand-off SDC writer of 3a923d0 put ``-add_delay``
after the port list, where the model check does not read it. With the
writer fixed (4f510ad) the model check passed, with models within
0.0053 ns of flat timing on every arc.
