.. ============================================================================
.. 26_abort_test.rst : Bench test bist_after_detections on the netlists
.. ============================================================================

Run 26: bist_after_detections on the RTL and the netlists
==========================================================

Commit fc5d33c adds the bench test ``bist_after_detections`` to the sign-off
bench, in the run after ``backpressure``. With ``det_ready`` low the queue
fills to its hold point in the CFAR pass of the workload case's first update,
BIST aborts the held update, and the test requires the three queued detection
words followed by the closing record with the aborted bit, ``bist_done`` low
while the words wait, and ``BIST_STATUS``, ``UPDATE_COUNT`` and
``IRQ_STATUS`` after BIST. The commit changes no RTL and no input of a flow
stage.

RTL
---

``signoff run --only lock,design,bench,mutants,coverage`` at fc5d33c passed:
bench 16 of 16 runs, mutants 29 of 30 (survivor 14, the history bank compare
for range bins 24 to 27) and control 20 of 20, coverage 98.97% of lines and
97.43% of branches (97.33% at 3a923d0). With ``rtl/rsp_cfar.sv`` changed so
that ``record_sent`` is set by any detection push
(tests/cases/bist_after_detections_bad), the test fails::

    BENCH FAIL bist_after_detections: BIST after detection words: 0 closing records, 0 aborted, after 3 words; expected 1 aborted closing record

and reads ``BIST_STATUS`` 00000100, ``UPDATE_COUNT`` 0 and ``IRQ_STATUS``
without update-done. CI at fc5d33c (clean clone, empty home folder, six flow
threads) passed in 760 s, with this failure required.

Layout and gate-level simulation
--------------------------------

Run 26 is ``make finish`` at fc5d33c in a clean clone with an empty build
folder and home folder, at eight flow threads (stage times 87 s synthesis,
18 s floorplan, 356 s placement, 562 s clock tree, 2,396 s routing, 1,403 s
ECO, 234 s finishing). Its tree stage and ECO printed the same figures as run
24: setup +0.157 ns at slow and hold +0.066 ns at fast after the ECO, port
skew on clk 0.410 ns, 587 cells added, 98 port delay cells, 11 SRAM leaf
bypasses, standard-cell area 1,229,280 um2. The layout was not compared with
run 24's beyond these figures, and sign-off groups other than ``gatesim``
were not run on it.

``signoff run --only gatesim`` on run 26 passed 24 of 24 items in 849 s:
every bench run, ``backpressure,bist_after_detections`` included, passed on
the synthesized and on the final netlist from three random starts and from
all ones.
