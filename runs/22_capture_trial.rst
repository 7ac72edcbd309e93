.. ============================================================================
.. 22_capture_trial.rst : Capture registers shared with the BIST compare
.. ============================================================================

Run 22: one capture flop per A_DOUT bit
=======================================

Run 22 is the fourth attempt at the capture target (design review, case 12).
It is a trial through placement and global routing, with an RTL change and a
placement hook that are kept outside the repository until the change has a
review of its own. Its RTL base also holds the fix of design review cases 16
and 17, which is not on main either.

Change
------

The BIST collar of each SRAM wrapper loses its own ``read_data`` register.
The compare reads the processing capture register of the same SRAM
(``history.capture[b].word``, ``fft/ws_capture``,
``ingest/background_capture`` and, for the power map,
``map/cfar_rd_data``), whose clock gate also opens on the wrapper's BIST
read. The processing cycle timing of every unit is unchanged.
``background_capture`` gets a clock gate of its own, so that BIST reads do
not clock the other sample registers of ``rsp_ingest``. History, workspace
and background then have one flop per ``A_DOUT`` bit, 496 flops fewer in
all. The power map keeps its AHB holding register and two save slots per
bit, because loading either from the capture register changes the cycle of
an AHB read or loses a word held at a hold.

The hook runs after global placement and before the scan chains are
stitched. It finds every flop whose D pin is on an ``A_DOUT`` net by query,
packs them into the rows just outside the 20 um halo, fixes them and
legalizes the other cells around them. Flops released after packing drifted
to 32 to 37 um in the detailed placement improvement.

Results
-------

The sign-off bench passed (17 of 17 runs, ``bist`` and ``bist_fault``
among them), and ``tests/review_cases.sh`` gave its known result. With the
history BIST term taken out of the new clock-gate enable, ``bist`` fails.
The capture item of scripts/check_floorplan.py and the placement figures
are given below.

.. table:: Worst capture flop of run 22, in um from its A_DOUT pin

   =====================  =============  ===============  ================
   SRAM                   Flops per bit  Without the hook  With the hook
   =====================  =============  ===============  ================
   history0 to history4   1              256.8 to 315.0   26.1 to 28.5
   workspace              1              302.8            28.4
   background             1              307.0            28.5
   power_map              3 and a NAND   230.0            43.6
   =====================  =============  ===============  ================

.. table:: Placement and global route of run 22

   ==============================  ==============  =============
   Figure                          Without hook    With hook
   ==============================  ==============  =============
   setup WNS at placement (ns)     -0.082          -0.083
   setup TNS at placement (ns)     -0.657          -0.593
   placed wirelength (m)           2.617           2.807
   global route overflow           0               0
   extra congestion iterations     11              12
   routed wirelength (m)           3.986           4.202
   ==============================  ==============  =============

Seven of the eight SRAMs meet the target with 1.5 um or more to spare, and
global routing had no overflow, unlike the two-flop hook of run 09. The
power map misses at 43.6 um, because 192 flops and the NAND gates of the
save multiplexer do not fit within 30 um of its 64 pins. Meeting it needs
one register per bit loaded on every macro read, from which the AHB word,
the save slots and the CFAR word are taken, and that costs a cycle of the
AHB map read or a different hold rule for the map.

Not run
-------

The trial stopped at global routing. The clock tree, detailed routing, ECO
and sign-off were not run, so whether fixed capture flops hinder the later
repair is not known. The gate proofs of ``tests/formal/gates.sh`` for the
wrappers and ``rsp_map`` no longer match the new ports and were not run, nor
were the scan flush, the X check and the idle power ratio. No layout
picture or congestion map was made for this trial.
