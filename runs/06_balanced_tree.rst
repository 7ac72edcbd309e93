.. ============================================================================
.. 06_balanced_tree.rst : buf_8 tree with latency balancing
.. ============================================================================

Run 06: buf_8 tree with latency balancing
=========================================

Run 06 tested whether putting the tree's latency balancing back cures the two
misses of run 05. It reused the synthesis, floorplan and placement of run 05
(the flow's stage keys matched) and ran the tree, routing and GDS again with
four threads, without ``-no_insertion_delay``. ``signoff run`` was stopped
after the timing groups, so power, IR, DRC, LVS, gate simulation, mutants and
the register comparison were not run on this layout, and the own checks were
not completed.

.. table:: Run 05 against run 06, sign-off timing at the slow corner

   ==============================  ======================  ======================
   Figure                          Run 05 (no balancing)   Run 06 (balancing)
   ==============================  ======================  ======================
   Setup WNS, func                 -0.407 ns               -0.431 ns
   Setup endpoints missing, TNS    31, -7.09 ns            59, -8.99 ns
   Hold WNS, func fast             0.038 ns                0.026 ns
   Port skew on clk                0.866 ns (8 over)       0.551 ns (2 over)
   Slew pins over                  0                       2 (A_BIST_DIN)
   Setup after the tree (flow)     -0.248 ns               +0.022 ns
   Setup at global route (flow)    -0.722 ns               -0.073 ns
   ==============================  ======================  ======================

Balancing cured the LDL path but moved the miss to the SRAM reads. The worst
path runs from ``history2/macro/A_DOUT[1]`` to
``history.capture[2].word[1]``: the macro's clock pin is reached at 3.57 ns,
1.0 ns after the capture flop's (2.54 ns), because the delay buffers now
balance the SRAM pins against the deepest gated subtrees, and the data passes
three repeaters (0.62 ns) on its way to a capture flop that was not placed
next to the pins.

Run 06 was not adopted, and the flow stays at run 05's tree. The next step is
a balanced register tree with the SRAM clock pins taken off before the tree
and hung on an early tap after it, as the specification's SRAM read timing
requires, and placement that keeps every capture flop within 30 um of its
``A_DOUT`` pin.
