=====================================================
Sevillana-HCA hydrometeor classification unit: plan
=====================================================

The HCA unit sits between the moment estimator and the product formatter of the
X-band dual-polarization radar processor. It takes one gate record a cycle,
computes the radar moments, unwraps and filters the differential phase along
range, stores each ray in a double-buffered ray buffer, and then walks the
stored ray from the far gate inwards to correct attenuation and classify every
gate. Classified gates leave for the formatter in reverse range order, far gate
first, each carrying its gate index.

Everything except the AHB host interface runs on ``clk_core`` at 80 MHz. The
block is implemented flat as one level, ``hca``, in sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports and registers are given in
the interface specification. This document fixes the
function bit by bit, so that the reference model and the RTL can be compared
on every bit of ``fmt_data``.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input
     - ``hca_est_in``
     - skid buffer, gate index, ray end, ray number, admission
   * - Moments
     - ``hca_moments``, ``hca_log2`` (x4), ``hca_cordic``
     - log converters, vectoring CORDIC, Z, Zdr, rhoHV
   * - Unwrap
     - ``hca_unwrap``
     - PhiDP unwrapped along range
   * - Texture
     - ``hca_texture`` (x2)
     - texture of Z and of unwrapped PhiDP over 5 gates
   * - Phase filter
     - ``hca_phase_filter`` (x FILTER_ITERATIONS)
     - 21-tap range FIR and replacement of outlying gates
   * - KDP
     - ``hca_kdp``
     - range derivative of the filtered PhiDP over 11 gates
   * - ZPHI forward
     - ``hca_zphi_fwd``
     - rain flag, reflectivity term, rain segment, per-ray ZPHI constants
   * - Ray buffer
     - ``hca_ray_buffer``, ``hca_secded_enc``, ``hca_secded_dec``, ``hca_sram`` (x6)
     - two halves of three SRAMs, (32,26) SEC-DED words, half control
   * - ZPHI backward
     - ``hca_zphi_bwd``
     - reflectivity integral, specific attenuation, PIA, corrected Z and Zdr
   * - Classifier
     - ``hca_classifier``, ``hca_sram`` (x3)
     - feature quantization, table reads, class sums, argmax
   * - Output
     - ``hca_fmt_out``
     - output record and skid buffer
   * - Host
     - ``hca_ahb_slave``, ``hca_regs``, ``hca_cdc_*``, ``hca_sync``, ``hca_reset_sync``
     - AHB-Lite slave, registers, configuration commit, table access, status
   * - Clock gates
     - ``hca_clock_gate``
     - wrapper of ``sky130_fd_sc_hd__sdlclkp``, opened by ``scan_en``

FILTER_ITERATIONS (2 to 4) sets the number of phase-filter iterations. It is the
block's sizing parameter and does not change throughput. It is 2, the lowest
value accepted. The planned size of about 38,000 cells was an estimate: at 2
iterations the block synthesizes to 53,226 cells and 444,505 um2 (runs/freeze.rst).
The phase filters take 113,000 um2 of that, the classifier 77,000 um2, the
moments 61,000 um2, the backward pass 42,000 um2 and the KDP stage 32,000 um2,
by an assignment of cells to units by module path and nearest named register
(``flow/units.tcl`` at commit 0b5f46f).

Number formats
==============

All arithmetic is on two's complement integers. ``>>`` on a signed value is an
arithmetic shift (rounds towards minus infinity). ``sat_n(x)`` clamps a signed
value to ``[-2^(n-1), 2^(n-1)-1]``, and ``usat_n(x)`` clamps to ``[0, 2^n-1]``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - Z, corrected Z
     - signed 12 bits
     - 1/16 dB (dBZ)
   * - Zdr, corrected Zdr
     - signed 10 bits
     - 1/16 dB
   * - rhoHV
     - unsigned 8 bits
     - 1/256 (255 stands for 1.0)
   * - PHI (wrapped phase)
     - unsigned 12 bits
     - 1/4096 of a circle (0.0879 degrees)
   * - PhiDP, unwrapped and filtered
     - signed 16 bits
     - 1/4096 of a circle
   * - KDP
     - signed 12 bits
     - 1/16 PHI LSB per gate, one-way
   * - texture of Z, of PhiDP
     - unsigned 9 bits
     - 1/16 dB, PHI LSB
   * - reflectivity term T
     - unsigned 16 bits
     - linear, Za^b on the scale below
   * - PIA
     - unsigned 12 bits
     - 1/16 dB
   * - log values (``LOG2``)
     - unsigned 13 bits
     - 1/256 of an octave

Common functions
----------------

``LOG2(x, W)`` for an unsigned ``W``-bit ``x`` (``W`` at most 27) is a
piecewise-linear logarithm with a 16-entry correction:

- if ``x = 0`` the result is 0
- otherwise ``k`` is the position of the most significant one (0 to W-1), and
  ``f`` is the 8 bits that follow it, ``f = ((x << (31 - k)) >> 23) & 255``
  computed on 32 bits, so that bits below bit 0 read as zero
- the result is ``(k << 8) + f + CORR[f >> 4]``

with ``CORR = {3, 9, 14, 17, 20, 21, 22, 22, 21, 20, 18, 16, 13, 10, 6, 2}``,
which is ``round(256 * (log2(1 + (i + 0.5)/16) - (i + 0.5)/16))``.

``EXP2(e, M)`` for a non-negative ``e`` in 1/256 octave is the inverse
piecewise-linear step without correction, saturated to ``M`` bits:
``n = e >> 8``, ``f = e & 255``; if ``n >= M`` the result is ``2^M - 1``,
otherwise it is ``usat_M(((256 + f) << n) >> 8)``. A negative ``e`` gives 0.

``DB(L) = (L * 771) >> 12`` turns a ``LOG2`` value into 1/16 dB
(10 log10 2 = 3.0103 dB per octave, times 16/256, times 4096, is 770.6).

Data flow
=========

Input and gate index
--------------------

A gate is accepted on a cycle with ``est_valid`` and ``est_ready`` both high.
The first gate after reset, and the first after a ray's last gate, has gate
index 0, and each further gate of the ray takes the next index. A ray ends
with the gate that carries ``est_last``, or with its 512th gate (index 511),
whichever comes first. After a 512th gate without ``est_last`` the next gate
starts a new ray. Each ray takes the ray number (0 to 3, counting rays modulo
4 from reset) and the configuration bank that was active in the cycle before
its first gate is accepted (see Configuration), and keeps both to its last
output. Rays alternate between the
ray-buffer halves, ray number 0 and 2 in half A, 1 and 3 in half B.

The input data fields are ``PH = est_data[23:0]`` and ``PV = est_data[47:24]``
(unsigned powers), ``RE = est_data[71:48]`` and ``IM = est_data[95:72]``
(signed covariance). ``r = g + 1`` for gate index ``g``. A gate is data-valid
(``dv = 1``) when ``PH`` and ``PV`` are both non-zero.

Moments
-------

::

   LH = LOG2(PH, 24)    LV = LOG2(PV, 24)    LR = LOG2(r, 10)
   (M, PHI, SH) = CORDIC(RE, IM)
   LM = (M = 0) ? 0 : LOG2(M, 18) + (SH << 8)

   Z   = sat_12(DB(LH) + 2 * DB(LR) + Z_CAL)
   Zdr = sat_10(DB(LH) - DB(LV) + ZDR_CAL)

rhoHV is a log-domain ratio. With ``d = ((LH + LV) >> 1) - (LM - 184)``
computed as a signed value (184 is 256 log2 of the CORDIC gain 1.64676):

- if ``M = 0`` then ``rho = 0``
- else if ``d <= 0`` then ``rho = 255``
- else, with ``n = d >> 8`` and ``f = d & 255``, ``rho = 0`` if ``n >= 9``,
  otherwise ``rho = min(255, (512 - f) >> (n + 1))``.

``Z_CAL`` (signed 12 bits) and ``ZDR_CAL`` (signed 8 bits) are configuration
fields.

CORDIC
------

The covariance is first normalized, so that the CORDIC works on 16
significant bits whatever the signal level:

- ``u = |RE| | |IM|`` (bitwise OR of the magnitudes, 24 bits unsigned, with
  ``|-2^23| = 2^23``), ``k`` the position of its most significant one (0 when
  ``u = 0``), and ``SH = max(0, k - 14)``
- ``xn = RE >> SH`` and ``yn = IM >> SH`` (arithmetic shifts), which lie in
  ``[-2^15, 2^15)``

The vectoring CORDIC then runs 16 iterations on 18-bit signed ``x`` and ``y``
and a 16-bit angle ``z`` (2^16 per circle, arithmetic modulo 2^16):

- pre-rotation: if ``xn < 0`` then ``x = -xn``, ``y = -yn``, ``z = 2^15``;
  otherwise ``x = xn``, ``y = yn``, ``z = 0`` (both sign-extended to 18 bits)
- iteration ``i`` = 0 to 15: if ``y >= 0`` then ``x' = x + (y >> i)``,
  ``y' = y - (x >> i)``, ``z' = z + ATAN[i]``; else ``x' = x - (y >> i)``,
  ``y' = y + (x >> i)``, ``z' = z - ATAN[i]``
- ``M = x`` after iteration 15 (``usat_18``), and
  ``PHI = ((z + 8) >> 4) & 4095`` on the unsigned 16-bit ``z``

``ATAN[i] = round(atan(2^-i) * 2^16 / (2 pi))`` = {8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0}.

The plan's first estimate had 20 iterations on the full 24-bit input. With the
input normalized to 16 bits, iterations beyond the sixteenth shift ``y`` to
nothing and add no accuracy, and the narrower adders save more than a third of
the moment unit's cells. The RTL runs two iterations a pipeline stage.

Unwrap
------

PhiDP is unwrapped along range against a running reference ``ref``
(signed 16 bits). For gate 0 of a ray, ``PHIU = PHI`` and ``ref = PHI``. For
every later gate:

::

   delta = (PHI - ref) & 4095;  if delta >= 2048: delta = delta - 4096
   PHIU  = sat_16(ref + delta)
   ref   = PHIU   if rho >= UNWRAP_RHO, else unchanged

so noisy gates do not move the reference. ``UNWRAP_RHO`` (8 bits) is a
configuration field.

Windows along range
-------------------

Texture, phase filter and KDP work on windows of gates around a centre gate
``g``. A tap at offset ``j`` belongs to the window when it holds a valid gate
whose index is exactly ``g + j``. Because a ray's gates always stand
contiguously in the pipeline, this excludes empty slots, the other rays'
gates, and positions beyond either end of the ray. Each filter states below
what stands in for an excluded tap.

Texture
-------

Over the 5-gate window ``j = -2 .. 2`` around ``g``, with ``X_j`` the tap value
and ``X_j = X_0`` for an excluded tap:

::

   texZ   = usat_9((|Z_-2 - Z_0| + |Z_-1 - Z_0| + |Z_1 - Z_0| + |Z_2 - Z_0|) >> 2)
   texPhi = usat_9(( same sum on PHIU ) >> 2)

Phase filter
------------

Each iteration ``k`` (0 to FILTER_ITERATIONS-1) takes PhiDP ``P`` (``PHIU`` for
the first) and gives the next. The 21-tap symmetric FIR has the coefficients
``h[|j|]`` = {24, 21, 20, 18, 16, 13, 11, 8, 5, 3, 1} for ``|j|`` = 0 to 10,
which sum to 256 (a cos^2 window). An excluded tap takes the centre value:

::

   s_j = P(g + j) if tap j is in the window, else P(g)
   y   = (sum over j = -10..10 of h[|j|] * s_j + 128) >> 8
   P'(g) = y     if |P(g) - y| > FILTER_THR[k]
   P'(g) = P(g)  otherwise

``FILTER_THR[0..3]`` (12 bits each) are configuration fields. The final output
is ``PHIF``.

KDP
---

Over the 11-gate window ``j = -5 .. 5`` of ``PHIF``, an excluded tap takes the
value of the tap next to it towards the centre (``s_0 = PHIF(g)``,
``s_j = s_(j-1)`` for an excluded ``j > 0`` and ``s_j = s_(j+1)`` for an
excluded ``j < 0``):

::

   KR  = sum over j = 1..5 of j * (s_j - s_-j)
   KDP = sat_12((KR * 75) >> 10)

The least-squares slope is ``KR / 110`` PHI LSB per gate, and ``75/1024``
approximates ``8/110``, which gives one-way KDP in 1/16 PHI LSB per gate.

Rain and reflectivity term
--------------------------

::

   rain = dv and Z >= RAIN_Z and rho >= RAIN_RHO
   p    = (Z * ZPHI_B) >> 6            (signed)
   T    = rain ? EXP2(p, 16) : 0

``T`` approximates ``Za^b``: with ``ZPHI_B = round(340.2 b)`` the exponent is
``0.1 b Z log2 10`` octaves. ``RAIN_Z`` (signed 12), ``RAIN_RHO`` (8) and
``ZPHI_B`` (10) are configuration fields.

Gate record
-----------

The 78-bit record written to the ray buffer for each gate:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - Z
   * - 21:12
     - Zdr
   * - 29:22
     - rhoHV
   * - 41:30
     - KDP
   * - 50:42
     - texZ
   * - 59:51
     - texPhi
   * - 75:60
     - T
   * - 76
     - rain
   * - 77
     - dv

Word ``w`` (0 to 2) of the record is bits ``26w+25 : 26w``, stored at address
``g`` of SRAM ``w`` of the ray's half.

SEC-DED code
------------

Every word is stored as a (32,26) Hsiao codeword, built as the SEC-DED
reference document, "Project: A SEC-DED Encoder and Decoder", section
"One Source for Every Matrix", builds its (72,64) code, scaled to six check
rows. The column of position ``j`` is a 6-bit number whose bit ``i`` is the
entry in row ``i``:

- positions 0 to 19: the 20 weight-3 columns in dictionary order of their row
  triples ({0,1,2}, {0,1,3}, ... {3,4,5}): 7, 11, 19, 35, 13, 21, 37, 25, 41, 49,
  14, 22, 38, 26, 42, 50, 28, 44, 52, 56
- positions 20 to 25: the six cyclic rotations of the weight-5 column with ones
  in rows 0 to 4: 31, 62, 61, 59, 55, 47
- positions 26 to 31: the check columns 1, 2, 4, 8, 16, 32

Data bit ``b`` is codeword bit ``b``, and check bit ``t`` (codeword bit
``26 + t``) is the XOR of the data bits whose column has a one in row ``t``.
The data masks are ``0x3d003ff``, ``0x3b0fc0f``, ``0x3771c71``,
``0x2fb6592``, ``0x1fdaaa4`` and ``0x3eed348``. Every row holds 16 ones.

The decoder forms the 6-bit syndrome, raises one match line for each data
column equal to it, and flips the data bit whose line rose. A word is corrected
when its syndrome equals one of the 32 columns, and uncorrectable when the
syndrome is nonzero and equals none of them (the no-match form). On an
uncorrectable word the data bits pass through as read.

The 32 columns are exactly the odd-weight 6-bit values, so a syndrome equals a
column when its weight is odd. Because every column has odd weight, that parity
is the XOR of all 32 codeword bits. The decoder therefore computes
``corrected = XOR of the codeword`` and
``uncorrectable = (syndrome != 0) and not corrected``, which is shallower than
an OR over the match lines behind the syndrome.

Error injection (interface specification, ``INJECT``) XORs the chosen masks into
the three codewords of one chosen gate index as they are written, for every ray
that runs under the configuration in which injection was committed.

ZPHI forward pass
-----------------

While a ray is written, the unit keeps ``r0`` and ``r1``, the first and last
gate index with ``rain = 1``, the filtered phase ``PHIF`` at each, and
``I0``, the sum of ``T`` over the ray (``usat_25``). When the ray's last record
has been written it derives the ray's ZPHI constants:

::

   dPhi = rain seen ? max(0, PHIF(r1) - PHIF(r0)) : 0
   PIAT = min(4095, (dPhi * ZPHI_ALPHA) >> 8)               total PIA, 1/16 dB
   E    = (PIAT * ZPHI_B) >> 6                              0.1 b PIA log2 10
   CM   = n >= 24 ? 2^24 - 1 : min(2^24 - 1, ((256 + f) << n) - 256)
                                                            n = E >> 8, f = E & 255
   LC   = LOG2(CM, 24)                                      log2(C) + 8 octaves
   ATT  = rain seen and CM != 0 and I0 != 0

``CM`` is ``C = 10^(0.1 b alpha dPhi) - 1`` times 256. ``ZPHI_ALPHA`` (8 bits,
``round(360 alpha)`` for alpha in dB per degree) is a configuration field.

ZPHI backward pass
------------------

The backward pass reads the ray from its last gate down to gate 0. With
``I(L) = 0`` and ``S(L) = 0`` for a ray of ``L`` gates and ``L0 = LOG2(I0, 25)``
for the ray, each gate ``g`` gives:

::

   I(g) = usat_25(I(g+1) + T(g))                             reflectivity integral from g out
   if ATT and T(g) != 0:
       LI = LOG2(I(g), 25)
       CN = EXP2(LI + LC - L0 + 512, 26)                     1024 C I(g) / I0
       D  = LOG2(1024 + CN, 27) - 2563                       log2(1 + C I(g) / I0), 1/256 octave
       SN = D > 0 ? EXP2(LOG2(D, 13) + ZPHI_KA - 135, 20) : 0
       S(g) = max(S(g+1), SN)
   else:
       S(g) = S(g+1)
   PIA(g) = ATT ? max(0, (PIAT << 8) - S(g)) >> 8 : 0
   Zc(g)  = sat_12(Z(g) + PIA(g))
   Zdrc(g) = sat_10(Zdr(g) + ((PIA(g) * ZDR_FRAC) >> 8))

The exponent sums are signed, and EXP2 of a negative value is 0. ``ZPHI_KA``
(12 bits) is ``round(256 log2(69.49 / b))``, the logarithm of the two-way
scale ``10/(b ln 10)`` in 1/16 dB, and the constant 135 is ``-256 log2(ln 2)``,
which turns ``D`` from octaves to natural logarithms. With ``D`` in 1/256 octave,
``S`` comes out in 1/4096 dB.
``LOG2(1024)`` is 2563, so ``D`` is 0 when ``CN`` is. ``LOG2`` falls by up to
3 where ``CORR`` steps down between segments, so ``SN`` can fall by a few LSB
from one gate to the next, and the maximum keeps ``S`` and ``PIA`` monotonic in
range. ``ZDR_FRAC`` (8 bits) is the fraction of PIA applied to Zdr, in 1/256.

``S(g)`` is twice the integral of the specific attenuation from ``g`` to the
far end of the rain segment, in 1/4096 dB. The integral has the closed form
``(10/b) log10(1 + C I(g)/I0)``, so ``S`` follows from ``I(g)`` at each gate and
no sum of per-gate terms is needed. ``PIA(g) = alpha dPhi - S(g)``, clamped at
zero. A gate beyond the rain cell has ``I = 0`` and gets the full ``PIAT``. A
gate in front of it has ``I(g) = I0``, where ``SN`` depends on ``PIAT``,
``ZPHI_B`` and ``ZPHI_KA`` alone, and gets ``PIAT`` less ``S``, the residual.
That residual is 0 at b = 0.78 (the reset values) while ``CM`` is below its
saturation (``E`` under 4096, that is ``b PIAT`` under 48.2 dB, or ``PIAT`` up
to 989), which the model's self-test checks for every such ``PIAT`` over a
spread of ``I0`` from 1 to ``2^25 - 1``. At other b the rounding of ``ZPHI_B``
and ``ZPHI_KA`` and the piecewise-linear ``LOG2`` and ``EXP2`` leave ``SN``
just under ``PIAT << 8`` at some ``PIAT``, and the residual is up to 8
(0.5 dB) for b from 0.6 to 1.0 below the saturation, reached at b from 0.7031
to 0.7040 (``ZPHI_B`` 239, ``ZPHI_KA`` 1696) and ``PIAT`` 1032. Those b give
326 pairs of ``ZPHI_B`` and ``ZPHI_KA``, up to three for one ``ZPHI_B``, and
``make zphi-front`` (model/zphi_front_sweep.sv) works out the residual of every
pair at every ``PIAT`` below the saturation. Held at the largest value so far,
``S(g)`` in front of the cell is never below the ``SN`` of ``I(g) = I0``, so
this residual bounds the PIA there, and a cell whose nearest gate holds enough
of ``I0`` reaches it. Beyond the saturation ``LC`` is capped, and the
residual grows with ``PIAT``. The ratio ``C I(g)/I0`` is formed in the log
domain, so ``C I`` never saturates. Inside the cell ``S`` carries the error of
the piecewise-linear ``LOG2`` and ``EXP2``.

The base revision uses a gate with an uncorrectable word as read, and flags it
in the output record only.

Classifier
----------

Six features address three membership-table SRAMs:

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
     - Table, port
   * - 0
     - Zc (signed 12)
     - table 0, port 0
   * - 1
     - Zdrc (signed 10)
     - table 0, port 1
   * - 2
     - rhoHV (unsigned 8)
     - table 1, port 0
   * - 3
     - KDP (signed 12)
     - table 1, port 1
   * - 4
     - texZ (unsigned 9)
     - table 2, port 0
   * - 5
     - texPhi (unsigned 9)
     - table 2, port 1

Feature ``f`` is quantized to an 8-bit table index with its configured offset
and shift:

::

   q_f = min(255, max(0, (value_f - QUANT_OFFSET[f]) >> QUANT_SHIFT[f]))

on 17-bit signed arithmetic (``QUANT_OFFSET`` signed 16 bits, ``QUANT_SHIFT``
0 to 15). Feature ``2t`` reads table ``t`` at word ``q``, and feature ``2t+1``
at word ``256 + q``. A table word holds eight 4-bit memberships, class ``c`` in
bits ``4c+3 : 4c``.

::

   sum_c = sum over f of WEIGHT[f][c] * m_f[c]              11 bits
   best  = the class with the largest sum_c, the lowest c on a tie
   class = 15 (unknown) if dv = 0 or sum_best < UNKNOWN_MIN, else best

The eight classes are 0 ground clutter, 1 biological scatterers, 2 drizzle,
3 rain, 4 heavy rain, 5 rain and hail, 6 graupel, 7 wet snow. Class 15 is
unknown. The forced-unknown input of the class stage is driven by ``dv = 0``
in the base revision.

Output record
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``fmt_data``
     - Field
   * - 3:0
     - class
   * - 12:4
     - gate index
   * - 24:13
     - corrected Z
   * - 34:25
     - corrected Zdr
   * - 42:35
     - rhoHV
   * - 54:43
     - KDP
   * - 66:55
     - PIA
   * - 74:67
     - confidence, ``sum_best[10:3]``
   * - 75
     - a word of the gate was corrected
   * - 76
     - a word of the gate was uncorrectable
   * - 77
     - rain
   * - 79:78
     - ray number

``fmt_last`` is high with gate 0, the ray's last output.

Pipeline and flow control
=========================

Forward pass
------------

The forward pass is a chain of pipeline slots from the input register to the
ray-buffer write stage. Each slot holds one gate or is empty, and carries the
gate's index, bank, ray number, and whether its ray has ended (its last gate
has been accepted). Slots advance by ray:

- a slot whose gate belongs to the ray still entering (its last gate not yet
  accepted) advances only on a cycle that accepts a gate
- every other slot advances every cycle, and the slot behind it becomes empty
  when it does not advance at the same time

A ray still entering therefore always stands contiguously at the head of the
pipeline, and an ``est_valid`` gap inside a ray leaves every window intact.
Empty slots appear only between rays, and a ray that ends drains to the ray
buffer without waiting for the next one (review findings R1 and case 1 of the
second review).

Ray-buffer halves
-----------------

A half is free, written, or being read. The write stage writes a ray's
records into its half at address ``g``. A half may be written again only when
every record of the ray that it holds has been read, and the far gate of that
ray has passed every backward stage that takes the ray's ZPHI constants. When a
record reaches the write stage and its half is not yet free, the whole forward
pass holds and ``est_ready`` falls on the next edge, while the input skid
buffer takes any gate accepted meanwhile, so no unread record is ever
overwritten (R3).

To keep such holds out of rays, the first gate of a ray is admitted only when
its half will be free by the time that gate can reach the write stage, as far
as the unit can tell without back-pressure. The estimator then sees the wait
between rays. Under output back-pressure the write-stage hold still applies
inside a ray.

The ZPHI constants of a ray are derived in the four cycles after its last
record is written and kept with the half. The backward pass starts a ray when
its constants are ready and the previous ray has been read.

Backward pass and classifier
----------------------------

The backward pass reads one gate a cycle, far gate first. Every SRAM read word
is captured on the first rising edge after the read, because read data arrives
after the falling edge. The backward stages that use a ray's ZPHI constants
take them when the ray's far gate passes and keep them until the next ray's far
gate. Configuration fields used after the forward pass are taken from the
ray's bank, which stays unchanged while any gate of the ray is in flight
(see configuration below).

Output back-pressure stops the backward pass and the classifier together.
While stopped, the SRAM reads in flight are repeated each cycle, so every read
word is still captured on its first rising edge. The output stage is a
two-entry skid buffer, so the stall is registered and ``fmt_ready`` reaches no
SRAM pin combinationally.

Latency and throughput
======================

.. list-table::
   :header-rows: 1

   * - Section
     - Cycles
   * - input skid buffer and head slot
     - 2
   * - moments (CORDIC dominates) and unwrap
     - 13
   * - texture (2 gates of look-ahead)
     - 4
   * - phase filter, per iteration (10 gates of look-ahead, 3 stages)
     - 13
   * - KDP (5 gates of look-ahead), rain, encode, write
     - 9
   * - ZPHI constants after the last write
     - 4
   * - backward pass: read, capture, decode, integral, S, PIA, correction
     - 13
   * - classifier: quantize, table read, capture, sums, argmax, output register
     - 7
   * - total with 2 iterations (3, 4)
     - 78 (91, 104)

The section figures are those of the RTL. The bench measures the whole path
at the ports (79 cycles with two iterations, bench run ``workload``).

- Latency: from the handshake of a ray's last input gate to the handshake of
  its first output gate, at most 128 cycles with ``fmt_ready`` held high.
- Gap: between two rays, ``est_ready`` is low for at most 16 cycles while
  ``est_valid`` is high.
- Stall: inside a ray, ``est_ready`` is never low while ``est_valid`` is high.

All three hold for every sequence of rays of equal length, for any length from
1 to 512 gates, with ``fmt_ready`` high. Outputs leave in ray order through one
port, so when a ray is ``D`` gates shorter than the ray before it, its first
gate cannot leave before the previous ray's last gate. Its latency then grows
by up to ``D`` cycles, to at most ``128 + D``, and the next ray's wait for a free
half grows by up to ``D`` cycles, to at most ``16 + D`` (R2). No design with one
in-order output avoids this.

Configuration
=============

The host programs configuration fields in the hclk domain and commits them.
The core keeps two banks of committed configuration. Each ray takes the bank
that was active in the cycle before its first gate is accepted, the bank whose
``RUN`` let ``est_ready`` rise, and uses it to its last output, so a ray always
runs under one configuration from end to end (R5).

A commit copies the host registers into the inactive bank and makes it active.
It waits until no ray in flight, from the input register to the output
register, uses the inactive bank, so a second commit cannot overwrite the bank
of a ray still running (case 3 of the second review). The host sees the commit
as pending until it completes.

After ``rst_core_n`` the core holds no configuration. ``est_ready`` stays low
until the first commit completes, and the status shows it (case 5 of the second
review). The unit starts a ray only under a bank whose ``RUN`` bit is set. A first
gate accepted in the cycle after a commit has made a bank with ``RUN`` 0 active
starts its ray under the bank before, and that ray is counted against it.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func / shift)
     - Domain
   * - ``clk_core``
     - 12.5 ns / 50 ns
     - everything except the host interface
   * - ``hclk``
     - 20 ns / 50 ns
     - AHB slave, registers, host side of the crossings

The clocks are asynchronous. Every crossing is a four-phase request and
acknowledge whose reset value means not acknowledged, and carries data held
stable from request to acknowledge. Three crossings run from host to core
(commit, table access, command) and one from core to host (status). Each
request and acknowledge passes a two-flop synchronizer (``hca_sync``).

Resets
------

- ``rst_core_n`` resets the core asynchronously and is released synchronously
  to ``clk_core`` by ``hca_reset_sync``. The SRAM address, data and control
  registers take no asynchronous reset: the macros are deselected through a
  synchronized reset, so a reset in mid-access cannot change an address or
  data pin inside the macro's setup window while a write is enabled (case 4 of
  the second review). A reset in mid-write damages at most the addressed word.
- ``hresetn`` resets the host interface directly, since AMBA releases it
  synchronously to ``hclk``, so a transfer in the first cycle after release is
  taken (R6). It does not reset the synchronizer that brings the host the
  core's state, which goes on sampling while ``hresetn`` is low.
- Each reset reaches its partner's half of every handshake through a
  synchronizer, as a synchronous clear. A pending access then ends with an
  AHB ERROR, and held data is taken only on a completed handshake, so either
  domain can be reset alone in mid-traffic (R7).

While ``rst_core_n`` is low, the unit accepts no gate, offers no output, and
answers host accesses that need the core with ERROR. A core reset clears the
committed configuration, the ray buffer state and the pipelines. While
``hresetn`` is low the core goes on with its committed configuration, and the
host registers return to their reset values. Each reset must last at least
three ``hclk`` periods (60 ns), so that the partner domain's synchronizer
sees it. The resets may come alone or together, at any time.

Modes and scan
--------------

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and both clocks run at 20 MHz. Full scan uses eight chains, seven on
``clk_core`` and one on ``hclk`` (``scan_in[7]`` to ``scan_out[7]``), so no
chain crosses a domain. The chains are stitched by location after placement.
Every clock gate opens on ``scan_en``, ``test_mode`` bypasses the reset
synchronizers, and every SRAM is deselected while ``scan_en`` is high, so that
shifting cannot write the tables.

ECO provisions
==============

The unit is delivered in two revisions. The base revision, ``hca``, is the
design described in the sections above. The ECO revision, ``hca_eco``, is the
base with one functional change, made on the routed base database with the
macros, pins and clock tree left as they are. Its RTL is the base RTL with the
patches in ``eco/`` applied to a copy. The two revisions differ only in how
they treat a gate with an uncorrectable word, and only in the backward pass,
the class stage and ``STATUS`` bit 13.

Uncorrectable gates
-------------------

A gate is uncorrectable when any of its three words decodes as uncorrectable
(SEC-DED code above) as the backward pass reads it. Each gate is read once, so
the flag ``U(g)`` is fixed per gate, and it is bit 76 of the gate's output
record in both revisions. The forward pass works on the records before they
are encoded, so ``I0``, ``PIAT``, ``LC``, ``ATT`` and the other ZPHI constants of
the ray are the same in both revisions.

In ``hca`` the gate is used as read, and ``U(g)`` shows only in its output
record.

In ``hca_eco`` the gate is withheld from attenuation correction. The backward
pass takes

::

   T'(g) = U(g) ? 0 : T(g)

in place of ``T(g)`` in every equation of the ZPHI backward pass, both in the
sum for ``I(g)`` and in the condition ``T(g) != 0``. For a withheld gate, as
for any gate with ``T(g) = 0``, this gives:

- ``I(g) = I(g+1)``, so its term is left out of the reflectivity integral
- ``S(g) = S(g+1)``, so its term is left out of the attenuation integral
- ``PIA(g)``, ``Zc(g)`` and ``Zdrc(g)`` from ``S(g+1)`` by the usual equations,
  with ``Z(g)`` and ``Zdr(g)`` as read

A withheld far gate gives ``I = 0`` and ``S = 0``. Gates between a withheld gate
and the radar see ``I`` and ``S`` without its term, so their ``PIA``, ``Zc`` and
``Zdrc`` may differ from those of ``hca``. Gates beyond it are the same. When
``ATT`` is 0, every ``PIA`` is 0 in both revisions and the corrected values do
not differ.

The class stage forces the unknown class for a withheld gate:

::

   class = 15 (unknown) if dv = 0 or U(g) = 1 or sum_best < UNKNOWN_MIN, else best

The table addresses, the class sums and the confidence ``sum_best[10:3]`` are
formed from the gate's own corrected values (features 0 and 1), as in ``hca``,
so for a withheld gate and the gates nearer the radar they may differ from
those of ``hca``.

Output record
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``fmt_data`` for a gate with ``U(g) = 1``
     - ``hca``
     - ``hca_eco``
   * - 3:0, class
     - from the sums, 15 if ``dv = 0`` or below ``UNKNOWN_MIN``
     - 15
   * - 24:13, 34:25, 66:55, 74:67, corrected Z and Zdr, PIA, confidence
     - with ``T(g)`` as read
     - with ``T'(g) = 0``
   * - 75, 76
     - corrected and uncorrectable flags
     - corrected and uncorrectable flags
   * - other fields
     - as read
     - as read

Gates with ``U(g) = 0`` keep the base fields, except the corrected values, class
and confidence of gates nearer the radar than a withheld gate of the same ray,
as above. The
order, timing and number of records are the same in both revisions.

Sticky status bit
-----------------

``STATUS`` bit 13 is ``ECC_WITHHELD`` (interface specification, ``STATUS``).
In ``hca`` it is reserved and reads 0. In ``hca_eco`` the core sets it on the
``clk_core`` edge on which a gate with ``U(g) = 1`` moves from the ray buffer's
decode register into the first backward stage, the edge on which
``ECC_CORRECTED`` sets for a corrected gate. The gate still has the ten
backward stages and the classifier ahead of it, so the bit is set before its
record is offered on ``fmt_data``. The status crossing carries the bit like
every other core status bit, and it shows in ``STATUS`` within 16 ``hclk``
cycles of that edge.

``COMMAND.CLEAR_STICKY`` clears ``ECC_CORRECTED`` and ``ECC_WITHHELD`` together
in one ``clk_core`` cycle. A withheld gate in that cycle wins, so the bit stays
1. ``rst_core_n`` clears the bit, and ``hresetn`` does not.

Implementation
--------------

The base revision carries what the ECO needs, so that the change fits the
spare cells beside the ray-buffer read path and the status logic:

- ``U(g)`` travels with the gate from the decoder to the addend register of
  the reflectivity integral, to the class stage and to the output record
- the integral takes a registered addend (``T``)
- the class stage has a forced-unknown input, driven by ``dv = 0`` in ``hca``
- the core keeps a sticky bit for ``STATUS`` bit 13 whose set input is tied
  low in ``hca``, cleared by the clear-sticky command and carried by the
  status snapshot

The ECO then changes three modules. It adds no pipeline stage and no flop,
because the sticky bit and both of its snapshot bits already exist in ``hca``.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``hca_zphi_bwd``
     - the registered ``T`` addend is masked with ``U(g)`` in front of the
       integral adder, and the masked value gives ``T(g) != 0``, so the gate
       keeps ``S(g) = S(g+1)``
   * - ``hca_classifier``
     - ``U(g)`` is ORed into the forced-unknown input
   * - ``hca``
     - the sticky bit's set input takes ``U(g)`` as the gate leaves the ray
       buffer, the condition that sets ``ECC_CORRECTED``

Floorplan
=========

The nine macros fill most of the outline, so the logic lives in the bands and
streets between them. Each macro is 683.1 x 416.54 um (0.2845 mm2), 2.561 mm2
for all nine.

The macros stand in three rows of three, never rotated, because their wide
faces carry the met4 pins of both ports. In R0, port 0 uses the bottom face and
the west side face (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0`` in met3), and
port 1 the top face and the east side face (``addr1[6:2]`` near the port-0
end, ``csb1``).

.. list-table::
   :header-rows: 1

   * - Row (south to north)
     - Macros
     - Orientation and used faces
   * - S
     - ray buffer half A (words 0, 1, 2 from west to east)
     - MX, port 0 up into the ray-buffer street
   * - M
     - ray buffer half B
     - R0, port 0 down into the ray-buffer street
   * - N
     - membership tables 0, 1, 2
     - MX, port 0 up into the north band, port 1 down into the table street

The two halves face each other across the ray-buffer street, so one write bus
reaches both and each read word is captured beside its macro.

The die is 2,533.68 x 1,689.12 um (4.280 mm2, aspect 1.500) and the core
2,513.44 x 1,667.36 um, of which 1.630 mm2 is left after the macros. The
synthesized cells (0.4449 mm2) fill 27.3% of that, or 31.5% with scan flops.
The block therefore misses two targets of the specification, the die area
(3.570 to 3.642 mm2, 17.5% over its maximum) and the starting utilization
(46%), and both stand in the pending list. We first implemented the outline
fixed at RTL freeze (die 2,325.76 x 1,550.40 um, 3.606 mm2, 46% starting
utilization). Its bands are only 279 um of the core's height, and on it the
shortest routes of the netlist need 98% of the met1 to met4 tracks that routing
may use at placement and 120% after the tree stage. Three arrangements of that
outline overflowed global routing by 101,524 to 124,181 gcell edges
(runs/floorplan_r2.rst, trials 8 to 12). On the larger outline the same
netlist's shortest routes take 51 to 57% of the tracks.

Edge channels are 28.06 um (west) and 22.08 um (east), the two vertical
streets 207.00 um, and the horizontal channels from south to north 49.48 um
(south band), 128.56 um (ray-buffer street), 107.86 um (table street) and
131.84 um (north band). The south band gave height to the table street and the
north band, since its horizontal demand was the lowest of the four
(runs/floorplan_r3.rst, trial 14g). Macro edges sit on the 6.9 um global-route
grid, and met1 to met4 are blocked for signals over every macro.

The logic is placed without regions. The global placer keeps each unit
together by its connections, and a placement that held every unit to its own
rectangles took 4.33 m of wire against 2.63 m placed freely (trials 7 and 8 of
runs/floorplan_r2.rst). The channels are counted as zones instead: a band under
each macro row, the north band, and beside each row the west edge channel, two
streets and the east edge channel. Reports, the floorplan check and the clock
gate copies use the zones.

Area budgets are set against the scan-inserted netlist (about 0.513 mm2),
because scan flops alone make the cells 1.155 times the synthesized area. The
placed cells may take at most 1.15 times that, the final cells at most 1.20
times (0.616 mm2, 42.4% of the rows less taps), and no zone may exceed 65% of
its row area at the end.

.. list-table::
   :header-rows: 1

   * - Zone
     - Rows less taps (um2)
     - Density at global placement (run of the final layout)
   * - south band
     - 111,811
     - 33.2%
   * - streets beside row S
     - 2 x 82,778
     - 36.6%, 35.7%
   * - ray-buffer street
     - 291,871
     - 38.2%
   * - streets beside row M
     - 2 x 82,778
     - 39.5%, 37.5%
   * - table street
     - 222,309
     - 37.3%
   * - streets beside row N
     - 2 x 82,778
     - 27.8%, 35.5%
   * - north band
     - 274,705
     - 33.4%
   * - edge channels (six)
     - 10,634 west, 8,143 east per row
     - 20.6% to 26.2%
   * - all zones
     - 1,453,696
     - 35.2%

Horizontal tracks below met5 exist only in the four bands, 418 um of the
core's height, and vertical tracks only in the streets and edge channels. A
net whose pins lie on either side of a macro row with no street between them
is routed across the macro by global routing, which searches for detours only
near a net's box, and legalization puts repair buffers on either side of a
macro. So placement moves every cell that lies over a macro to the macro edge
where its nets run shortest through the channels, and gives each net that
would cross a macro a buffer in the nearest street or band (a bridge), after
global placement and after each repair. Two keep-outs without rows, in the
north band over the east 45.5% of the middle column and in the table street
over its west 32.5%, stop the host register file and the phase filter's first
iteration from gathering there, where their nets spilled over the middle
macros (runs/floorplan_r3.rst). A keep-out of 30 by 30 um, also without rows,
stands diagonally outside each of the 24 macro corners that face a street.
Routes from a band into a street turn there, and with cells packed into the
corners the detailed router could not find room for the turn on met1 and
met2 (runs/route_r11.rst).

Pins: the estimator bus on the west half of the south edge, ``clk_core`` and
``rst_core_n`` at the west end of the south edge, the test ports on the east
half of the south edge, the formatter bus on the east edge, and the AHB bus
with ``hclk`` and ``hresetn`` on the north edge east of the middle column, so
that the host registers gather on one side of it.

Clock tree
==========

``clk_core`` enters at the southwest corner, and the farthest sinks lie about
3.9 mm of channel route away in the northeast. The tree has six cells from the
pin to every register and SRAM clock pin, each placed in the channels, because
at the slow corner a stage costs 0.4 to 0.8 ns while the wire of a 1.4 mm
branch adds little:

- a ``clkbuf_16`` on the first row above the pin
- six first-level trunk buffers at junctions of the streets and bands, each
  with its own branch
- second-level trunk buffers at each junction, one for at most six zone taps
- a tap per zone piece (at most 500 um of a zone), at the corner of its
  drivers' box that faces its junction
- a driver for each share of registers (the clock gate, a copy of it, or a
  buffer for ungated registers) with at most four leaves within 400 um
- a leaf beside its driver for at most 16 registers within 150 um, which
  drives the wire to the registers, since a gate cell driving it costs about
  three times as much (``clkbuf_4`` or ``clkbuf_8`` where the estimated load
  allows, ``clkbuf_16`` otherwise and for SRAM clock pins)

Each gate copy takes its scan enable from the nearest branch of the gate's
scan-enable buffer tree, so that copies do not stretch one branch across the
die.

The trunk nets are routed on met3 and met4 at double width and spacing. A
balancing pass gives each tree cell, from the top down, the weakest master
that keeps its latest leaf 30 ps short of the tree's latest (``clkbuf``,
``clkdlybuf4s`` and ``sdlclkp`` sizes), and the tree cells are then fixed, so
that repair and legalization do not move them. ``hclk`` has the builder's tree
above its own taps in the north band.

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at the slow corner
over every sink, SRAM clock pins included, measured by the project's own
script. The tree aims at 3.2 ns and 0.45 ns on placement parasitics. Stage
table of the farthest sink at the slow corner on placement parasitics
(runs/clock_r3.rst):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Delay (ns)
     - Planned delay (ns)
   * - pin buffer
     - clkbuf_16
     - 0.34
     - 0.576
     - 0.35
   * - first trunk level
     - clkbuf_16
     - 0.34
     - 0.814
     - 0.61
   * - second trunk level
     - clkbuf_16
     - 0.19
     - 0.659
     - 0.61
   * - zone tap
     - clkbuf_8
     - 0.06
     - 0.439
     - -
   * - gate copy
     - sdlclkp_2
     - 0.03
     - 0.478
     - 0.60
   * - leaf
     - clkbuf_16
     - 0.06
     - 0.360
     - 0.45

The plan's 2.97 ns had no tap stage, and each trunk stage costs more than
planned because its input slew is about 0.5 ns. The nearest register goes
through the same six cells, with a delay cell at the second level. The
measured figures are in the run records.

Power grid
==========

Signals use met1 to met4. The grid has met1 rails, met4 straps over the bands
and streets, and met5 straps across the whole block that join the SRAMs' met4
supply rings. The block's supply pins are its met5 straps, fed at both ends at
the west and east edges where the chip grid continues, and the static IR
analysis feeds the grid at those points only. Static drop is at most 3% on each
rail, counting 5 mW for each SRAM.
