.. ============================================================================
.. 11_clean_build.rst : Clean-checkout build with the new clock structure
.. ============================================================================

Run 11: clean-checkout build of 409c0f6
=======================================

``make signoff NUM_CORES=8`` was started on a clean clone of commit 409c0f6,
the first commit with the clock structure of run 09, with an empty home
folder. The flow ran from synthesis to GDS without a stop. The stage times
are given below.

.. table:: Stage times of run 11

   ==========  =======
   Stage       Seconds
   ==========  =======
   synthesis   93
   floorplan   17
   placement   373
   clock tree  581
   routing     3,731
   finishing   181
   ==========  =======

Routing includes 1,163 s of setup and hold repair after global routing.
Global routing ended with no overflow, and detailed routing and the antenna
check with no violation.

The clock tree step shifted seven gates (the LDL reciprocal unit by 0.6 ns,
the LDL accumulator by 0.507 ns, the FFT workspace port by 0.477 ns and the
four LDL ``y_words`` gates by 0.099 to 0.313 ns), moved 34 late port
registers up a level and raised the others with 412 delay cells, which left
the 130 port registers of ``clk`` between 3.919 and 4.321 ns (mean 3.993 ns)
on placement parasitics. The SRAM leads were 0.449 to 0.525 ns.

Sign-off
--------

The sign-off run was stopped after its first 20 checks, once the timing,
clock and electrical groups had reported, because the pending list it read
still held the setup and port-skew rows of run 05 and the verdict could not
be OPEN. Those checks reported:

* design, size, structure, bench, equiv, placement, crossings, parasitics,
  electrical, corners, grid, antenna, coverage, constrained, exceptions, sdc
  and macros passed;
* slack passed every item but the stale setup row, which sign-off asked to
  remove because setup no longer fails;
* clocks passed the port skew of both clocks at every corner, with the same
  stale row, and failed the clock-pin slew at typical on two pins (242.34 ps
  at ``ldl/range_reg[4]``, limit 150 ps).

The worst slacks in the ``func`` mode are listed below, from sign-off's
timing reports.

.. table:: Worst slack of run 11 in func mode

   ======================  ========  =============================================
   Check                   Slack ns  Path
   ======================  ========  =============================================
   setup, slow             +0.071    ``ldl/pc[2]`` to the ``ldl/result_gate`` enable
   setup, typical          +2.206    ``det_ready`` to ``det_queue.output_gate``
   hold, fast              +0.006    ``mbist.bist_addr[5]`` to ``power_map/macro``
   hold, typical           +0.072    \-
   ======================  ========  =============================================

The two slow clock pins sit on a net one level up their subtree, where the
port deskew moved late port registers. The ECO stage now gives every clock
sink pin over 170 ps at the slow corner a buffer of its own, and the pending
list lost its setup and port-skew rows. DRC, LVS, power, IR, the gate-level
simulation, the register comparison, the mutants and the own checks did not
run on this layout.
