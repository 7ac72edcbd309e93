.. ============================================================================
.. 03_first_route.rst : First routed database and whole sign-off run
.. ============================================================================

Run 03: first route, GDS and whole sign-off
===========================================

The committed RTL at two lanes was taken from an empty build folder through
every stage to GDS with the project's flow (eight threads), and
``signoff run signoff/rsp.toml`` then ran every check on that GDS. It is the
first whole pass, run to find every miss, and it is not signed off.

.. table:: Flow stage times from logs/stage_times.txt

   ==============  ========
   Stage           Time s
   ==============  ========
   synth           38
   floorplan       15
   place           307
   cts             60
   route           1,463
   finish and GDS  190
   ==============  ========

Global routing had no overflow on any layer (Metal2 44.0% and Metal3 43.4%
used, Metal4 and Metal5 about 11%), and detailed routing ended with no
violation and no antenna fault. The picture (03_route.png) shows the routing
clear of the keep-out below TopMetal1. Routed cell area is 1,221,284 um2, so
utilization rose from 54.0% to 60%.

The sign-off groups that passed are design, size, equiv, placement, antenna,
bench, grid, corners, coverage, constrained, exceptions, sdc, routing,
power, ir, macros, lvs, gatesim and mutants. Static drop was 0.14% on each
rail at 26.4 mW, read with ideal supplies on every TopMetal1 pin. Lines of
the failures from the run's own output follow.

::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.25624 ns, power_map/macro/A_DOUT[59] to power_map/slice_mismatch[7]; 27 of 21540 endpoints miss
    FAIL  slack  hold/func/fast_1p32V_m40C: -0.10989 ns, mbist.bist_pattern to power_map/macro/A_BIST_DIN[0]; 38 of 21535 endpoints miss
    FAIL  electrical  slew/func/slow_1p08V_125C: history0/macro/A_BIST_ADDR[5] 0.7698 ns (at most 0.5952)
    FAIL  electrical  capacitance/func/fast_1p32V_m40C: workspace/macro/A_DOUT[39] 74.59 fF (at most 64)
    FAIL  electrical  fanout: clkbuf_0_fft/ws_capture_clk/X 16 (at most 8)
    FAIL  clocks  slew/func/typ_1p20V_25C: 188.22 ps (at most 150), history3/slice_mismatch[4]/CLK
    FAIL  parasitics  1 of 63464 loaded nets have no or partial parasitics: g_lane[0].lane/net26148
    FAIL  rtl  568 of 10007 registers' next states differ from the RTL: covariance.output_chain[1][0] ...
    FAIL  structure  13 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
    FAIL  crossings  1959 crossings with no [[crossing]] entry

Cause and fix, where known:

* Every setup miss starts at an SRAM ``A_DOUT`` pin and ends in the BIST
  collar's compare register, which XORs the data with the expected pattern in
  the capture cycle. The functional capture registers meet timing. The fix is
  to register ``A_DOUT`` in the collar before the compare, or to clock the SRAMs
  earlier, as the plan's early branch intends.
* The hold misses and the ``A_BIST_ADDR`` slew are on the BIST port nets, which
  fan out from one controller to all eight macros and were neither buffered
  nor repaired for hold.
* The unread AHB inputs (byte address bits, burst, protection, lock, the low
  bit of htrans and hwdata bits 31 and 30) are unused by design and now carry
  written reasons under ``[[allow]]``. The crossings now have entries for the
  synchronizers, the two resets and the held bridge data. A later run of
  ``--only structure,crossings`` on the same GDS passed crossings and showed
  the last three unread inputs, which were then listed too.
* The register mismatch against the RTL and the partial parasitics of one
  lane net are not understood yet.

DRC had not finished when this record was written. The idle-to-load power
ratio, the hot-spot check with workload activity and the IR drop from the
TopMetal2 crossings were not run. Every open item stands in signoff/pending.
