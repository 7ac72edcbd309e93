.. ============================================================================
.. 13_gates_at_root.rst : Idle power of release 1.0 and a gates-at-root trial
.. ============================================================================

Run 13: idle power of release 1.0, clock gates at the root, a lighter branch
============================================================================

The power ratio of release 1.0 (run 12) is 19.2% against 15%. This run
breaks its idle power down again and tries the structure that the breakdown
of run 05 pointed to: every unit clock gate next to the ``clk`` pin, so that
the always-on tree only has to reach the gates and the ungated registers.

Idle power of run 12
--------------------

The idle and workload activity of the power-ratio check were applied to the
routed run 12 (6_final.odb with 6_final.spef) at the typical corner, and
``scripts/clock_groups.tcl`` with ``scripts/idle_breakdown.py`` split the
standard-cell power by the place of each cell in the clock tree.

.. table:: Standard-cell power of run 12 by group

   ==================================  =======  ========  ========
   Group                               Cells    Idle mW   Load mW
   ==================================  =======  ========  ========
   Clock buffers above the unit gates  347      2.732     2.732
   Clock-gate cells                    129      0.225     0.283
   Clock buffers below the gates       3,829    0.006     3.613
   Ungated flops                       228      1.162     1.139
   Gated flops                         10,088   0.019     8.371
   Hold buffers                        3,069    0.025     0.235
   Other logic and repair buffers      51,245   0.299     6.854
   Standard cells                      \-       4.468     23.227
   ==================================  =======  ========  ========

The ratio reaches 15% at 3.484 mW of idle power, 0.984 mW below run 12. Of
the 2.732 mW above the gates, the SRAM branch takes 0.733 mW (41
``sg13g2_buf_8`` at 0.572 mW, 20 ``sg13g2_buf_2`` and 16 delay cells), the
delay cells of the gate skew and port deskew 0.157 mW, and the tree
builder's buffers 1.802 mW. A walk down the tree from ``clk`` splits those
buffers by what lies below them: 0.383 mW feed only clock gates, 0.438 mW
only ungated registers and 0.981 mW both. Of the ungated flops, the six
16-bit event counters of the register file take 0.545 mW for 96 flops, and
the power-map control 0.217 mW for 43.

Trial: clock gates fixed next to the clk pin
--------------------------------------------

If every gate sat at the root, the 0.383 mW that feed only gates, and part
of the 0.981 mW, would move below the gates and stop with the hold. The
trial started from run 12's placement (run 11's ``3_place.odb``) with the
flow of commit 5608bf6, and a step added to the end of the pre-tree hook:
the 129 gates driven by the ``clk`` port net were moved into a cluster 40 um
south of the pin, legalised and fixed there (all within 196 um of the pin).
The tree stage then ran as in the flow, at four threads. The figures below
were taken with the same measuring script on the tree-stage databases of
the trial and of run 11, at full clock activity on placement parasitics, so
they compare the two but are not sign-off figures.

.. table:: Tree-stage figures, run 11 against the trial

   ============================================  ==========  ==========
   Figure                                        Run 11      Trial
   ============================================  ==========  ==========
   Always-on clock cells, typical (mW)           2.786       2.731
   Tree builder's buffers above the gates        176         137
   Other cells above the gates (delay, branch)   170         236
   Gates shifted by the gate skew                7           30
   Setup WNS after the stage's repair (ns)       -0.177      -1.212
   Setup endpoints failing after repair          1           42
   Hold buffers                                  3,244       4,373
   Clock pins over 150 ps (placement estimate)   39          186
   Port registers of clk, mean arrival (ns)      3.993       5.082
   ============================================  ==========  ==========

The always-on part fell by only 0.055 mW. The builder's buffers above the
gates fell by 39, but each gated subtree now starts at the pin and clocks
about 1 ns later (the port registers' mean went from 3.993 to 5.082 ns), so
30 gates were found capturing late and got delay cells at their clock
pins, which sit in the always-on part. The gate enables now run from the
units to the pin: the worst path after repair is the enable of
``ldl/y_words[1].word_gate`` at -1.212 ns, with 42 endpoints failing, and
the long gated nets leave 186 clock pins over 150 ps. The trial is not
taken into the flow.

Trial: a lighter SRAM branch
----------------------------

The SRAM branch puts an ``sg13g2_buf_8`` every 200 um. A second trial
started from the same placement with a station every 400 um
(``RSP_BRANCH_STEP`` = 400) and the flow unchanged otherwise, measured in the
same way.

.. table:: Tree-stage figures, run 11 against the lighter branch

   ============================================  ==========  ==========
   Figure                                        Run 11      400 um
   ============================================  ==========  ==========
   Always-on clock cells, typical (mW)           2.786       2.652
   ``sg13g2_buf_8`` above the gates              42          25
   Delay cells on the SRAM leaves                36          49
   SRAM leads set at the tree stage (ns)         0.45-0.53   0.46-0.56
   Setup WNS after the stage's repair (ns)       -0.177      -0.177
   Hold buffers                                  3,244       3,340
   ============================================  ==========  ==========

With fewer stations the branch arrives earlier, so the leaves need more
delay cells, and the always-on part falls by 0.134 mW, about 0.6 points of
the ratio. Timing at the tree stage is unchanged. The step was not changed in
the flow, because the gain alone is far from the 0.984 mW needed and a
change of the tree stage needs a full new layout.

Where that leaves the ratio
---------------------------

Four structures have now been measured: run 05's tree (19.8%), latency
balancing (run 09, 2.2 mW more at idle), the buf_4 tree of the release
(19.2%), and gates at the root (this run, no gain). The tree's share that
serves only the gates is 0.383 mW, so no arrangement of the gates alone
closes the 0.984 mW. The remainder has to come from fewer always-on sinks:
clock gates on the register file's event counters and the power-map control
(0.762 mW of flop power, plus their part of the 0.438 mW and 0.981 mW
above), which is an RTL change with its own review, together with the
lighter branch above (0.134 mW). These estimates come from the figures
above; the RTL change has not been made.

Not run
-------

Both trials stopped at the tree stage. They were not routed, and their idle
ratios were not simulated.
