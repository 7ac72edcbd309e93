.. ============================================================================
.. 01_sizing.rst : First synthesis and the lane count
.. ============================================================================

Run 01: first synthesis and the lane count
==========================================

The whole RTL was synthesized once for every lane count from 2 to 8, flat,
with Yosys (read_slang, synth -flatten, dfflibmap and abc -D 8500 against the
slow 1.08 V 125 C library). The counts include the eight SRAM macros and the
clock gates.

.. table:: Cells against the lane count

   =====  =======  ==============
   LANES  Cells    Cell area um2
   =====  =======  ==============
   2      34,074   745,279
   3      36,489   795,617
   4      39,206   844,004
   5      41,759   896,577
   6      43,871   944,003
   7      46,880   997,668
   8      50,481   1,046,799
   =====  =======  ==============

A lane costs about 2,400 cells, against 2,050 planned. The value nearest
31,000 cells is two lanes, so ``LANES`` is set to 2. Even at two lanes the
design is 3,074 cells (10%) above the planned 31,000. The largest overshoots
against the unit estimates, from the per-unit synthesis of each unit, are:

.. table:: Units above their estimate

   ===================  ==========  =========  ======================================
   Unit                 Estimate    Measured   Main cause
   ===================  ==========  =========  ======================================
   ``rsp_ldl``          5,200       6,879      22 x 18 multiplier and 1,473 flops
   ``rsp_covariance``   5,600       6,722      x-vector buffer of 3,584 flops
   ``rsp_fft``          3,800       5,407      two pipelined 16 x 16 multipliers
   ``rsp_ingest``       1,800       3,127      background arithmetic and framing
   ``rsp_lane``         2,050       2,561      inverse copy and own reciprocal
   ===================  ==========  =========  ======================================

No function was removed or added to move the count. At two lanes a lane
needs 208 cycles for its four steering vectors, against an inversion
interval of 230 cycles, so the angle scan stays under the inversion time.

Every lane count from 2 to 8 was then built and run through all twelve
testbench runs with ``scripts/lanes_check.sh``, which copies the RTL with
the lane count as its default because the testbench may not override
parameters. All 84 runs passed. The first attempt failed at every count
because the script left out the kit's clock-gate cell model, which showed
that a build failure is reported as a failure.
