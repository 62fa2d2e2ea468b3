KATAHDIN-BSP specification
==========================

KATAHDIN-BSP is the beat processor of an FMCW lidar receiver channel. It takes one chirp
record of 1,024 complex beat samples, removes the residual sweep phase, corrects fiber
dispersion by overlap-save filtering, takes the 1,024-point range transform and reports
up to eight refined peaks. It is one flat hard block in IHP SG13G2 at 115 MHz. Two
revisions are built from one tree: ``base``, and ``final``, which adds up/down-chirp
pairing in the same outline and pin placement. The define ``BSP_FINAL`` selects the
final revision; the module is ``katahdin_bsp`` in both.

The ports, registers and table windows are given in the interface specification
(KATAHDIN-BSP interface). This document gives the arithmetic, the units and their
schedule, the budgets, and the physical plan.

Notation
--------

All data words are complex with 16-bit two's complement parts (real in bits 15:0,
imaginary in bits 31:16). Table entries (phasor, correction, twiddle) have the same
layout and are read as Q1.15 fractions. The following operators define every rounding
in the datapath, and the reference model uses exactly these.

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``asr(v, n)``
     - arithmetic right shift, rounding toward minus infinity
   * - ``rnd(v, n)``
     - ``v`` for ``n = 0``, else ``asr(v + 2**(n-1), n)`` (round half up)
   * - ``sat16(v)``
     - ``v`` clamped to -32768 .. 32767
   * - ``cmul(x, w)``
     - ``(rnd(xr*wr - xi*wi, 15), rnd(xr*wi + xi*wr, 15))`` on exact products
   * - ``amax(x)``
     - ``max(|xr|, |xi|)``, so -32768 gives 32768
   * - ``sel(M)``
     - 0 if ``M < 8192``, 1 if ``M < 16384``, else 2
   * - ``bitrev_n(p)``
     - ``p`` with its ``n`` low bits reversed

Complex additions are exact, part by part. ``rnd``, ``sat16`` and ``asr`` act on each part.

De-ramp
-------

Sample ``i`` of a record (``i`` = 0 .. 1023) is ``x = (smp_i, smp_q)``, 12-bit signed.
Its phasor is entry ``i`` of the phasor table, ``p = (c, s)``. For a down-chirp record
(``smp_down`` = 1 with the record's first sample) the phasor is conjugated with
saturation, ``p = (c, sat16(-s))``. The de-ramp output is

``y = (rnd(xr*c - xi*s, 12), rnd(xr*s + xi*c, 12))``

which is 16 bits with 3 fraction bits. With tables within plus or minus 32767 the output
stays within plus or minus 23,170, so no saturation is needed. The unit keeps
``Mrec = max over the record of amax(y)`` for the first transform stage.

Overlap-save filtering
----------------------

Segment ``k`` (0 to 5) is the 256-point block ``u_k[n] = y[192k - 32 + n]``,
``n`` = 0 .. 255, with zeros where the index lies outside 0 .. 1023. Each segment goes
through a forward transform, a bin-by-bin multiplication by the segment's correction
``C_k[b]`` (``b`` = 0 .. 255, natural bin order, both halves of the spectrum) and an
inverse transform, 16 radix-2 stages in all. Kept outputs are ``n`` = 32 .. 223 for
segments 0 to 4 and ``n`` = 32 .. 95 for segment 5; kept output ``n`` of segment ``k``
is sample ``i = 192k - 32 + n`` of the filtered record. The correction's impulse response
must lie within taps -32 .. +32; the reference model refuses a table that does not.

Forward transform (decimation in frequency)
  Stages ``t`` = 0 .. 7, span ``h = 128 >> t``. A butterfly takes positions ``p`` and
  ``p + h`` (``p`` with bit ``7 - t`` clear) with twiddle ``w = W256(e)``,
  ``e = (p mod 2h) * 2**t``:

  ``out[p] = sat16(rnd(a + b, s))``, ``out[p + h] = sat16(rnd(cmul(a - b, w), s))``

  After stage 7, position ``p`` holds bin ``bitrev_8(p)``.

Correction in the forward transform's last stage
  Stage 7 (``h = 1``) multiplies the sum by the correction of its bin and passes the
  difference unmultiplied:

  ``out[p] = sat16(rnd(cmul(a + b, C_k[bitrev_8(p)]), s))``, ``out[p + 1] = sat16(rnd(a - b, s))``

Inverse transform (decimation in time)
  Stages ``t`` = 8 .. 15, ``m = t - 8``, span ``h = 1 << m``. A butterfly takes positions
  ``p`` and ``p + h`` with twiddle ``w = conj(W256(e))``, ``e = (p mod h) * 2**(7 - m)``:

  ``v = cmul(b, w)``, ``out[p] = sat16(rnd(a + v, s))``, ``out[p + h] = sat16(rnd(a - v, s))``

  In stage 8 (``h = 1``) the twiddle is replaced by the correction of the odd position's
  bin, ``w = C_k[bitrev_8(p + 1)]``, so each bin is multiplied exactly once. After stage 15,
  position ``n`` holds output ``n`` in natural order.

Twiddles
  The twiddle table holds a quarter wave, entry ``m`` = 0 .. 255 being
  ``(round(32767 cos(2 pi m / 1024)), round(32767 sin(2 pi m / 1024)))``, written by
  software like any table. ``W1024(e)`` for ``e`` = 0 .. 511 is ``(T_c[e], -T_s[e])`` for
  ``e < 256`` and ``(-T_s[e - 256], -T_c[e - 256])`` otherwise. ``W256(e) = W1024(4e)``.
  Every butterfly multiplies by its twiddle as read, including ``e = 0``, except where the
  correction takes its place or the difference passes unmultiplied.

Block floating point
--------------------

Every stage applies one right shift ``s`` to all its outputs, chosen before the stage
from a bound ``M`` on its inputs: ``s = sel(M)``. The shift is applied on the write
side, so a stage can start before the previous stage has finished writing.

.. list-table::
   :header-rows: 1

   * - stage
     - ``M``
   * - first stage of each segment
     - ``Mrec`` of the record
   * - any later stage of a segment or of the range transform
     - largest ``amax`` over the outputs of the stage before, as written
   * - first stage of the range transform
     - ``Mrange``, below

With ``M`` below the threshold of its shift, a radix-2 stage grows each part by at most
2.83 times (the correction stage's worst case), which stays below 32,767. ``sat16`` is
kept as a guard only. The segment's exponent ``e_k`` is the sum of its 16 shifts.

Range transform
---------------

The inverse transform's last stage writes kept output ``n`` of segment ``k`` (sample
``i``) to range-vector position ``bitrev_10(i)``. The range transform is a 1,024-point
decimation-in-time transform in place on the range vector, stages ``t`` = 0 .. 9, span
``h = 1 << t``, twiddle ``w = W1024(e)``, ``e = (p mod h) * 2**(9 - t)``, with the same
butterfly as the inverse stages (``v = cmul(b, w)``).

Its first stage aligns the segments when it reads: a value written by segment ``k`` is
read as ``rnd(x, emax - e_k)``, where ``emax`` is the largest ``e_k`` of the record. Its
shift uses ``Mrange = max over k of (Mk >> (emax - e_k))``, where ``Mk`` is the largest
``amax`` over segment ``k``'s kept outputs as written and ``>>`` is a plain shift of the
unsigned value. After stage 9, position ``k`` holds bin ``X[k]``. The record's block
exponent is ``EXP = emax + (sum of the ten range shifts)``.

The last stage streams four bins a cycle, ``k, k+1, k+512, k+513`` for ``k`` = 0, 2, ...,
510, to the peak unit.

Peak detection and refinement
-----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - magnitude
     - ``mag[k] = hi + asr(lo, 2) + asr(lo, 3)`` with ``hi = max(|Xr|, |Xi|)``, ``lo = min(|Xr|, |Xi|)``; 16 bits unsigned
   * - noise floor
     - ``mean = asr(sum of mag[k] over 1,024 bins, 10)``, ``floor = asr(mean * THRESHOLD, 4)``
   * - local maximum
     - ``mag[k] > mag[k-1]`` and ``mag[k] >= mag[k+1]``, indices modulo 1,024
   * - selection
     - the eight local maxima with the largest ``mag``, ties to the lower bin; then those with ``mag <= floor`` are dropped
   * - order
     - ``mag`` descending, ties to the lower bin; rank 0 is the strongest
   * - refinement
     - ``num = mag[k+1] - mag[k-1]``, ``den = 2 mag[k] - mag[k-1] - mag[k+1]`` (at least 1), ``q = sign(num) * floor(32 |num| / den)``, so ``|q| <= 32``
   * - range field
     - ``RANGE = (64 k + q) mod 65536``, 10 integer and 6 fraction bits, wrapping modulo 1,024 bins

The spectrum wraps, so bins 0, 511, 512 and 1023 are decided after the last streamed
cycle from held neighbours. A record with no surviving peak sends one word flagged empty.

Up/down-chirp pairing (final revision)
--------------------------------------

The format is provisional until the customer approves it. A list is paired with the list
of the record directly before it (sequence number one less) when their directions differ
and neither list is empty. A dropped record has no list, so the records on either side of
it are never paired.

Let ``S`` be a word's ``RANGE`` read as a signed 16-bit number (bins 512 .. 1023 are
negative), so an up-chirp target shows at ``S > 0`` and a down-chirp target at ``S < 0``.
The words of rank 0 to 3 of the later list, in rank order, each take the not yet matched
word of rank 0 to 3 of the earlier list that minimizes ``| |S_later| - |S_earlier| |``,
ties to the lower rank. With ``S_up`` and ``S_down`` the pair's values by direction:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63
     - PAIRED
     - 1 for a matched word of the later list, else 0 (and bits 62:48 are 0)
   * - 62:53
     - PAIR_RANGE
     - ``asr(S_up - S_down, 6)`` clamped to 0 .. 1023, in half bins
   * - 52:48
     - PAIR_VELOCITY
     - ``asr(S_up + S_down, 6)`` clamped to -16 .. 15, in half bins, two's complement

A static target at bin 100 gives ``S_up = 6400`` and ``S_down = -6400``, so PAIR_RANGE is
200 and PAIR_VELOCITY is 0. In the base revision bits 63:48 are always 0.
