Mapusa-LIN specification
========================

Mapusa-LIN linearizes the optical sweep of an FMCW lidar laser. Three reference
interferometers (short, medium and long delay) observe the sweep. We measure each
arm's phase with a CORDIC, unwrap it, resolve the cycle ambiguity of the longer
arms from the shorter ones and fuse the three arms into one phase axis per
sweep. The measurement channel is stored beside the axis, and a resampler
interpolates it onto a uniform grid of the axis and streams the result to the
range FFT. The block runs at 115 MHz on IHP SG13G2, with a 57.5 MHz AXI4-Lite
port for configuration and status. A sky130 build of the same RTL at 100 MHz is
kept as a synthesized reference.

Ports, register map and the cases where requests meet are given in the
interface specification (doc/interface.rst). This document fixes the data
path, the number formats, the timing of the pipeline, the buffers, resets,
clocks, test and the floorplan.

Overview
--------

.. code-block:: text

   adc_* -> lin_adc_in -> 3 x lin_arm (lin_cordic, lin_unwrap) -> lin_resolve ----+
                 |                  |                                             |
                 |                  +-> lin_weights ----------------------------> lin_combine -> phase word
                 +-> lin_meas_delay ----------------------------------------------------------> meas word
                                                                                       |
                                                     lin_buffer (2 banks x 2 arrays x 2 macros)
                                                                                       |
   fft_* <- lin_out_fifo <- lin_interp <- lin_lagrange <- lin_frac <- lin_walk <- lin_prefetch

A sweep is 1,024 valid samples after ``adc_sweep_start``. The write side
writes sample n of a sweep at address n of the write bank. When the sweep is
complete and the resampler has released the other bank, the banks swap and the
resampler starts a frame on the new read bank. The resampler sends ``OUT_LEN``
words per frame at one word per cycle while ``fft_ready`` is high.

Number formats
--------------

We write Qm.f for a fixed-point value with m integer bits (sign included when
signed) and f fractional bits. All additions wrap in the stated width unless a
saturation is stated.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - ADC sample (I or Q)
     - signed, 12 bits
     - LSB
   * - CORDIC phase ``p``
     - unsigned, 16 bits
     - 2^-16 turn, modulo one turn
   * - CORDIC magnitude ``m``
     - unsigned, 14 bits
     - LSB, including the CORDIC gain of about 1.6468
   * - unwrapped arm phase ``U``
     - signed Q16.16, 32 bits
     - turns of that arm
   * - delay ratios ``r_ms``, ``r_lm``
     - unsigned Q8.16, 24 bits
     - medium over short, long over medium
   * - resolved phases ``R_m``, ``R_l``, phase axis ``P``
     - signed Q16.16, 32 bits
     - medium turns (``R_m``), long turns (``R_l``, ``P``)
   * - normalized weights ``w_s``, ``w_m``
     - unsigned Q1.16, 17 bits
     - 1.0 = 65,536
   * - grid offset, grid target ``T``
     - signed Q16.16, 32 bits
     - long turns
   * - grid step
     - unsigned Q16.16, 32 bits
     - long turns
   * - interpolation fraction ``mu``
     - unsigned Q0.16, 16 bits
     -
   * - Lagrange weights ``L``
     - signed Q8.16, 24 bits
     -
   * - output sample (I or Q)
     - signed Q12.4, 16 bits
     - 1/16 of an ADC LSB

Truncated multiplier
--------------------

Wherever only the upper part of a product is kept, we use ``lin_mul_trunc``, a
constant-correction truncated multiplier after "Fixed-Width Digital
Multipliers Based on Recursive Architectures", chapter 3 (constant correction
truncation scheme), and "Resource Efficient Design and Implementation of
Truncated Parallel Multipliers of FPGA", section III. We choose the constant so
that the result is faithfully rounded, that is within one unit of the last kept
place of the exact product.

For unsigned operands ``a`` (``na`` bits) and ``b`` (``nb`` bits), keeping the
product from column ``K`` upwards with ``G`` guard columns:

* The partial-product bits ``a_i b_j`` with ``i + j >= K - G`` are kept. The
  bits below column ``K - G`` are never generated.
* ``D`` is the largest value that the dropped bits can have,
  ``D = sum over c < K - G of n_c 2^c``, where ``n_c`` is the number of
  partial-product bits in column ``c``.
* The correction ``C = ceil(D / 2^(K-G)) * 2^(K-G)``.
* The result is ``floor((S + C) / 2^K)``, where ``S`` is the sum of the kept
  bits.

Because ``C >= D`` and ``C < 2^K``, the result lies in ``(x - 1, x + 1)`` for the
exact ``x = a b / 2^K``, so it is faithfully rounded. ``C < 2^K`` holds when
``(K - G) < 2^G`` roughly; every instance below uses ``G = 4`` and
``K <= 17``, where ``D / 2^(K-G)`` is at most 12.0001 and ``C`` is at most
``13 * 2^(K-4) < 2^K``.

Signed operands are taken in offset form. A signed ``a`` of ``na`` bits becomes
``a_u = a + 2^(na-1)`` (its sign bit inverted), and the exact correction
``- 2^(na-1) b`` is added as one more row. For both operands signed, the rows
``- 2^(na-1) b_u``, ``- 2^(nb-1) a_u`` and ``+ 2^(na+nb-2)`` are added, all of
which lie at or above column ``K``. These rows enter ``S`` and are exact, so
the bound above still holds. The result is then taken as an integer
``floor((S + C) / 2^K)`` with the sign of the sum, and wraps to the output
width stated for each use.

In the table below, ``MULU(a, b, K)`` is this product of unsigned operands,
``MULS(a, b, K)`` has ``a`` signed and ``b`` unsigned, and ``MULSS(a, b, K)``
has both signed. The reference model computes the same kept sum and correction,
so it is bit-exact to the hardware.

Write side
----------

Input register
~~~~~~~~~~~~~~

``lin_adc_in`` registers the 98 input bits. It counts the samples of a sweep:

* ``adc_valid`` with ``adc_sweep_start`` starts a sweep at sample 0, if
  ``CTRL.ENABLE`` is 1. A sweep start with ``ENABLE`` at 0 ends the running
  sweep as any sweep start does (an incomplete one counts as a short sweep),
  and the write side stays idle until a sweep start with ``ENABLE`` at 1.
  ``ENABLE`` falling during a sweep does not stop that sweep.
* ``adc_valid`` without ``adc_sweep_start`` is sample n + 1 of the running
  sweep, up to sample 1,023.
* ``adc_sweep_start`` is read only with ``adc_valid``.

Each accepted sample carries its valid bit, its index ``n`` (10 bits) and the
flags ``first`` (n = 0) and ``last`` (n = 1,023) down the pipeline. The error
rules of the input are given under "Sweep errors".

At a sweep start the write side takes a snapshot of ``R_MS``, ``R_LM`` and
``MAG_MIN``. Every later stage that uses these values loads its own copy when
the sample with ``first`` set passes it, so a sweep keeps its configuration
until its last sample leaves the pipeline, whatever the next sweep start does.

CORDIC
~~~~~~

Each arm (``lin_cordic``) takes I and Q as ``x0`` and ``y0`` and works on
18-bit signed ``X`` and ``Y`` with 3 fractional bits (``X = x0 * 8``,
``Y = y0 * 8``) and an 18-bit unsigned angle ``Z`` in units of 2^-18 turn,
modulo 2^18.

Fold (one stage):

* ``X >= 0``: ``Z = 0``, no change.
* ``X < 0`` and ``Y >= 0``: ``(X, Y) = (Y, -X)``, ``Z = 2^16`` (a quarter turn).
* ``X < 0`` and ``Y < 0``: ``(X, Y) = (-Y, X)``, ``Z = 3 * 2^16`` (minus a
  quarter turn).

Iterations ``i = 0 .. 15``, two per pipeline stage:

* ``Y >= 0``: ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``, ``Z' = Z + A_i``.
* ``Y < 0``: ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``, ``Z' = Z - A_i``.

``>>>`` is the arithmetic shift (floor division by 2^i). ``A_i`` is
``round(atan(2^-i) / (2 pi) * 2^18)``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A_i
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A_i
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The outputs are the phase ``p = ((Z + 2) >> 2) mod 2^16`` and the magnitude
``m = min(X >> 3, 16383)``, with ``X`` after iteration 15. ``X`` stays below
2^16, because the largest input vector, (-2048, -2048), grows to about 38,200
in these units.

Unwrap
~~~~~~

``lin_unwrap`` holds the accumulator ``U``, the previous phase ``q`` and, for
the short arm, the previous difference ``e``. At the sample with ``first``
set: ``U = 0``, ``q = p``, ``e = 0``. At every later sample:

* ``d = (p - q) mod 2^16``, taken as signed 16 bits (a step of at most half a
  turn).
* ``U' = U + sext32(d)``, ``q' = p``, ``e' = d``.

Short arm only: when the short magnitude is below ``MAG_MIN`` (``m_s <
MAG_MIN``), the difference is not measured. Then ``d = e``, ``U' = U + e``,
``q' = (q + e) mod 2^16`` and ``e' = e``, and ``STATUS.FADE_S`` is set. Advancing
``q`` by the repeated step means the next good sample is differenced against
the extrapolated phase, so the axis recovers at that sample.

The accumulator is one register and one 32-bit adder and closes in one cycle.

Resolution
~~~~~~~~~~

``lin_resolve`` takes ``U_s``, ``U_m``, ``U_l`` and the ratios ``a = r_ms``
and ``b = r_lm``. ``round(x)`` of a Q16.16 value is ``(x + 2^15) >>> 16``, an
integer number of turns.

* R1: ``A_s = MULS(U_s, a, 16)``, kept to 32 bits (short turns times
  ``r_ms``, in medium turns).
* R2: ``k_m = round(A_s - U_m)``, ``R_m = U_m + k_m * 2^16``.
* R3: ``B_s = MULS(A_s, b, 16)`` and ``C_m = MULS(R_m, b, 16)``, each kept to
  32 bits (long turns).
* R4: ``k_l = round(C_m - U_l)``, or ``k_l = round(B_s - U_l)`` when the medium
  magnitude is below ``MAG_MIN``. ``R_l = U_l + k_l * 2^16``.

All differences are 32-bit and wrap. The medium exception keeps a faded medium
sample from placing the long arm's cycle count. ``STATUS.FADE_M`` is then
set.

Supported range. ``|U_s r_ms r_lm|`` must stay below 2^14 long turns over the
sweep. ``STATUS.AXIS_RANGE`` is set by a sample whose truncated product ``A_s``
or ``B_s``, taken before it wraps to 32 bits, lies outside
``[-2^30, 2^30)``. ``C_m`` is not checked, because ``R_m`` stays within a
turn of ``A_s``.
Inside the range every result is exact to the model; beyond it the model and
the RTL agree bit for bit, but the axis wraps.

Weights
~~~~~~~

Weights follow the inverse variance of each arm's phase in long turns,
``v_i = m_i^2 / s_i^2`` with ``s_s = r_ms r_lm``, ``s_m = r_lm``, ``s_l = 1``.
Scaling all three by ``(r_ms r_lm)^2`` leaves the normalized weights
unchanged, so ``lin_weights`` computes ``v_s = m_s^2``,
``v_m = (m_m r_ms)^2`` and ``v_l = (m_l r_ms r_lm)^2``. The ratios are taken
saturated to just below 16.0 for the weights only: ``a_c = min(a, 2^20 - 1)``
and ``b_c = min(b, 2^20 - 1)`` (Q4.16). The supported ratio range is 1.0 to
16.0. Above it the weights are computed from the saturated value, and below it
the same formulas apply.

* Per sweep: ``ab = MULU(a_c, b_c, 16)``, 24 bits (Q8.16).
* W1: ``e_m = MULU(m_m, a_c, 12)``, 22 bits (Q18.4);
  ``e_l = MULU(m_l, ab, 12)``, 26 bits (Q22.4).
* W2: ``v_s = m_s^2`` (28 bits, exact), ``v_m = MULU(e_m, e_m, 8)`` (36 bits),
  ``v_l = MULU(e_l, e_l, 8)`` (44 bits). An arm whose magnitude is below
  ``MAG_MIN`` gets ``v = 0``.
* W3: ``S = v_s + v_m + v_l``, 45 bits.
* W4: ``z`` = number of leading zeros of ``S`` in 45 bits (45 when ``S = 0``).
  ``S``, ``v_s`` and ``v_m`` are shifted left by ``min(z, 44)`` within 45 bits.
  ``x = S'[44:29]`` (16 bits, Q1.15, in [1, 2)), ``n_s = v_s'[44:27]`` and
  ``n_m = v_m'[44:27]`` (18 bits, Q1.17).
* W5: seed ``y0 = SEED[x[14:8]]`` with
  ``SEED[j] = round(2^23 / (128 + j + 0.5))`` for ``j = 0 .. 127`` (16 bits,
  Q0.16, the reciprocal at the middle of each interval);
  ``t0 = MULU(x, y0, 14)``, 18 bits (Q1.17, close to 1.0).
* W6: ``t1 = 2^18 - t0`` (18 bits, Q1.17, ``2 - x y0``);
  ``y1 = MULU(y0, t1, 17)`` kept to 16 bits (Q0.16, one Newton step).
* W7: ``w_s = MULU(n_s, y1, 17)`` and ``w_m = MULU(n_m, y1, 17)``, each 17 bits
  (Q1.16). When ``S = 0``, ``w_s = w_m = 0``.
* W8: the weights are registered for the combiner.

A Newton step for the reciprocal approaches ``1 / x`` from below, but a
faithfully rounded product can round up, so ``y1`` can exceed ``1 / x`` by a
unit. The largest ``y1`` is 65,535, each weight fits 17 bits, and the sum of
the weights lies within four units of 1.0 (the model checks this over every
``x``).

Combiner
~~~~~~~~

``lin_combine`` forms the phase axis word
``P = R_l + w_s (B_s - R_l) + w_m (C_m - R_l)``:

* C1: ``d_s = B_s - R_l``, ``d_m = C_m - R_l`` (32 bits).
* C2: ``f_s = MULS(d_s, w_s, 16)`` and ``f_m = MULS(d_m, w_m, 16)``, each kept
  to 32 bits.
* C3: ``P = R_l + f_s + f_m`` (32 bits).

Weighting only the differences between arms keeps the weight rounding away
from the full axis value, so a 16-bit weight error costs at most about
2^-16 of the arm difference, not of the axis.

Measurement delay line and write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lin_meas_delay`` delays the measurement sample by the same number of stages
as the phase path, each stage gated by its sample's valid bit. The phase word
``P`` and the measurement word ``{sext16(I), sext16(Q)}`` of sample n are
registered together and written in the same cycle at address n of the write
bank (macro ``even`` or ``odd`` by ``n[0]``, macro address ``n[9:1]``).

Write-side latency
~~~~~~~~~~~~~~~~~~

Counted in clock cycles from the edge at which the input register captures a
sample (edge 1) to the edge at which the SRAMs write its words (edge 23):

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - edges
   * - input register
     - 1
     - 1
   * - CORDIC fold and 8 stages of two iterations
     - 9
     - 2 to 10
   * - weights W1 to W8; unwrap (W1) and resolution R1 to R4 (W2 to W5)
       beside them
     - 8
     - 11 to 18
   * - combiner C1 to C3
     - 3
     - 19 to 21
   * - write register
     - 1
     - 22
   * - SRAM write
     - 1
     - 23
   * - total
     - 22
     -

The limit is 28 cycles, so 6 are spare. Each stage's data registers are
clock-gated by the valid bit of the sample entering it, and the valid bits
themselves run on the free clock, so the pipeline drains in exactly 22 cycles
whatever ``adc_valid`` does afterwards.

Sweep errors
~~~~~~~~~~~~

Each rule sets a sticky bit in ``STATUS`` and counts in a saturating 16-bit
counter.

.. list-table::
   :header-rows: 1

   * - case
     - action
     - status bit
   * - sweep start before sample 1,023 of the running sweep
     - the partial sweep is discarded, the new one starts
     - ``SHORT_SWEEP``
   * - valid samples after sample 1,023, before the next sweep start
     - dropped; counted once per sweep
     - ``EXTRA_SAMPLES``
   * - any arm's magnitude below ``MAG_MIN`` at sample 0
     - the bit and the counter act at sample 0; the sweep is discarded at
       completion
     - ``START_FADE``
   * - sweep complete while the resampler still holds the read bank
     - the sweep is discarded (overrun); the write bank is reused
     - ``OVERRUN``

A weak sample 0 has no earlier difference to repeat, and every later unwrapped
phase is referenced to it, so a sweep that starts faded is discarded rather
than resolved against a wrong origin. Valid samples before the first sweep
start after reset are dropped without a status bit. The fade and range bits are
set by every accepted sample, also in a sweep that is later discarded.

Buffers
-------

``lin_buffer`` owns two banks. Each bank holds a phase array and a measurement
array of 1,024 x 32, each built from two ``RM_IHPSG13_1P_512x32_c2_bm_bist``
macros interleaved by address bit 0 (instances ``u_bank{0,1}_{phase,meas}_{even,odd}``
inside ``lin_buffer``). A read returns samples 2a and 2a + 1 of both arrays in
one cycle.

The write side writes only the write bank, and the resampler reads only the
read bank, so each single-port macro has one owner at a time. The macro's read
data leave the wrapper ``lin_sram_512x32`` through a register placed at the
pins, so a read address registered at edge t gives data at the wrapper output
after edge t + 2.

Swap. In the cycle in which the phase word of sample 1,023 is written:

* if the sweep is marked ``START_FADE``, it is discarded;
* else if the read bank is released, the banks swap and a frame start is
  requested;
* else the sweep is discarded as an overrun.

After reset bank 0 is the write bank and the read bank counts as released.

Frame start and release form a handshake on the free clock. The buffer holds
the start request until the resampler acknowledges it, and the resampler
signals release once per frame, after the walk has read its last sample. A
stalled resampler therefore never misses a start, and a release can't free a
bank that a later frame reads.

Resampler
---------

The resampler takes ``GRID_OFFSET``, ``GRID_STEP`` and ``OUT_LEN`` at frame
start. ``N = 1,024``. The grid targets are ``T_0 = GRID_OFFSET`` and
``T_(k+1) = T_k + GRID_STEP`` (32 bits, wrapping), for ``k = 0 .. L - 1``,
where ``L`` is ``OUT_LEN`` taken as 1 when 0 and as 1,024 when above 1,024.

Prefetch
~~~~~~~~

``lin_prefetch`` reads the read bank in address order, one even/odd pair per
cycle, into a FIFO, limited by a count of the FIFO's free entries less the
reads in flight. No SRAM read is inside the walk loop.

Walk
~~~~

``lin_walk`` holds the window index ``i`` (starting at 0) and the target
``T_k``. For window positions beyond ``N - 1``, a comparison ``T < P[x]`` is
taken as true. In each cycle in which the window holds the samples it needs:

* ``T_k < P[i+1]``: emit output k at ``j = i``.
* else ``T_k < P[i+2]``: emit at ``j = i + 1``.
* else ``T_k < P[i+3]``: emit at ``j = i + 2``.
* else advance ``i`` by 2 and emit nothing.

An emit waits as "Output FIFO" describes, and an advance never waits. On an
emit, ``j`` is limited to ``N - 2``, then ``i`` becomes ``j``, ``k`` advances
and ``T`` advances by ``GRID_STEP``. Comparisons are signed 32-bit.
The walk is registers, three comparators and a shift select, and it closes in
one cycle. It advances at most two samples per cycle, so one output per cycle
holds whenever each grid step spans at most two input samples.

The walk releases the read bank in the cycle after it emits output ``L - 1``.
The outputs still in the interpolation pipeline drain into the next frame.

Fraction
~~~~~~~~

``lin_frac`` computes, with ``num = T_k - P[j]`` and ``den = P[j+1] - P[j]``
(signed 32-bit):

* ``den <= 0`` or ``num < 0``: ``mu = 0``.
* ``num >= den``: ``mu = 65,535``.
* else ``mu = floor(num * 2^16 / den)``, by restoring division, one quotient
  bit per stage and two stages per cycle.

Lagrange weights
~~~~~~~~~~~~~~~~

With ``TAPS`` taps, ``LO = (TAPS - 1) div 2``, the nodes are
``x_m = m - LO`` for ``m = 0 .. TAPS - 1``. ``lin_lagrange`` computes
``L_m = C_m * prod over n != m of (mu - x_n)`` in signed Q8.16 (24 bits):

* ``f_n = mu - x_n * 2^16`` (exact).
* Prefix products ``pre_1 = f_0`` and ``pre_m = MULSS(pre_(m-1), f_(m-1), 16)``
  for ``m >= 2``; suffix products ``suf_(TAPS-2) = f_(TAPS-1)`` and
  ``suf_m = MULSS(suf_(m+1), f_(m+1), 16)`` for ``m <= TAPS - 3``.
* ``g_0 = suf_0``, ``g_(TAPS-1) = pre_(TAPS-1)``, and
  ``g_m = MULSS(pre_m, suf_m, 16)`` otherwise.
* ``L_m = MULSS(g_m, C_m, 16)`` with the constant
  ``C_m = round(2^16 / prod over n != m of (x_m - x_n))`` (24 bits).

For ``TAPS = 2`` the weights are ``g_0 = f_1``, ``g_1 = f_0``. All products
are kept to 24 bits.

Interpolation
~~~~~~~~~~~~~

Tap m reads the measurement sample at ``j + x_m``, clamped to ``[0, N - 1]``.
``lin_interp`` forms, for I and for Q, the exact sum
``s = sum over m of L_m * M[j + x_m]`` and the output
``sat16((s + 2^11) >>> 12)``, saturated to ``[-32768, 32767]``. The word on
``fft_data`` is ``{I, Q}``.

Targets outside the samples that the taps need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One rule covers every edge case. The tap indices are clamped to ``[0, N-1]``,
``j`` is limited to ``N - 2`` and ``mu`` to ``[0, 65535]``, as above.
``STATUS.GRID_RANGE`` is set for an output in which any of these limits acted.

Output FIFO
~~~~~~~~~~~

``lin_out_fifo`` holds the output words and ``fft_last``. The walk emits only
while the FIFO's free entries exceed the outputs in flight, so no word is lost
or repeated under any ``fft_ready`` pattern. ``fft_valid`` and ``fft_data``
hold while ``fft_ready`` is low.

Frame budget
~~~~~~~~~~~~

Back-to-back sweeps complete every 1,088 cycles (1,024 samples and the
64-cycle retrace). The resampler must release its bank within that time, or
the next sweep is discarded as an overrun. Counted from the swap, the walk
needs:

* a start-up of ``S_0`` cycles for the handshake, the first SRAM reads and the
  window fill;
* a lead-in of one cycle for each two samples below ``T_0``;
* ``L`` cycles of output, one per cycle while ``fft_ready`` allows;
* the cycles in which an emit waits on the output FIFO.

The values of ``S_0``, the largest ``GRID_OFFSET`` that keeps
``L = 1,024`` frames free of overruns and the tolerated ``fft_ready`` stall
are stated in the interface specification under "Frame budget". The path from
the walk's emit decision to ``fft_valid`` takes ``12 + TAPS - 1`` cycles (the
walk's emit register, division 8, Lagrange weights ``TAPS - 1``, interpolation
2 and the output FIFO's port register), and the output FIFO holds 34 words (33
entries and the port register).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - capture, shift
   * - ``clk``
     - port ``clk``
     - 8.695 ns
     - 40 ns
   * - ``clk_axi``
     - output of the divider's clock gate, edges 1, 2 and 5 of ``clk``
     - 17.39 ns
     - not defined; ``test_mode`` opens the gate
   * - ``s_axi_aclk``
     - ``clk_axi`` forwarded on the output port
     - 17.39 ns
     - as ``clk_axi``

``lin_clock_divider`` is one ``sg13g2_slgcp_1`` clock gate on ``clk`` whose
enable toggles every cycle, with ``test_mode`` on its test enable. Every clock
crossing between ``clk`` and ``clk_axi`` is synchronous and timed as such.
Status bits and counters live in the ``clk`` domain, where the AXI side reads
them. A write-one-to-clear or a counter clear reaches the core as a request
that is high for one ``clk_axi`` cycle, and the core acts on its rising edge,
so it acts exactly once.

``rst_n`` reset sequence:

#. ``rst_n`` passes through a two-flop synchronizer on ``clk`` (assertion and
   release both synchronous).
#. The synchronized request stops the divider through its enable, which is a
   timed path.
#. Two ``clk`` cycles later the core reset asserts. No ``clk_axi`` edge occurs
   from then until the divider restarts, so the AXI domain, and the SoC's
   master on ``s_axi_aclk``, never see a shortened clock pulse or a status
   value that the reset clears half way.
#. On release the divider restarts one cycle after the synchronized request
   releases, and the core leaves reset one cycle later.

``s_axi_aresetn`` passes through a two-flop ``lin_reset_sync`` on ``clk_axi``
(asynchronous assertion, synchronous release). Its output ``axi_rst_n`` clears
the response and read registers, so ``s_axi_bvalid`` and ``s_axi_rvalid`` fall
with the pin, and it holds every ready low. A second two-flop
``lin_reset_sync`` behind it, synchronous in assertion and release, gives
``axi_sync_rst_n`` two ``clk_axi`` edges later. That is the synchronous reset of
everything the core or the write path reads: the held write address, data and
strobes, the configuration registers and their clock gate, the clear requests
and ``irq``. The pin therefore reaches those registers only at a ``clk_axi``
edge, and every path from them into the core is timed. The configuration
registers take their reset values at the third ``s_axi_aclk`` edge after the
pin falls, so a sweep start or frame start up to that edge latches the old
values. The three synchronizers are bypassed while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - keeps
     - minimum length
   * - ``rst_n``
     - core: write side, buffers' control, resampler, status, counters; the
       divider
     - AXI domain: configuration registers, AXI handshake state; SRAM contents
     - 8 ``clk`` cycles
   * - ``s_axi_aresetn``
     - AXI domain: configuration registers to their reset values at the
       third ``s_axi_aclk`` edge, AXI handshake state
     - the core, which finishes its sweep and frame with the configuration it
       latched
     - 4 ``s_axi_aclk`` edges

``rst_n`` stops ``s_axi_aclk`` while it is asserted, so a transfer on the AXI
port is frozen and completes after the clock restarts. At power-up
``s_axi_aresetn`` must stay asserted for at least 4 ``s_axi_aclk`` edges after
``rst_n`` is released, so that the SoC's master sees clock edges during its own
reset. The configuration is unknown until the third of those edges, 8 ``clk``
cycles after the release, so the first sweep start must not be sampled before
the ninth ``clk`` edge after ``rst_n`` rises. No port accepts a transfer
while the logic behind it is in reset: ``fft_valid`` is low during ``rst_n``,
and every AXI ready is low while the AXI domain is in reset.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - mission clocks
   * - capture
     - 1
     - 0
     - stuck-at capture at 25 MHz
   * - shift
     - 1
     - 1
     - scan shift at 25 MHz

Every flop is an ``sg13g2_sdfrbp_1``, stitched by placement into 8 chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. The macros are outside the chains, and
no chain ends on the first stage of a reset synchronizer. Functional clock
gates take ``scan_en`` on their test enable, so every flop shifts. In the RTL
``scan_out`` is driven low; the chains are stitched in the layout.

Size
----

The planning estimate was about 31,000 instances with four interpolator
taps. The full-size RTL did not come near it. We set ``TAPS = 2``, the bottom
of its range of 2 to 6, and the planned size is now about 130,000 logic
cells, four times the estimate. The ceiling given to sign-off's size check
is 260,000 cells, twice that figure. Sign-off counts 128,040 logic cells
(buffers and ties aside) in the synthesized netlist of the frozen RTL (runs
R1 and R3).

The cause lies in the write side's arithmetic and in the fraction stage's
divider. Cells by unit in the placed database of run P3 (``TAPS = 2``, counted
by scripts/cells_by_unit.tcl, placement's repair buffers included):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what the cells build
   * - ``u_weights``
     - 27,637
     - nine truncated multipliers, two of them squarers, the reciprocal and
       the normalization
   * - ``u_resolve``
     - 21,956
     - three 32 x 24 truncated multipliers, about 6,400 cells each
   * - ``u_arm_s``, ``u_arm_m``, ``u_arm_l``
     - 32,702
     - 16 CORDIC iterations on 18-bit vectors, about 10,700 cells per arm;
       the IHP kit has no full-adder cell, so every adder is built from
       simple gates
   * - ``u_resampler/u_frac``
     - 13,538
     - 16 restoring division steps on 33 bits
   * - ``u_combine``
     - 11,426
     - two 32 x 17 truncated multipliers
   * - ``u_resampler/u_interp``
     - 9,395
     - the taps' complex products
   * - every other unit
     - 18,736
     - input register, delay line, buffers' control, prefetch, walk,
       Lagrange weights, output FIFO, AXI registers, status, top level
   * - total
     - 135,390
     -

The first five rows hold about 107,000 cells, 79% of the total. The taps are
no longer a large part. At ``TAPS = 4`` (run P1) the interpolator took 30,169
cells and the Lagrange weights 25,003, against 9,395 and 772 at
``TAPS = 2``. Every unit in the table is arithmetic that this specification
calls for, at the widths it states. Nothing is cut from the function to meet
the estimate, and no cells are added to reach a figure.

Floorplan
---------

The block is flat. The core is a 2:1 rectangle sized so that the cells of the
netlist entering the floorplan (ABC's buffers removed, scan flops included)
and the eight macros fill 52% of it:

``core area = (cell area + 8 x 79,720 um2) / 0.52``, ``width = 2 x height``,

with the height rounded to whole 3.78 um rows and the width to the 0.48 um
site. For the TAPS = 2 netlist of run P3 the cell area is 1,615,613 um2, so
the core is 2,940.96 x 1,470.42 um (4.32 mm2), with margins of 15.36 um east
and west and 7.56 um north and south to the die.

.. code-block:: text

   north: AXI pins (west part)    bank 0: P even | P odd | M even | M odd   (R0, pins face south)
   west:  ADC pins                ------------------------------------------------ east: FFT pins
          write side: input       band: buffer control, prefetch, walk, fraction,
          register, arms,         interpolation, output FIFO
          resolution, weights
   south: clk at the SW corner,   bank 1: P even | P odd | M even | M odd   (MX, pins face north)
          rst_n, test pins

* The macro rows sit flush with the north and south core edges, 4.8 um apart
  within a row, with a 40 um hard keep-out in front of their pins.
* The rows start at the x that leaves the write side (input register, arms,
  delay line, resolution and weights) a full-height region at the same density
  as the band: 1,095.84 um for P3.
* ADC pins are on the west edge and FFT pins on the east edge, both within the
  band's height; AXI pins and ``irq`` on the north edge and the reset and test
  pins on the south edge, over the write side; ``clk`` at the south-west
  corner.
* The walk and the prefetch are placed in one region under bank 0, centred on
  the gap between the phase arrays and the measurement arrays, 450 um wide and
  as deep as their cells need at a density of 0.60 (about 400 um). Left free,
  the placer put the phase window under the phase arrays and the measurement
  window about 1,000 um east under the measurement arrays, and the shift
  selects between the two halves set the worst paths up to release 1.0. The
  fraction stage needs no region of its own. It follows the walk's outputs and
  is placed right beside the region (runs/p4-p5-walk-region.rst).

Clock structure
---------------

``clk`` enters at the south-west corner. The trunk runs north along the west
edge to the middle of the core, east to its centre, and then through an H of
three levels to eight taps, one at the centre of each eighth of the core (a
column of 735 um by half the core's height). Every path from the pin to a tap
has the same length and seven ``sg13g2_buf_16`` buffers, placed by script at
most 800 um apart, so the taps are balanced by construction. The trunk's nets
carry a double-width, double-spacing rule.

The trunk was planned on Metal5 and TopMetal1. It is routed where the global
router puts it, on Metal2 and Metal3, for three reasons:

* Metal2 to Metal5 have the same sheet resistance in this kit (0.103 ohm per
  square), and the capacitance that we fitted to the kit's extraction is
  0.163 fF/um on Metal3 and 0.174 fF/um on Metal5. Only TopMetal1 would lower
  the trunk's resistance.
* The wire is a small part of the trunk's delay. A 740 um run at the rule's
  double width has about 190 ohm and 130 fF, or about 12 ps of Elmore delay,
  against 0.13 to 0.22 ns for the ``sg13g2_buf_16`` that drives it. In run R4,
  sign-off's clock path from ``clk`` to a tap takes 1.29 ns at the slow corner,
  almost all of it in the seven buffers.
* TopMetal1 does not hold the trunk under its rule. OpenROAD's clock layer
  range applies to every clock net that drives no register, so for the trial
  only the trunk's nets kept the clock type (scripts/trunk_layers.tcl). With
  Metal5 to TopMetal1 (run G1), global routing stayed in overflow and dropped
  the rule on one or two trunk nets after each 30 rounds; we stopped it after
  six of the 21. With Metal4 to TopMetal1 (run G2) it routed without overflow, but on
  Metal4 and Metal5 only, with nothing on TopMetal1, which by the first point
  gains no delay.

Insertion delay and skew are measured on every routed run against the limits
of 2.7 ns and 0.6 ns (runs/index.rst).

Each sink of ``clk`` goes to the tap of its eighth. The 126 functional clock
gates hang on the tap. The 606 flops without a gate and the eight SRAM clock
pins hang behind two ``sg13g2_buf_2`` at the tap, which stand in for a gate's
delay. The divider's gate takes its clock from a branch off the west run
instead, because the AXI registers sit one gate deeper than the core's (behind
the divider and the configuration gate). Its ungated flops get a balance chain
of their own.

We build the tree below the taps by script rather than with OpenROAD's tree
builder. The builder's binary trees put up to five buffer levels under a large
gate and two under a small one, and left the gated flops 0.7 ns apart at the
slow corner. Every net of our tree has the same levels:

* one ``sg13g2_buf_16`` level from each tap to its gates and its balance
  chain;
* below every gate and balance chain, one ``sg13g2_buf_8`` root beside it
  (a gate's ``GCLK`` that drove eight buffers directly took 2.6 ns);
* then as many ``sg13g2_buf_16`` levels as the largest gated net needs (one for
  up to 64 sinks, two up to 512), ending on ``sg13g2_buf_8`` leaves of at most
  8 sinks, the kit's fanout limit.

A level cuts the loads into groups of at most 8 by halving along the wider
spread, and places a buffer at each group's centre. A second session then
times the tree at the slow corner with placement parasitics and brings each
root (gate or balance chain) to the latest root's mean arrival, by chains of
``sg13g2_buf_2`` ahead of its clock pin, in two rounds. The AXI domain's two
roots are balanced first, then the domain as a whole from the divider's pin.

``s_axi_aclk`` leaves through the north edge from a buffer on a leaf net of the
``clk_axi`` tree, so it reaches its port at the AXI registers' own latency plus
that buffer. The limits are 2.7 ns of insertion delay and 0.6 ns of skew, over
every flop and the eight SRAM clock pins, at each corner.

Power grid and IR feed points
-----------------------------

* Metal1 rails along the rows.
* Metal5 straps east-west, 2.2 um wide at a 30.24 um pitch.
* TopMetal1 straps north-south, 4.0 um wide at a 75.6 um pitch; these are the
  block's supply pins.
* Over each SRAM a Metal5 grid at a 15.12 um pitch joins the macro's Metal4
  ``VDD!``, ``VDDARRAY!`` and ``VSS!`` to the TopMetal1 straps.
* TopMetal2 stays empty for the SoC grid.

Integration assumption for the drop: the SoC feeds the block from TopMetal2
straps running east-west, a VDD and VSS pair every 150 um, so the feed points
are the crossings of those straps with the block's TopMetal1 straps. The static
drop limit is 3% per rail at the block level.
