.. ============================================================================
.. specification.rst : Bittern-RSP design specification
.. ============================================================================

=========================
Bittern-RSP Specification
=========================

1 Design
========

Bittern-RSP is the cabin-presence radar processor of the UWB anchor chip. It
takes channel impulse responses (CIR) from the baseband, removes a per-bin
static background, and keeps the residuals of the last 64 frames. From that
window it computes, at every update, a range-angle power map of one breathing
cell and eight motion cells in each of 20 range bins, and a cell-averaging
CFAR across range sends the detections to the sensor DMA on a valid/ready
stream. Control and the map read window are on an AHB-Lite slave in the fabric
clock domain. The block runs on battery while the car is parked, so idle power
is a design target of its own.

The block is a flat hard macro in IHP SG13G2, built with
OpenROAD-flow-scripts. The top module and the sign-off level are both named
``rsp``. It contains 45,898 standard cells after synthesis and eight
single-port SRAMs.
Ports, registers and stream formats are given in Bittern-RSP Interface.

The units are listed below with their planned sizes at four lanes and the
standard cells of the release netlist at two lanes (run 05, counted in run 07).
Synthesis keeps a unit as its own module from 1,000 gate equivalents, so the
smaller units are counted together in the top level, and the SRAM wrappers
with their BIST compare form a row of their own.

+----------------------+---------------------------------------------+--------------+------------+------------+
| Unit                 | Function                                    | SRAM         | Planned    | Run 05     |
+======================+=============================================+==============+============+============+
| ``rsp_ingest``       | port register, tags, background, residual,  | background   | 1,800      | 4,009      |
|                      | framing, trigger, background clear          |              |            |            |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_history``      | five history banks, write and read ports    | history0..4  | 1,600      | top level  |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_fft``          | sequencer, 64-point FFT, bin selection      | workspace    | 3,800      | 7,581      |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_covariance``   | x-vector double buffer, covariance,         |              | 5,600      | 8,271      |
|                      | loading, block normalization                |              |            |            |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_ldl``          | LDL^H inverse with ``rsp_reciprocal``       |              | 5,200      | 9,142      |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_lane`` x LANES | inverse copy, steering vectors, power code  |              | 2,050 each | 3,857 and  |
|                      |                                             |              |            | 3,941      |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_map``,         | power map writes and AHB window, CFAR,      | power_map    | 2,000      | 3,455 and  |
| ``rsp_cfar``,        | detection queue and output stage            |              |            | top level  |
| ``rsp_det_queue``    |                                             |              |            |            |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_ahb_slave``,   | AHB-Lite slave, clock-crossing bridge,      |              | 1,800      | 1,476 and  |
| ``rsp_bus_bridge``,  | register file                               |              |            | top level  |
| ``rsp_regs``         |                                             |              |            |            |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_mbist``        | March C- controller for the eight SRAMs     |              | 600        | top level  |
+----------------------+---------------------------------------------+--------------+------------+------------+
| ``rsp_hold``, clock  | hold replicas, clock gates, synchronizers   |              | 400        | top level  |
| gates, synchronizers |                                             |              |            |            |
+----------------------+---------------------------------------------+--------------+------------+------------+
| top level            | the units above marked top level            |              |            | 2,575      |
+----------------------+---------------------------------------------+--------------+------------+------------+
| SRAM wrappers        | port multiplexers and registered BIST       | all eight    |            | 1,591      |
|                      | compare                                     |              |            |            |
+----------------------+---------------------------------------------+--------------+------------+------------+
| total                |                                             |              | 31,000     | 45,898     |
+----------------------+---------------------------------------------+--------------+------------+------------+

``LANES`` is the sizing parameter of ``rsp``. Its default is 4 until the first
synthesis, which sets it to the value from 2 to 8 whose cell count lies
nearest 31,000. Every value from 2 to 8 must build and pass the testbench.
Lane l handles the steering vectors v with v mod ``LANES`` = l, in increasing
v, so at a lane count that does not divide 8 some lanes idle for part of a
cell.

2 Clocks and Modes
==================

The block has two clocks, asynchronous to each other, and two timing modes.
Their figures are given below.

=========  ========  ===============  =============  ============  ============
Clock      Mode      Period           Frequency      Setup unc.    Hold unc.
=========  ========  ===============  =============  ============  ============
``clk``    func      8.5106 ns        117.5 MHz      0.25 ns       0.05 ns
``hclk``   func      20.8333 ns       48 MHz         0.6 ns        0.05 ns
``clk``    shift     50 ns            20 MHz         0.25 ns       0.05 ns
``hclk``   shift     50 ns            20 MHz         0.6 ns        0.05 ns
=========  ========  ===============  =============  ============  ============

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners (fast 1.32 V, -40 C), with 5% on-chip variation. The ``func``
mode holds ``test_mode`` at 0 and ``scan_en`` at 0. The ``shift`` mode holds
``test_mode`` at 1 and times ``scan_en`` against both clocks. Apart from these mode settings, the only timing
exceptions are on the crossings into synchronizers, each with its reason in
the constraints. The hold distribution
and the inverse broadcast are ordinary single-cycle paths.

3 Processing Chain
==================

All shifts written ``>>`` and ``>>>`` below are arithmetic (floor) shifts, and
every product and sum is exact unless a rounding or saturation is written.
``sat16``, ``sat18``, ``sat20`` and ``sat22`` clamp to the signed range of
that width, ``bitlen(v)`` is the number of bits of a non-negative integer
(``bitlen(0)`` = 0), and "round" is round to nearest with ties to even. The
reference model implements these definitions, and the RTL must match it bit
for bit.

The word lengths along the chain are summarized below.

=======================================  ==========================
Quantity                                 Format
=======================================  ==========================
CIR sample I, Q                          16-bit signed
background bI, bQ                        24-bit signed (Q16.8)
residual, FFT data, twiddle              16-bit signed
covariance sum                           36-bit signed
normalized covariance a_n                18-bit signed, exponent E 6 bits
loading                                  24-bit unsigned
LDL pivot d_j                            17-bit unsigned, at least 1
l_ij, M_ij                               18-bit signed Q4.14
reciprocal y                             17-bit unsigned
inverse entries e_n                      20-bit signed, exponent X 7 bits
lane coefficient K                       17-bit signed
quadratic form q                         41-bit signed
power code                               16-bit float (6-bit exponent, 10-bit fraction)
=======================================  ==========================

3.1 Background and Residual
---------------------------

Ingest accepts a sample at most every second ``clk`` cycle, and the
acceptance and framing rules are those of Bittern-RSP Interface, section 4.
For each accepted and aligned sample of antenna a and range bin r, the
background word at address ``r*4 + a`` holds bI in bits [47:24] and bQ in
bits [23:0]. Each component x (16 bits) with its stored background b (24
bits, the value before this sample) gives::

    res = sat16(x - (b >>> 8))
    b'  = b + (((x << 8) - b) >>> k)

k is the live ``BG_SHIFT`` value (0 to 15), and the difference is formed in
25 bits. A sample of the same antenna and bin accepted two cycles later must
see b', so the background read path bypasses the write in flight.

After a core reset and after BIST, ingest clears the 80 background words to
zero in 80 cycles with ``cir_ready`` low and ``STATUS.CLEARING`` high.

3.2 History
-----------

The residual {resI, resQ} (32 bits, I high) of frame slot s is written to
bank r/4 (``history0`` to ``history4``) at word address
``{r mod 4 (2 bits), s (6 bits), a[1]}``, in the low half (bits [31:0]) when
a[0] = 0 and the high half when a[0] = 1, by bit mask. The slot s is the
stored frame count modulo 64, so the history is a ring of exactly 64 frames.
A 64-bit bad-slot mask holds one mark per slot, set or cleared each time a
frame is stored in that slot, and its OR is ``window_bad``.

3.3 Update Sequence
-------------------

An update is triggered when the frame with number f (counted from 0 since
alignment) completes, if f >= 63 and (f - 63) mod ``UPDATE_EVERY`` = 0, with
the live ``UPDATE_EVERY`` value at that frame end. The trigger sets a pending
flag in ``rsp_ingest``. The sequencer in ``rsp_fft`` takes the pending
trigger only while processing runs and no update is active. When it takes it,
it copies the working settings (``BREATH_WIDTH``, the eight motion bins,
``LOADING``, ``CFAR_GUARD``, ``CFAR_TRAIN``, ``CFAR_OFFSET``) from the
registers, samples ``window_bad``, clears the update's overrun flag, and
numbers the update with a 16-bit count that starts at 0 after a core reset and
increments at each update start. BIST does not reset this count.

The update then runs range bins 0 to 19 in order. For each range bin the FFT
runs one pass on antennas 0 and 1 (low and high half of the words with
a[1] = 0) and one on antennas 2 and 3 (a[1] = 1), and writes the selected
bins of all four antennas into the x-vector buffer. Nine cells follow, cell 0
for the breathing band and cells 1 to 8 for motion bins 0 to 7, each through
covariance, inversion, lanes and map write. The FFT of range bin r+1 runs
while the cells of range bin r are processed, which is why the x-vector
buffer holds two sets. After the last map write (cell 8, range bin 19) CFAR
runs, then the closing record is pushed, and only then can the next trigger be
taken.

3.4 FFT
-------

The input x[n], n = 0 to 63, of antenna a and range bin r is the residual in
history slot n. This is slot order rather than time order, and the circular
shift between the two changes every X[k] by a phase common to all antennas,
which the covariance removes. The transform is radix-2 decimation in time, in
place in the workspace::

    load:   ws[bitrev6(n)] = x[n]
    for s = 0..5:  h = 2^s
      for g = 0, 2h, 4h, .. < 64,  for j = 0..h-1:
        top = g+j ; bot = g+j+h ; W = TW[j * (32/h)] ; t = ws[top] ; b = ws[bot]
        tr = b.r*W.r - b.i*W.i ;  ti = b.r*W.i + b.i*W.r
        ws[top] = ( sat16(rhe16(t.r*32768 + tr)), sat16(rhe16(t.i*32768 + ti)) )
        ws[bot] = ( sat16(rhe16(t.r*32768 - tr)), sat16(rhe16(t.i*32768 - ti)) )
    X[k] = ws[k]

    rhe16(v):  q = v >> 16 ; rem = v & 0xFFFF
               q = q + 1 if rem > 0x8000 or (rem == 0x8000 and q is odd)

    TW[m] = ( clip(round(32768*cos(2*pi*m/64))), clip(round(-32768*sin(2*pi*m/64))) ),
            m = 0..31, clip to [-32768, 32767]

Each stage halves its result, so the output is X[k]/64 of the exact
transform. Note that TW[0] = (32767, 0) and TW[16] = (0, -32768). A workspace
word holds antenna 2p in bits [31:0] and antenna 2p+1 in bits [63:32], I high
within each half.

3.5 Selected Bins
-----------------

The x-vector buffer holds 14 slots per antenna. Slots 0, 1 and 2 hold bins
1, 2 and 3, slots 3, 4 and 5 hold bins 63, 62 and 61, and slots 6 to 13 hold
the working motion bins 0 to 7. The breathing cell uses slots 0 to W-1 and 3
to 3+W-1, where W is the working ``BREATH_WIDTH`` (1 to 3). Motion cell m+1
uses slot 6+m alone. A set is 14 x 4 x 32 = 1,792 bits, and the double buffer
is 3,584 flops.

3.6 Covariance and Normalization
--------------------------------

With x_k = (X_0[k], X_1[k], X_2[k], X_3[k]) over the cell's bins k, the
entries for i >= j are::

    R_ij.re = sum (x_i.r*x_j.r + x_i.i*x_j.i)
    R_ij.im = sum (x_i.i*x_j.r - x_i.r*x_j.i)
    R_ii.re = R_ii.re + LOADING          (diagonal imaginary part is 0, not stored)

The 16 real values v_n, in the order a00, a11, a22, a33, a10.r, a10.i, a20.r,
a20.i, a21.r, a21.i, a30.r, a30.i, a31.r, a31.i, a32.r, a32.i, are normalized
by one block exponent::

    bl(v) = bitlen(v) if v >= 0 else bitlen(-v-1)
    E     = max(0, max_n bl(v_n) - 17)
    a_n   = v_n >>> E                    (18-bit signed)

On the bus to ``rsp_ldl`` value n sits at bits [18n+17:18n] (288 bits) and E
is 6 bits.

3.7 Reciprocal
--------------

``recip_norm(dn)`` takes dn in [2^16, 2^17) and returns about 2^32/dn as a
17-bit unsigned value, with unsigned arithmetic and floor shifts::

    SEED[i] = floor(2^32 / (2^16 + i*2^10 + 2^9) + 1/2),   i = 0..63
    y = SEED[(dn >> 10) & 63]
    repeat twice:  t = dn*y ;  e = (2^33 - t) >> 16 ;  y = (y*e) >> 16

3.8 LDL^H Inverse
-----------------

``rsp_ldl`` decomposes the normalized matrix a and forms the scaled inverse.
l_ij and M_ij are complex Q4.14 values of 18 bits, the pivots d_j are
integers::

    for j = 0..3:
      for k < j:  v_k = ( (l_jk.r*d_k) >> 14, (l_jk.i*d_k) >> 14 )
      d_j = ((a_jj << 14) - sum_{k<j} (l_jk.r*v_k.r + l_jk.i*v_k.i)) >> 14
      if d_j < 1:        d_j = 1 and count one pivot clamp
      if d_j > 2^17-1:   d_j = 2^17-1
      p_j = bitlen(d_j) - 1 ;  y_j = recip_norm(d_j << (16 - p_j))
      for i = j+1..3:
        num.r = (a_ij.r << 14) - sum_{k<j} (l_ik.r*v_k.r + l_ik.i*v_k.i)
        num.i = (a_ij.i << 14) - sum_{k<j} (l_ik.i*v_k.r - l_ik.r*v_k.i)
        n_ij  = sat22(num >> p_j)                        (each part)
        l_ij  = sat18((n_ij * y_j) >> 16)                (each part)

    M = L^-1:  M_ii = (2^14, 0)
      for i > j:  acc = l_ij*2^14 + sum_{k=j+1}^{i-1} l_ik*M_kj
                  M_ij = sat18((-acc) >> 14)             (each part)
      complex product:  re = l.r*M.r - l.i*M.i ,  im = l.r*M.i + l.i*M.r

    p_min = min_k p_k ;  w_k = y_k >> (p_k - p_min)
    u_kk = (w_k, 0) ;  u_kj = ( (M_kj.r*w_k) >> 14, (M_kj.i*w_k) >> 14 )   for k > j
    e_ij = sat20( (sum_{k=i}^{3} conj(M_ki)*u_kj) >> 14 )   for i >= j, each part
      conj(M)*u:  re = M.r*u.r + M.i*u.i ,  im = M.r*u.i - M.i*u.r

The diagonal e_ii keeps its real part only. The output is 16 values of 20
bits in the order e00, e11, e22, e33, e10.r, e10.i, e20.r, e20.i, e21.r,
e21.i, e30.r, e30.i, e31.r, e31.i, e32.r, e32.i, value n at bits
[20n+19:20n] (320 bits), with the exponent X = E + p_min (7 bits), so that
R^-1 is about e * 2^-(16+X). The pivot clamp makes a rank-one motion cell or
an all-zero input with zero loading well defined. Clamps are counted in
``PIVOT_CLAMP_COUNT`` and set ``STATUS.PIVOT_CLAMP``.

3.9 Angle Lanes
---------------

``rsp_ldl`` publishes the inverse and exponent to every lane in one cycle,
only when every lane is idle and has had its results taken. Each lane loads
its own copy. For steering vector v = 0 to 7, with s_v = (2v - 7)/8, the 16
coefficients K_v[n] (17-bit signed) are in the order of e. The four diagonal
coefficients are 2^14, and for each pair (i, j), i > j::

    psi = -pi*(i-j)*s_v
    K.r = clip(round(32768*cos(psi))) ;  K.i = clip(-round(32768*sin(psi))),  clip to [-32768, 32768]

The power code follows from the quadratic form::

    q = sum_n K_v[n]*e_n                     (41-bit signed) ;  if q <= 0: q = 1
    L = bitlen(q) ;  qn = q >> (L-17) if L >= 17 else q << (17-L) ;  y = recip_norm(qn)
    b = bitlen(y) ;  mant = y >> (b-16) if b >= 16 else y << (16-b)
    T = X + 14 + b - L ;  field = T + 16
    code = 0 if field < 1 ;  0xFFFF if field > 63 ;  else (field << 10) | ((mant >> 5) & 1023)

The code stands for the power P = 1/(a^H R^-1 a), about (1 + f/1024) * 2^T
with f the 10-bit fraction, and codes are monotonic in power.

3.10 Power Map
--------------

``rsp_map`` collects the eight codes of a cell and writes its two words. The
word address and layout are given in Bittern-RSP Interface, section 6. The
last map write of an update is cell 8, range bin 19.
``STATUS.MAP_VALID`` rises after the last map write of the first complete
update, and a core reset or BIST clears it.

3.11 CFAR
---------

CFAR starts after the last map write and reads the map. With the working
settings G = ``CFAR_GUARD`` (0 to 3), N = ``CFAR_TRAIN`` (1 to 8) and
``OFFSET`` = ``CFAR_OFFSET`` (16 bits), it visits cells c = 0 to 8, halves 0
and 1, range bins r = 0 to 19 and i = 0 to 3 in that nesting, with
v = 4*half + i::

    T(r) = { r' in 0..19 : G < |r' - r| <= G + N } ;  n = |T(r)|
    P    = code(c, r, v) ;  S = sum_{r' in T(r)} code(c, r', v)
    detection when  n*P >= S + n*OFFSET          (unsigned)

Detections are pushed in visiting order, and the closing record follows the
last one. Both formats are given in Bittern-RSP Interface, section 5.

4 Update Timing
===============

The update time runs from the acceptance of the last sample of the frame that
triggers the update to the last power-map write of that update. It must not
exceed 60,000 ``clk`` cycles (510.6 us), and the interval between two
inversion results must not exceed 320 cycles. The testbench reports both as
``update_cycles`` and ``cell_interval_cycles`` from the sustained workload.
The planned budget is given below.

=========================================================  ===================
Step                                                       Cycles
=========================================================  ===================
trigger to FFT start                                       20
FFT of range bin 0, both antenna pairs, with ingest waits  1,500
first covariance                                           40
180 cells at the inversion interval (300 designed, 320)    54,000 to 57,600
last angle scan and map write                              300
total                                                      55,860 to 59,460
=========================================================  ===================

Outside the cells the update needs 1,860 cycles, so 180 cells fit in 60,000
cycles at an interval of at most (60,000 - 1,860)/180 = 323 cycles. The limit
is 320 and the design aims at 300. The other steps are hidden behind the
inversion interval. The FFT of range bin r+1 needs at most 1,500 of the
9 x 300 = 2,700 cycles that the cells of range bin r take. A lane scans 8 / ``LANES``
vectors per cell, so at two lanes it may spend at most 70 cycles on a vector
(280 of 300). CFAR runs after the last map write and is not part of
the update time. With the DMA ready, the CFAR time from the last map write to
the closing record is 6,340 cycles at ``LANES`` = 2 with the reset value of
``CFAR_CTRL`` (the workload run of the sign-off bench), and it grows with the
guard and training cells.

Because the history is a ring of 64 frames, a frame that arrives during an
update overwrites the oldest frame of the window. The frame period must
therefore exceed the update time, which is 510.6 us at the 60,000-cycle limit.
While an update runs, a history write to range bin r with
r >= ``window_next_bin`` sets the update's overrun flag and
``STATUS.OVERRUN``. ``window_next_bin`` is the first range bin whose 64-frame
load the FFT has not completed, and 20 once all are loaded. Frames that arrive
while a trigger is pending but before the update starts simply move the
window, because the window is read only after the start.

A trigger that arrives before the closing record of the previous update is
dropped (section 5.4). For every trigger to start an update, the trigger
period (the frame period times ``UPDATE_EVERY``) must therefore exceed the
update time plus the CFAR time.

5 Processing Hold
=================

5.1 Request and Timing
----------------------

The hold request is a flop, set while ``CTRL.FREEZE`` is 1 or the detection
queue has two or fewer free words. ``rsp_hold`` copies it into replica flops,
one per placement region, whose outputs ``run`` (1 = processing runs) reach
the clock-gate enables, the enables of ungated processing registers and every
SRAM ``men`` that processing drives. If the request changes at edge 0, the
replicas capture it at edge 1, which is the last running edge, and no
processing register, SRAM enable or clock gate changes at edge 2. Release
follows the same two-edge timing.

The queue threshold follows from this timing. After the push that leaves two
words free, the request rises at the next edge and the replicas one edge
later, and each of those two edges can accept one more push. The two free
words take them, so a push is never refused.

The processing units are the sequencer and ``rsp_fft``, ``rsp_covariance``,
``rsp_ldl``, the lanes, the write side and processing read side of
``rsp_map``, and ``rsp_cfar``. Because all replicas switch at the same edge, a
publish of the inverse either reaches every lane or waits for release.

5.2 Running Units
-----------------

These keep running during a hold:

* ingest, with its background and history writes and the pending trigger
* the register file, the bus bridge and the AHB slave, with AHB map reads
* the read side of the detection queue with the ``det_valid`` and
  ``det_data`` flops
* the memory BIST controller

A long hold lets ingest overwrite the window of a held update, which the
overrun rule of section 4 reports.

5.3 SRAM Read Capture
---------------------

A read issued with ``men`` and ``ren`` at edge t puts its data on ``dout``
after edge t, and a capture register takes it at edge t+1. ``dout`` keeps the
last read word until the next read, and a write leaves it unchanged.
The processing capture registers are processing registers and stop with the
hold.

An SRAM takes no processing access from edge 2 until the first running edge
after release. The history and power-map ports serve ingest writes and AHB map
reads during a hold, so their port registers load no processing access on the
last running edge. The history read grant, the map writes and the CFAR reads
therefore also need ``run_next``, the value that the ``rsp_hold`` replicas
take at the next edge. A refused FFT or CFAR read is issued again after
release, and a map write waits until then. The workspace port can load an
access on the last running edge. Its ``men`` is the port enable ANDed with
``run``, and the macro takes that access on the first running edge after
release. The read tracking behind the port stops with the hold, so the capture
still comes one running edge after the access.

A read issued at edge 1 or earlier and not yet captured is still on ``dout``
at release, because no other read reaches that SRAM during a hold, and the
capture register loads it on the first running edge.

The power map is the exception, because AHB map reads continue during a hold.
Before the first AHB read during a hold replaces ``dout``, ``rsp_map`` copies
``dout`` into a save register. On release the processing capture register
loads the saved word instead of ``dout``.

5.4 Events and the Pending Trigger
----------------------------------

A pulse from a processing unit into a running unit is accepted only in a
cycle where the source's ``run`` is 1. This covers counters and status bits,
queue pushes, the pivot clamp count, the detection and update-done events and
the trigger take. An event issued on the last running edge is therefore
counted exactly once, although its register holds it through the hold.

A trigger that arrives during a hold while no update is active stays pending
in ``rsp_ingest``, and the sequencer takes it on its first running cycle. A
trigger that arrives while one is pending or while an update is active is
dropped and counted in ``TRIGGER_DROP_COUNT`` and ``STATUS.TRIGGER_DROP``.

5.5 BIST Abort
--------------

The BIST entry aborts a running update through ``abort``, which returns every
processing unit to idle at once and overrides the hold. The aborted closing
record described in section 10.2 is also pushed while the hold is raised,
because BIST must not wait for ``CTRL.FREEZE`` to clear.

6 Memories
==========

The eight SRAMs are the kit's single-port macros. Each sits in a wrapper
(``rsp_sram_512x64``, ``rsp_sram_64x64``, ``rsp_sram_256x48``) that is
instantiated in ``rsp`` itself, and the macro inside each wrapper is named
``macro``. The instances are listed below. ``bist_fail`` and
``BIST_STATUS`` use the bit order of the table.

====  ==============  ===============================  ==========  ================
Bit   Instance        Macro                            Size (um)   Use
====  ==============  ===============================  ==========  ================
0     ``history0``    RM_IHPSG13_1P_512x64_c2_bm_bist  784 x 191   bins 0 to 3
1     ``history1``    RM_IHPSG13_1P_512x64_c2_bm_bist  784 x 191   bins 4 to 7
2     ``history2``    RM_IHPSG13_1P_512x64_c2_bm_bist  784 x 191   bins 8 to 11
3     ``history3``    RM_IHPSG13_1P_512x64_c2_bm_bist  784 x 191   bins 12 to 15
4     ``history4``    RM_IHPSG13_1P_512x64_c2_bm_bist  784 x 191   bins 16 to 19
5     ``workspace``   RM_IHPSG13_1P_64x64_c2_bm_bist   784 x 64    FFT workspace
6     ``background``  RM_IHPSG13_1P_256x48_c2_bm_bist  596 x 119   80 backgrounds
7     ``power_map``   RM_IHPSG13_1P_512x64_c2_bm_bist  784 x 191   360 map words
====  ==============  ===============================  ==========  ================

The wrapper ports are ``clk``, ``reset_n``, ``men``, ``wen``, ``ren``,
``addr``, ``din``, ``bm`` and ``dout``, with ``dout`` wired straight to
``A_DOUT``, and the BIST collar ports ``bist_en``, ``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_addr[8:0]``, ``bist_pattern``, ``bist_check``,
``bist_expect``, ``bist_clear`` and ``bist_fail``. The wrapper ties ``A_DLY``
to 1, clocks ``A_BIST_CLK`` from ``clk`` and ignores BIST addresses at or
above its depth. ``bist_pattern`` is one bit copied to every data bit, and
``bist_check`` marks the data of the previous BIST read for comparison with
the expected pattern. The collar registers that data and the expected bit at
the ``bist_check`` edge, through a clock gate of its own, and sets the sticky
``bist_fail`` one edge later. The read data is never compared straight at the
pins, because the clock-to-``A_DOUT`` time leaves no room for a compare tree
(below).

The macros forbid any access in the cycle before and the cycle after
``A_BIST_EN`` changes. Functional ``men`` must be low in those cycles at all
eight macros, which the BIST controller guarantees and a testbench assertion
checks. Ingest writes keep ``ren`` low, so they never disturb ``dout``.

At the slow corner the clock-to-``A_DOUT`` time is 6.4 to 6.5 ns, 6.81 ns
with OCV. With 0.25 ns uncertainty and 0.32 ns scan-flop setup, 1.13 ns of
the period remains for wire and skew. Every ``A_DOUT`` bit is therefore
captured by a flop within 30 um of its pin with no logic between, and the SRAM
clock pins are driven early (section 8). The input hold times at the slow
corner are 1.05 ns on ``A_DIN`` and ``A_BM`` and 0.85 ns on ``A_ADDR``, so
every SRAM input comes from a flop and hold repair adds delay cells in the
channels. The one exception is the workspace ``men``, which is its port flop
ANDed with the ``run`` replica flop of ``rsp_fft`` (section 5.3).

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.4:1, wider than tall, at 54% starting
utilization. Utilization is the standard-cell area plus the macro area over
the core area less the keep-out, measured at the floorplan stage on the
scan-replaced netlist. On IHP scan replacement runs before the power grid, so
the floorplan sees scan flops. The planned figures are derived below. The
outline is fixed at RTL freeze from the measured netlist.

=====================================================  ==============
Item                                                   Area
=====================================================  ==============
standard cells before scan                             0.760 mm2
scan replacement, 10,000 flops at 14.5 um2             0.145 mm2
eight macros at their LEF sizes                        1.022 mm2
total                                                  1.927 mm2
core area at 54%, plus the 150 x 150 um keep-out       3.591 mm2
=====================================================  ==============

A 1.4:1 die with a core inset of 15 um on each side that gives this core area
measures 2,278 x 1,627 um, rounded to a planned die of about 2,280 x 1,630
um. Its core of 2,250 x 1,600 um less the keep-out gives 53.9%.

7.2 Macros
----------

The history banks form two columns along the south edge with channel S
between their rows, and the background and power map sit in the northern
corners. Logic fills the middle band between the columns and the north. The
planned arrangement is given below.

==============  ===========  =================================  =====================
Instance        Orientation  Place                              Pins face
==============  ===========  =================================  =====================
``history0``    MX           south row, west                    north, channel S
``history1``    MX           south row, east                    north, channel S
``history2``    R0           above channel S, west              south, channel S
``history3``    R0           above channel S, east              south, channel S
``history4``    MX           above ``history2``                 north, middle band
``workspace``   MX           above ``history3``                 north, middle band
``background``  R0           north-west corner                  south, ingest
``power_map``   R0           north-east corner                  south, lanes and CFAR
==============  ===========  =================================  =====================

Macros are never rotated, because their Metal4 supply pins must cross the
Metal5 straps and their Metal2 signal pins must leave on the vertical layer.
In R0 the signal pins lie along the 784 um bottom edge, data bit 0 at the west
end and clock and address in the middle. Every macro has a halo of at least
20 um. Two 784 um columns with their halos leave about 600 um of logic between
them.

Channel S is at least 90 um high. Each half of it serves two banks, whose
capture, address and data flops (about 410 scan flops at 63.5 um2) need
26,000 um2, or 33 um of depth over the 784 um edge at full density and 61 um
at 54%. The rest holds the hold-repair delay cells.

7.3 Keep-Out
------------

A keep-out of 150 x 150 um is centred 40% from the west edge and 60% up, at
(912, 978) um in the planned die. It holds the chip's PVT monitor, which must
sense the hot spot of the block. It takes no cells, and no routing or power
below TopMetal1, as placement and routing blockages made by the floorplan
script. The covariance, LDL and lane logic, which dissipates most of the
power, is placed around it.

7.4 Pins and Layers
-------------------

Pins are placed by script on the edges given in Bittern-RSP Interface,
section 1: CIR on the west, detections on the east, AHB-Lite, clocks, resets
and the interrupt on the north, scan and BIST on the south. Signals route on
Metal2 to Metal5. TopMetal1 carries the block's supply, and TopMetal2 is left
to the chip.

7.5 Power Grid
--------------

The grid has Metal1 followpins, Metal5 straps across the SRAM Metal4 supply
pins and TopMetal1 straps, which are the block's VDD and VSS pins. The static
drop must not exceed 2.5% of the supply on each rail, with the sources at the
crossings of the TopMetal1 straps with a chip TopMetal2 grid of 75.6 um
pitch. This is the block's share of the chip's drop budget.

8 Clocking
==========

``clk`` has one tree from its north pin, built of ``sg13g2_buf_4`` by the
tree builder without latency balancing. Every unit clock gate
(``rsp_clock_gate`` around ``sg13g2_slgcp_1``) is a sink of the always-on
part of the tree, and each gated subtree has its own insertion delay. With
latency balancing the builder adds a second always-on tree for the ungated
registers, which costs 2.2 mW with processing held, and ``sg13g2_buf_8``
costs 1.2 mW more than ``sg13g2_buf_4`` (both at the tree stage, run 09).
Fanout is at most 8 at every level. ``hclk`` has its own small tree in the
north, next to the AHB slave.

A clock gate is open in every cycle in which a register behind it can
change, so gating never alters the function. A register that holds a
one-cycle pulse keeps its gate open while it is set, so that it can return to
0. The control registers of the always-on units and of the power map are
gated as listed below.

.. table:: Clock gates of the control registers

   ==================  ===================  ========================================  ==============================================
   Gate                Module               Registers                                 Open on
   ==================  ===================  ========================================  ==============================================
   ``count_gate``      ``rsp_regs``         the six event counters                    any counted event
   ``access_gate``     ``rsp_regs``         ``reg_ack``, ``reg_error``,               a transfer or a map read return, or one of
                                            ``map_rd_req``                            the three set
   ``status_gate``     ``rsp_regs``         ``status_sticky``, ``irq_status``,        a status or interrupt event, a clear of
                                            ``irq_level``                             either, or ``irq_level`` unlike the enabled
                                                                                      pending interrupts
   ``write_gate``      ``rsp_map``          write sequence, ``map_valid``             ``abort``, ``restart``, a taken round or a
                                                                                      map write
   ``port_gate``       ``rsp_map``          power-map SRAM port registers             an SRAM access, or any of the registers set
   ``ahb_gate``        ``rsp_map``          AHB map read                              a request, its issue or a read in flight
   ``pending_gate``    ``rsp_map``          save-slot flags                           ``abort``, a macro read or a capture
   ``control_gate``    ``rsp_det_queue``    pointers, count, ``det_valid``            a push, an output load or an accepted last
                                                                                      word
   ``result_gate``     SRAM wrappers        ``read_issued``, ``compare_pending``,     ``bist_en``, ``bist_clear``, or a pending read
                                            ``bist_fail``                             or compare
   ==================  ===================  ========================================  ==============================================

The registers left on ``clk`` are the synchronizers, the hold request and its
replicas, the ``clk`` half of the bus bridge, the sample phase, trigger
hand-over and overrun flags of ``rsp_ingest``, the history read pipeline, the
abort record flags of ``rsp_cfar`` and the BIST start edge detector.

Three structures are added after the tree is built. The flow finds their
pins by query, so they follow any change of the netlist.

1. SRAM branch. ``A_CLK`` and ``A_BIST_CLK`` of every SRAM leave the tree
   before it is built. A trunk of ``sg13g2_buf_8`` every 200 um runs south
   from the ``clk`` pin down the logic column between the two SRAM stacks,
   a branch leaves it for each SRAM pin face, and each SRAM has a leaf
   buffer of its own. Delay cells ahead of the leaf place its clock pins
   0.5 ns ahead of the earliest register that captures its ``A_DOUT``. The
   lead adds 0.5 ns to the 1.13 ns read margin of section 6, and it widens
   the hold margin at the SRAM inputs, whose hold times are 0.85 to 1.05 ns.
   It costs the SRAM inputs 0.5 ns of setup, which the setup figures of
   every corner include. The lead is set on placement parasitics, and on
   the first release layout (run 12) routing moved it by up to 0.34 ns.
   The ECO stage therefore measures it again on the extraction at the slow
   corner and takes delay off the leaf of each SRAM whose lead is more than
   0.05 ns short of 0.55 ns: walking up from the leaf buffer, delay cells are
   bypassed, and one whose removal would overshoot the target by more than
   0.05 ns is swapped for the smaller delay cell or buffer that comes
   nearest it. The target lies 0.05 ns above the plan's 0.5 ns because the
   ECO's own rerouting moved a lead by up to 0.053 ns in its trial.
2. Gate skew. A gate whose registers miss setup by capture, while the paths
   they launch have slack, gets delay cells at its clock pin, which shifts
   its whole subtree. The shift is the smallest of the missing slack plus
   0.1 ns, half the difference between launch and capture slack, and
   0.6 ns.
3. Port deskew. The registers on port paths of ``clk`` must clock within
   0.5 ns of the mean clock arrival of all the registers of ``clk`` at
   every corner, the mean from which the port budgets of the interface
   document (section 1) count.
   The chain ends of scan lie deep in gated subtrees and clock last. A late
   port register is moved one level up its subtree where that net has
   fewer than 8 loads, and every port register below a floor gets delay
   cells at its clock pin. The floor is the lowest at which the mean of the
   raised arrivals lies within 0.4 ns of both the floor and the latest
   register. Routing spreads the arrivals again (0.567 ns at slow on
   run 15, where the detection-queue entries sped up behind their own
   gate), so the ECO stage measures them on its extraction at the slow
   corner against the mean of all the registers of ``clk``. A port
   register that leads the mean by more than 0.4 ns gets a buffer at its
   clock pin, or a delay cell where it leads by more than 0.65 ns. One
   that lags it by more than 0.4 ns is moved up its subtree: the ECO's own
   buffers that drive it alone are removed, and it gets a buffer of its
   own on the net above its leaf buffer, placed beside that net's driver.
   The moves repeat until no port register is outside 0.4 ns.

The test enable (``SCE``) of every clock gate is driven by ``scan_en``. The
gates are open during shift and follow their functional enables during
capture, so scan can observe the enable logic.

The hold replicas are placed beside their loads. From a replica to a
clock-gate enable, with the gate's clock arriving earlier than the leaf
registers, about 6 ns of the period is left for a buffer tree of about 5,000
loads. ``A_MEN`` has 0.32 to 0.41 ns of setup. The 320-bit inverse goes from
the ``rsp_ldl`` output register to every lane copy through one clock gate per
lane, and lanes are placed within 600 um of ``rsp_ldl``.

9 Resets
========

9.1 Reset Domains
-----------------

Each clock domain has its own reset, and either can be asserted alone.
``rst_n`` asserts asynchronously over the whole ``clk`` domain and is released
through ``rsp_reset_sync`` (two flops, bypassed by ``test_mode``).
``hresetn`` is asserted asynchronously and released synchronously to ``hclk``
by the fabric, and the ``hclk`` domain uses it directly. The core leaves
reset at the second ``clk`` edge after ``rst_n`` rises, and the background
clear starts at the next edge. With ``CTRL.ENABLE`` set during the clear,
``cir_ready`` rises at the 84th ``clk`` edge after ``rst_n`` rises, the first
edge after the rise counting as 1. What each reset does is given below.

===========  ================================================================
Reset        Effect
===========  ================================================================
``rst_n``    Every ``clk`` register returns to its reset value, settings and
             counters included. The running update stops without a closing
             record, the detection queue empties and ``det_valid`` falls,
             and ``STATUS.MAP_VALID`` clears. After release ingest clears
             the background and realigns on the next (3, 19) sample. AHB
             transfers that the core has not completed when the reset
             asserts, and those arriving during it, end with ERROR. The
             ``hclk`` domain keeps running.
``hresetn``  The AHB slave and the ``hclk`` half of the bridge return to
             their reset state. The core keeps processing. A transfer that
             the core half has already taken completes in the core, its
             result is dropped, and the toggles realign.
===========  ================================================================

No port accepts a transfer while the logic behind it is in reset.
``cir_ready`` and ``det_valid`` are low during a core reset, and the AHB
responses are given in Bittern-RSP Interface, section 3.

9.2 Minimum Lengths
-------------------

The bridge sees a reset of the other domain only through a ready flag. On
each side the flag is two flops cleared asynchronously by the other domain's
reset and two further flops of the receiving clock that the other domain does
not reset. A reset must last until the flag has passed all four flops and the
receiving half has acted on it. From the assertion, up to one period passes
before an edge at which the third flop can capture the cleared flag, because
an edge in that period may come too early. The third and fourth flops then
take one edge each, and one more edge ends the pending transfer and returns
the toggle to 0. This makes four periods of the receiving clock.

``rst_n`` must therefore be low for at least 4 ``hclk`` periods (83.4 ns).
This also covers the ``clk`` domain, which is cleared asynchronously.

``hresetn`` must be low for at least 4 ``clk`` periods (34.1 ns) by the same
count, and for at least 4 ``hclk`` periods (83.4 ns). The second bound holds
when both resets start together from an unknown state. The two ``hclk`` flops
of the core-ready flag that neither reset clears hold a known value only after
the cleared flag has passed them, and the ``hclk`` half must not start with
them unknown.

Both clocks must run while either reset is asserted, because these lengths
count their edges. Outside reset either clock may stop while no AHB transfer
is in progress, and the block continues where it stopped.

10 Test
=======

10.1 Scan
---------

Every flop is replaced by a scan flop, and chains are stitched by location
after global placement. A chain holds at most 700 flops, designed for 640, of
one clock domain, and no chain ends on the first stage of a synchronizer.
``SCAN_CHAINS`` is a localparam of ``rsp`` with the start value 18, which is
17 ``clk`` chains for about 10,000 flops and one ``hclk`` chain. The first
synthesis sets its final value so that no chain exceeds 640 flops. ``scan_en``
selects shift and opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers. A chain of 640 flops loads in 32 us at 20 MHz.

10.2 Memory BIST
----------------

A rising edge of ``bist_start``, synchronized into ``clk`` by ``rsp_sync``,
starts BIST. A rising edge while BIST runs is ignored. A ``bist_start`` held
high through a core reset starts BIST again after the release. The controller
enters BIST from a quiet core in these steps:

1. ``cir_ready`` falls and the ingest pipeline drains. Every frame whose last
   sample is accepted before ``cir_ready`` falls is handled by section 5.4.
   The pending trigger is cleared when the drain ends, because its window is
   lost, and from the synchronized start of BIST the sequencer takes no
   trigger.
2. A running update is aborted (section 5.5) and counted in the abort count
   of ``BIST_STATUS``. A closing record with the aborted bit set is pushed
   when the queue has room.
3. The controller waits until the detection queue and its output stage are
   empty. A word offered on ``det_valid`` stays offered until it is accepted,
   so BIST waits as long as ``det_ready`` is held low.
4. Every functional ``men`` is low for at least one cycle, then ``bist_en``
   rises at all eight wrappers.

March C- then runs on all eight macros in parallel at ``clk`` speed, with one
address counter from 0 to 511 that each wrapper follows up to its own depth.
At the planned one operation per cycle it takes 10 x 512 = 5,120 cycles
(43.6 us) plus entry and exit. At the end ``bist_en`` falls, functional
``men`` stays low for at least one more cycle, ``bist_fail[7:0]`` holds the
result of each macro and ``bist_done`` rises. ``bist_done`` stays high until
the next start. The core then runs its post-reset path (background clear,
frame count to 0, realignment, ``STATUS.MAP_VALID`` cleared) before
``cir_ready`` rises. Registers, counters and the update number are kept.

11 Power
========

Standard-cell power with processing held and ingest running must be at most
15% of the power under full load. Both figures come from the testbench's idle
and workload runs on the final netlist, which carry the same ingest traffic.
At this node flop clock power dominates, at about 35 fJ per flop and cycle
against 1 to 4 fJ for a logic cell, so every unit is clock-gated by its own
activity:

* ingest and the history write registers per accepted sample
* the register file and bridge per transfer, and the counters, status and
  interrupt flops of the register file per event
* the detection queue per push or pop
* the map read path per AHB read, and the power-map port per access
* the BIST controller and the result flops of the SRAM wrappers outside BIST
* the processing units by activity and by ``run``

Idle SRAMs keep ``men`` low. The planned idle figure was 8% of full load,
made up of the clock tree above the gates, the synchronizers and the hold
replicas. On the first release layout (run 12) it was 19.2%, with 63% of
run 05's idle power in the always-on part of the clock tree and 24% in the
228 ungated flops, 96 of them the event counters of the register file
(run 09). Those counters and the other control registers of the register
file, the power map, the detection queue and the SRAM wrappers now have gates
of their own (section 8). On layout 1.4 (run 24) the ratio is 13.8%,
2.977 mW against 21.581 mW at the typical corner, of which 2.469 mW of the
idle figure is clock power.
