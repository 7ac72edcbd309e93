.. ============================================================================
.. runs.rst : Table of flow and sign-off runs
.. ============================================================================

Runs
====

Every run that decided something is listed below, with the stage it reached.
WNS and TNS are setup figures on ``clk`` at the slow corner, hold is the worst
hold slack, overflow is global-route overflow, and area is the standard-cell
area. A dash marks a figure that the stage does not give.

.. table:: Runs

   ===  ===========================  ===========  =======  =======  =======  ========  =====  ===========
   No.  Run                          Stage        WNS ns   TNS ns   Hold ns  Overflow  DRC    Area um2
   ===  ===========================  ===========  =======  =======  =======  ========  =====  ===========
   01   Sizing, LANES 2 to 8         synthesis    \-       \-       \-       \-        \-     745,279
   02   First placement, LANES 2     placement    0.000    0.000    \-       \-        \-     993,672
   03   First route and sign-off     GDS          -0.256   -1.772   -0.110   0         0      1,221,284
   04   Repair trials on run 03      route        \-       \-       -0.025   0         \-     \-
   05   make signoff, clean clone    GDS          -0.407   -7.087   0.038    0         0      1,224,033
   06   Balanced buf_8 tree          GDS          -0.431   -8.994   0.026    0         \-     1,227,244
   07   Cell count of run 05         synthesis    \-       \-       \-       \-        \-     \-
   08   Extraction check, run 05     route        \-       \-       \-       \-        \-     \-
   09   Clock structure trials       clock tree   +0.055   0.000    0.100    \-        \-     \-
   10   ECO stage on run 05          GDS          -0.213   -2.203   0.083    \-        0      \-
   11   Clean build of 409c0f6       GDS          +0.071   0.000    0.006    0         \-     \-
   12   Release 1.0, cc97162         GDS          +0.065   0.000    0.083    0         \-     1,227,400
   13   Gates at root, light branch  clock tree   -1.212   \-       \-       \-        \-     \-
   14   Release 1.1, 5608bf6         GDS          +0.062   0.000    0.083    0         0      1,224,043
   15   Control-register gates       GDS          +0.023   0.000    0.064    0         \-     1,217,564
   16   Release 1.2 layout, 04be96a  GDS          +0.148   0.000    0.056    0         open   1,218,825
   17   Release 1.2, 70a09db         sign-off     +0.148   0.000    0.056    0         0      1,218,825
   18   Case 15 fix, b279eeb         GDS          -0.019   -0.019   0.072    0         \-     \-
   19   ECO on run 18, 3ed0dd5       GDS          +0.050   0.000    0.073    \-        \-     \-
   20   make signoff, 3ed0dd5        sign-off     +0.056   0.000    0.077    0         open   \-
   21   make signoff, 9c2844c        sign-off     +0.056   0.000    0.077    0         0      1,234,119
   22   Capture registers, trial     placement    -0.083   -0.593   \-       0         \-     \-
   23   Fixes without case 20        route        -0.394   \-       \-       0         \-     \-
   24   Layout 1.4, 7228d3b          GDS          +0.157   0.000    0.066    0         \-     1,229,280
   25   Release 1.4, 3a923d0         sign-off     +0.165   0.000    0.088    0         0      \-
   26   Abort test, fc5d33c          GDS          +0.157   0.000    0.066    0         \-     1,229,280
   ===  ===========================  ===========  =======  =======  =======  ========  =====  ===========

