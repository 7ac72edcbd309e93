.. ============================================================================
.. 19_eco.rst : ECO of the case 15 layout
.. ============================================================================

Run 19: ECO on the run 18 layout
================================

Run 19 is ``make finish`` at commit 3ed0dd5 in a clean clone whose build
folder is a copy of run 18's. The stages through routing kept their keys, so
only the ECO and finishing ran again, on run 18's routed database. Run 18
had missed setup by 0.019 ns on one LDL path and port skew on ``clk`` by
0.005 ns.

Causes
------

The late port register of run 18 was ``covariance/set[1].pair[0].motion[505]``,
the head of scan chain 16. The tree stage had moved it up onto
``clknet_4_8_0`` of its subtree, a net with eight loads and 139 um from its
driver, and the ECO's clock-pin slew step then gave it a buffer of 0.22 ns
(``clkslew_33``). A probe on run 18's layout with sign-off's parasitics
gave::

    mean_clock_arrival clk = 3.521  (sign-off's reference register: 3.521)
    motion[505]: clknet_4_8_0 4.010 ns, clkslew_33 4.227 ns

The ECO measured the port registers against their own mean and delayed only
early ones, so it neither saw nor could pull in a late register. Sign-off
measures each port register against the mean of all the registers of the
clock. The setup repair of run 18 stopped at +0.030 ns against its 0.05 ns
margin on the estimate, and the extraction after rerouting read -0.034 ns.

Fix
---

The ECO stage now runs the clock-pin slew step ahead of the port deskew,
measures the port registers against the mean of all the registers of
``clk``, and moves a port register that lags that mean by more than 0.4 ns
up its subtree. Its own single-load buffers are removed and it gets a
``sg13g2_buf_4`` on the net above its leaf buffer, beside that net's
driver. Setup is repaired to 0.15 ns (``RSP_ECO_SETUP_MARGIN``), before and
after the hold repair. The ECO log of run 19 shows the move::

    eco: covariance/set[1].pair[0].motion[505]$_DFF_P_/CLK clocks 0.523 ns after the register mean, moved up its subtree
    eco: port registers of clk after    slow: 132, register mean 3.707 ns, from 3.516 to 3.941 ns

The ECO figures are given below, on the ECO's own extraction with the
flow's constraints. The port skew of run 18's ECO (0.634 ns) was read
against the port-register mean and is not comparable.

.. table:: ECO figures of run 19

   ==============================  =======  ======
   Figure                          Before   After
   ==============================  =======  ======
   setup worst, slow (ns)          -0.311   +0.050
   setup endpoints failing         18       0
   hold worst, fast (ns)           -0.089   +0.073
   hold endpoints failing          101      0
   port skew clk, slow (ns)        0.523    0.233
   port skew clk, fast (ns)        0.162    0.070
   cells added                     \-       251
   cells resized                   \-       28
   SRAM leaf cells bypassed        \-       16
   SRAM lead, least (ns)           0.117    0.491
   antenna diodes added            \-       6
   route violations                \-       0
   ==============================  =======  ======

The ECO took 2,068 s and finishing 451 s at eight threads. The routed
layout and the final congestion map are shown below.

.. image:: 19_route.png
   :width: 480

.. image:: 19_congestion.png
   :width: 480

Register comparison of run 18
-----------------------------

The ``rtl`` group that failed in run 18's sign-off (71 registers whose
next states differed, 14 RTL registers without partner) was run again
alone on the same layout and repository, with ``signoff run --only rtl``
in its own output folder. It passed in 701 s, with the same 13 points
resting on random cycles as run 17. The same rerun on run 16's layout
passed in 739 s. In run 18 the group had taken 4,958 s while every other
group but DRC ran beside it at four threads. The cause of the one failure
was not found. Run 20 shows whether it comes back in a full sign-off run.

Not run or not checked
----------------------

Sign-off of this layout is run 20. The ECO's port figures are late
arrivals at the slow corner, and they do not equal sign-off's. On run 18
the probe's late arrival at ``motion[505]`` was 4.227 ns where sign-off's
clock report gave 4.026 ns, and the mean of late arrivals over all 10,324
``clk`` registers was 3.696 ns against sign-off's 3.521 ns. The ECO's
figures are therefore about 5% larger, which errs to the safe side.
