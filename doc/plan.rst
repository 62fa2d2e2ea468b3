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

which is 16 bits with 3 fraction bits. Every phasor must have |c| + |s| at most 65,534,
which any parts within plus or minus 32767 meet. The output then stays within plus or
minus 32,767, and within plus or minus 23,170 for a phasor of magnitude at most one, so
no saturation is needed. The unit keeps ``Mrec = max over the record of amax(y)`` for
the first transform stage.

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
A product is rounded once by ``cmul`` and the sum once more by the stage shift. The two
roundings must not be merged into one, because the results differ in the last bit.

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
cycle from held neighbours. The floor is compared at its full width (up to 24 bits), so a
large THRESHOLD can lift it above every magnitude. A record with no surviving peak sends
one word flagged empty, which carries the record's EXP, DOWN and SEQ with RANGE, MAG,
RANK and PAIR at 0.

Up/down-chirp pairing (final revision)
--------------------------------------

The format below is the one approved for release 1.1, made as the ``velocity`` ECO on the
final revision's signed layout of release 1.0 (KATAHDIN-BSP integration notes, section Changes in release 1.1).
A list is paired with the list
of the record directly before it, which is the record of the start just before its own
start, when that record was accepted and received to its 1,024th sample, their
directions differ and neither list is empty. A dropped or abandoned record has no list,
so the records on either side of it are never paired, however many starts come between
them. A core reset clears the kept list, so the first list after it is never paired.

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
   * - 62:54
     - PAIR_RANGE
     - ``asr(S_up - S_down, 7)`` clamped to 0 .. 511, in whole bins
   * - 53:48
     - PAIR_VELOCITY
     - ``asr(S_up + S_down, 6)`` clamped to -32 .. 31, in half bins, two's complement

A static target at bin 100 gives ``S_up = 6400`` and ``S_down = -6400``, so PAIR_RANGE is
100 and PAIR_VELOCITY is 0. Moved by 12 bins (``S_up = 7168``, ``S_down = -5632``) it
reads 100 and 24. ``S_up = 32767`` with ``S_down = -32768`` gives PAIR_RANGE 511, and
``S_up`` below ``S_down`` gives 0. Because ``S_up - S_down`` lies within plus or minus
65,535, only the clamp at zero can act on PAIR_RANGE. In the base revision bits 63:48
are always 0.

Release 1.0's final revision had PAIR_RANGE in bits 62:53 as ``asr(S_up - S_down, 6)``
clamped to 0 .. 1023 in half bins, and PAIR_VELOCITY in bits 52:48 clamped to
-16 .. 15. Its ID register reads 0x4B420002, and release 1.1's final revision reads
0x4B420003.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock gate
     - memories
   * - de-ramp
     - ``u_deramp``, ``u_phasor``
     - ``u_deramp.u_gate``
     - phasor tables
   * - record buffer
     - ``u_recbuf``
     - none
     - record buffer banks
   * - engine
     - ``u_engine``
     - ``u_engine.u_lane0.u_gate``, ``u_engine.u_lane1.u_gate``
     - working banks, correction and twiddle tables
   * - peak and pairing
     - ``u_peak``
     - ``u_peak.u_gate``
     - none
   * - AXI and register file
     - ``u_axi``, ``u_regfile``, ``u_reset``
     - ``u_regfile.u_gate``
     - none

De-ramp
  The sample is registered at the port. Its phasor is read from table ``i mod 2`` at row
  ``floor(i/2)`` while the sample waits beside it, conjugated for a down-chirp record and
  multiplied in the unit's own complex multiplier, which has two register stages. The
  product is rounded, and four consecutive outputs are collected into one row that is
  written to the four record-buffer banks in one cycle. The path from the port to the
  record buffer is under 10 cycles. The unit tracks ``Mrec`` over the record and drops
  and counts records as the interface specification states.

Record buffer
  The four single-port banks hold two records, one in each half. Sample ``i`` of half
  ``h`` is stored in bank ``(i + 2 floor(i/128)) mod 4`` at row ``256h + floor(i/4)``.
  The four samples of a group share a row and fall in four different banks. For even
  ``i``, the samples ``i``, ``i+1``, ``i+128`` and ``i+129`` also fall in four different
  banks, because ``i+128`` moves the bank by exactly 2, so the first stage of a segment
  reads its two butterflies in one cycle. A full half joins a queue with its direction,
  sequence number, pairing mark and ``Mrec``. The de-ramp write has priority, and the
  engine treats a refused read as a bubble. The engine frees the half at the end of
  segment 5's first stage, 18 cycles after its last read of the record (interface
  specification, section Sample stream).

Engine
  A sequencer runs the 16 stages of each of the six segments and then the ten stages of
  the range transform on two lanes. Each lane does one radix-2 butterfly a cycle, so the
  two lanes read four words and write four words, one read and one write in each
  two-port working bank. A crossbar joins the lanes to the banks. The loop from a bank
  read through the twiddle multiply to the write-back is nine register stages (the
  register at the bank's pins, seven lane stages with the 17 x 16 products in Booth
  carry-save form, and the crossbar's write register), so a write lands 10 cycles after
  its read. The plan's first figure of six stages did not meet 115 MHz at the slow
  corner (run P1 in ``runs/``). The depth costs little, because a stage starts on data
  that the stage before wrote early: the schedule model counts 8,818 cycles a record
  against the planned 9,100. Each leg between a lane and a bank has a full cycle. The same lane datapath does both the decimation-in-frequency and the
  decimation-in-time butterfly at one depth. The block-floating-point shift is applied on
  the write side, so a stage can start reading before the previous stage has finished.
  The working-bank map, the butterfly order of every stage and the correction-table map
  are fixed by the schedule model, which proves them free of bank conflicts and
  read-after-write hazards.

Peak
  The unit takes four bins a cycle. It forms each magnitude in one stage, adds it to
  the record's sum and decides each bin once both neighbours are known. Two adjacent bins
  can never both be local maxima, so at most two candidates enter the eight-entry sorted
  list in a cycle. Bins 0, 511, 512 and 1023 are decided after the last cycle from held
  neighbours. The unit then forms the floor, drops weak candidates, refines each survivor
  with a serial divider (a quotient of at most 6 bits) and sends the list. It holds one
  finished list, and the engine waits for ``peak_ready`` before the range transform's
  last stage.

Pairing (final revision)
  The unit keeps the ``S`` values and direction of ranks 0 to 3 of the previous list.
  The de-ramp unit marks each accepted record with whether the record of the start just
  before it was received whole, and the mark travels with the record through the record
  buffer and the engine. A list is matched only when its record carries the mark,
  because the 6-bit sequence number can't tell the start just before a record from one
  64 starts earlier. When a list is complete, it matches the list's ranks 0 to 3 one at a
  time against the kept words, before the first word is sent, and fills bits 63:48 as
  the words go out. It then keeps the new list's values for the next record.

AXI and register file
  The AXI slave runs on ``aclk`` and holds one write and one read. It passes each access
  to the register file on ``clk`` by a four-phase level handshake and returns the
  response. The access commits at the first ``clk`` edge at which the request is valid
  and no other access is active, and a write goes first when both are waiting. The
  register file holds the registers, counters and interrupt status, and reaches the
  tables over an internal bus that answers within 8 cycles. Interrupts reach ``aclk`` as
  a level. From release 1.3 the interrupt status has a third bit, EMPTY, set with LIST
  when the taken list is empty (section EMPTY interrupt).

Record time and latency
-----------------------

A 256-point stage is 128 butterflies, or 64 cycles on two lanes, and a 1,024-point
stage is 256 cycles. The planned engine time for one record is:

.. list-table::
   :header-rows: 1

   * - work
     - cycles
   * - 6 segments x 16 stages x 64 cycles
     - 6,144
   * - range transform, 10 stages x 256 cycles
     - 2,560
   * - turnaround, 106 stages x 2 cycles
     - 212
   * - first-stage bubbles, 6 x 10
     - 60
   * - segment and record starts
     - 124
   * - planned engine time
     - 9,100
   * - record time, the specification's
     - 9,216

The butterflies take 8,704 cycles, which leaves 512 cycles in the specification's record
time, or about 4.8 for each of the 106 stages. The plan uses two cycles of turnaround a
stage, which is possible because the next stage starts on data written early in the
current one and applies its shift on the write side. A first stage lasts at most about
74 cycles and the de-ramp unit writes a group at most every 8 cycles, so a first stage
meets at most 10 writes. The 116 cycles left over let a backlog drain.

The latency from a record's last sample to the acceptance of its last peak word is under
10 cycles of de-ramp and buffer write, at most 9,100 cycles of engine, and under 300
cycles of peak tail (the seam bins, the floor, eight divisions and eight words). That is
under 9,410 cycles, against the specification's limit of 9,216 + 768 = 9,984. The bound
holds when ``pk_ready`` is high and each kept record's 1,024th sample comes at least one
record time after the previous kept record's, because the engine is then idle when a
record is complete.

Otherwise a backlog forms, in these cases:

- Uneven record spacing. Records that start 9,216 cycles apart, the first at one sample
  every 8 cycles (8,192 cycles) and the next at full rate (2,048 cycles), end only 3,072
  cycles apart. The second record waits up to 9,100 - 3,072 = 6,028 cycles for the
  engine.
- ``pk_ready`` stalls. The peak unit holds one finished list and the engine waits before
  the range transform's last stage. The record behind it fills the free half, and later
  record starts are dropped while both halves are busy.

Once records again end one record time apart, a backlog drains at 116 cycles a record.
A backlog of one full engine time therefore clears after about 9,100 / 116 = 78 records.

Memories
--------

.. list-table::
   :header-rows: 1

   * - function
     - count
     - macro
     - instances
     - contents and map
   * - phasor table
     - 2
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_phasor.u_table0``, ``u_table1``
     - phasor ``i`` in table ``i mod 2``, row ``floor(i/2)``
   * - record buffer
     - 4
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_recbuf.u_bank0`` to ``u_bank3``
     - two halves of 256 rows, map under Units
   * - working bank
     - 4
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_engine.u_bank0`` to ``u_bank3``
     - rows 0 to 255 the range vector, rows 256 to 511 the segment workspace
   * - correction table
     - 3
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_engine.u_tables.u_corr0`` to ``u_corr2``
     - 6 x 256 = 1,536 entries in 3 x 512 rows, spread so that the two reads of a cycle
       hit different tables
   * - twiddle table
     - 2
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_engine.u_tables.u_twiddle0``, ``u_twiddle1``
     - the quarter wave, one copy per lane

Every macro sits behind a wrapper on the free-running ``clk``. At the slow corner the
clock-to-output time is 6.6 ns (2P 512x32), 6.4 ns (1P 512x32) and 5.1 ns (1P 256x32).
Against the 8.695 ns period, the worst leaves 8.695 - 6.6 - 0.26 = 1.8 ns before the
register's setup, which is room for a wire and no logic. Every output is therefore
registered at the macro's pins, and a read issued in one cycle gives its data two cycles
later.

The macro inputs need about 1 ns of hold at the slow corner, and up to 1.4 ns on the
address pins at the largest input slew. A register next to the macro gives about 0.2 ns,
so about 0.8 ns is missing on each driven input. The plan takes the SRAM clock pins from
the tree about 0.8 ns ahead of the registers around them, which covers most of the hold
and gains the same 0.8 ns on the read path. The input side, with a macro setup time of
up to 0.85 ns, still has 8.695 - 0.8 - 0.85 - 0.26 = 6.8 ns. The delay cells still
needed, or all of them where the early clock is not used, are counted in the size and
area figures.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - definition
   * - ``clk``
     - func
     - 8.695 ns
     - on its port
   * - ``aclk``
     - func
     - 17.39 ns
     - generated from ``clk`` divided by two, on its own port
   * - ``clk``, ``aclk``
     - shift
     - 40 ns
     - both on their ports, ``scan_en`` at 1

Paths between ``clk`` and ``aclk`` are timed as ordinary paths. Because the rising edges
are aligned, the tightest crossing has one ``clk`` period for setup and a hold check at
the same edge. Each crossing adds the pin-skew limit of the integration notes
(KATAHDIN-BSP integration notes, section Clocks) to its uncertainty, which gives
0.26 + 0.10 = 0.36 ns for setup and 0.05 + 0.10 = 0.15 ns for hold. The ``aclk`` tree is
balanced to the ``clk`` tree at the registers that exchange data.

The core reset passes three ``clk`` registers. The first is the port register, and the
core enters reset after the third. The ``aclk`` side reads a level that is high from the
first stage on, and drops its readies at its next edge. That edge comes at most two
``clk`` cycles after the first stage, so the readies are low before the core is in
reset, and no access can be accepted by a core in reset. The last stage drives the reset
tree and has a full cycle for it. The AXI reset is one ``aclk`` register at the port.

Each unit's clock gate is the latch-based gate of the kit, and its enable is ORed with
the core reset, so that a synchronous reset reaches the gated flops. The SRAM wrappers
and the record buffer run on the ungated ``clk``.

Clock trees
~~~~~~~~~~~

Both trees are built by the flow's tree builder with at most eight sinks a buffer, the
kit's fanout limit, and ``sg13g2_buf_16`` throughout. Three steps of the project follow
it, before timing repair:

- Each SRAM gets a buffer of its own beside its clock pins, fed from the tree net that
  arrives about 0.8 ns before the registers that feed the macro and take its data.
- Each register clock pin that lies more than 150 um from its tree driver gets a buffer
  beside it. The tree builder hangs some registers straight on upper branches whose
  wires run over 1 mm, and their clock slew then breaks the 150 ps limit.
- Buffers are added at the ``aclk`` root until the mean ``aclk`` arrival at the registers
  that exchange data with ``clk`` meets the mean ``clk`` arrival at theirs, on the sum of
  the late gap at the slow corner and the early gap at the fast corner. The ``aclk`` tree
  alone is three buffers deep, against about twelve for ``clk``, so about 30 buffers are
  added. They are legalized before each measurement, because their spread over the rows
  added 0.085 ns once legalized (run R7).

The upper tree levels get no non-default rule. Placement and global-route estimates
can't see a rule's double width and spacing, and with it they put the 1.85 mm ``clk``
input wire 0.35 ns slower than extraction did, which left ``aclk`` that much late at the
crossing once routed. Without the rule the estimate of that wire, which has no repeater
and runs about 2 mm from the west pin to the tree's root, is still about 0.15 ns slow,
because the fitted wire resistance suits short signal nets. The ``eco`` step therefore
trims the balance on the extracted layout (section Repair after routing).

Release 2.0 builds the tree again for the layouts ``base_v2`` and ``final_v2`` (section
Power). The 1.3 tree holds 2,102 clock cells, all but 63 of them ``sg13g2_buf_16``: 942
leaf buffers that drive at most eight sinks each, 463 tree buffers with a repeater every
100 um, 505 dummy loads that the builder adds to balance its branches, and 89 delay
buffers that balance the SRAM clock pins to the registers before the SRAM clock step
takes the macros off those chains again. The ungated ``clk`` tree is 19 cells deep. The
2.0 tree keeps the three steps above and the ``aclk`` balance, and differs as follows:

- The leaf buffer is ``sg13g2_buf_4``. A leaf drives eight scan-flop clock pins of
  2.94 fF and a cluster of at most 50 um across, about 20 fF of wire, so about 44 fF.
  At the slow corner ``sg13g2_buf_4`` switches that load in about 90 ps, and it reaches
  the 150 ps limit at about 83 fF. ``sg13g2_buf_2`` reaches the limit at 43 fF, which
  leaves no margin, and ``sg13g2_buf_16`` spends about four times the internal power of
  ``sg13g2_buf_4`` on the same load.
- Trunk and branches keep ``sg13g2_buf_16``, with a repeater every 200 um rather than
  every 100 um. The spacing also sets how far the builder fans out the root of a small
  tree: at 600 um it hung 32 branches on the roots of the ``aclk`` and register file trees
  (run R25), against the kit's fanout limit of 8. At 200 um a compact tree can still stay
  flat: the final's 127 ``aclk`` sinks lie within 270 x 90 um, no level reached the buffer
  distance, and the root drove 32 cluster buffers (run R27). After the tree, any clock
  net over 8 loads is therefore split by place into groups of at most 8, each behind an
  ``sg13g2_buf_16`` at its centre (``flow/clock_fanout.tcl``). A 200 um branch is about
  39 fF of wire, which ``sg13g2_buf_16`` drives well inside the slew limit with eight
  ``sg13g2_buf_16`` inputs at its end.
- No dummy loads. The builder balances its branches by them, and the skew that they
  remove is left to the resizer's hold repair, which the flow runs anyway.
- The SRAM clock pins are off the tree while it is built (``flow/clock_tree.tcl``). Each
  macro is then fed by its own buffer from a net of the ungated register tree with fewer
  than 8 loads, which arrives within 0.3 ns before the macro's target and has a pin
  nearest the macro's clock pin. The step then measures the macro's clock pin, and while
  it lands more than 0.15 ns from its 0.8 ns lead, moves the buffer's input to the net
  that the miss points to, five times at most, keeping the best. In run R25, without that
  measurement, the macros landed 0.47 to 1.42 ns ahead of their registers. No net behind
  a clock gate is used, since the tables are written while the units are idle, and no net
  that leads to a gate, because extra load there slows whole gated branches.
- A root buffer stands beside the ``clk`` pin, and repeaters split the trunk from it to
  the tree's root wherever a wire would run over 600 um (``flow/clock_trunk.tcl``). The
  chip then drives one buffer input, and the root's input slew, 0.32 ns at the slow
  corner with the chip driving the whole 1.8 mm wire, falls to 0.07 ns, for 0.16 ns more
  insertion delay.
- A clock gate more than 150 um from its driver gets a buffer beside it, like a far
  register, since the builder hangs the five gates on long branches of the tree that it
  makes for its non-register sinks.

The spare flops are clocked, as in release 1.3 (section Spare cells), so a fix can use
one without a new clock pin. They stand on the ``clk`` port's net through placement and
the tree build, and the builder clusters them with the other flops. A spare flop that
lands on a leaf of a port register, or on a net that is not a leaf, then moves to the
nearest leaf with room. A port register's clock sets the block's port timing, and the
buffers that the step after the tree adds for far pins turn some of the builder's leaves
into branches (in run R26, 35 spare flops of the base were left on such nets beside
``sg13g2_buf_4`` leaf buffers). The ECO step's move of a scan chain end passes over flops
whose leaf clocks a spare flop, since an end flop is a port register. In run R25 the spares took leaves
after the tree was built instead, up to 157 um from their sinks, which on a leaf of
``sg13g2_buf_4`` is near the slew limit (review case C1).
The clock gates stay where placement puts them. Moving a gate nearer its sinks moves
wire from the gated part of the tree to the free-running part, which only pays for the
lanes, whose clocks run 94% of the time.

Port budgets count from each clock's mean arrival at its registers. ``make clock-report``
gives the insertion delay and spread of each clock, the balance at the crossing at both
corners, the distance of the port registers (scan chain ends included) from the mean and
each SRAM's offset. On a routed stage it reads the extraction scaled to each corner as
the sign-off does.


Floorplan
---------

Utilization is the standard-cell area over the core less the macros and the keep-out.
The 15 macros take 9 x 0.0797 + 4 x 0.1507 + 2 x 0.0495 = 1.42 mm2. The plan's first
estimate of 0.64 mm2 of standard cells gave an outline of about 2,160 x 1,350 um, which
the first placement of the full RTL (0.86 mm2 of cells) refused at 67% placed
utilization. The outline is therefore set from the routed base. The base routed on a
trial outline held 0.934 mm2 of cells (run R4), so it needs 0.934 / 0.51 = 1.83 mm2 of
free core. With the macros and a keep-out of 4.9% of the core, the core is 3.42 mm2,
which at 1.6:1 gives ``CORE_HEIGHT`` 1460. Rounded to whole rows and sites, the die is
2,366 x 1,479 um. The floorplan puts the core's south edge on a row counted from the
die's origin (at 11.34 um), which leaves 385 rows, so the core is 2,346 x 1,455 um. The
keep-out is 473 x 372 um. The free core is 1.829 mm2, and the base routed in it comes to
50.9% (run R5).
Both revisions use this outline, fixed at RTL freeze.

The macros stand in four rows with their pin edges facing a street, so the rows form
two horizontal streets.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - pins
     - orientation
   * - D (top)
     - working bank 3, record bank 2, phasor 1
     - south
     - R0
   * - C
     - working bank 2, record banks 0 and 1, phasor 0
     - north
     - MX
   * - B
     - working bank 1, twiddle 1, correction 2, record bank 3
     - south
     - R0
   * - A (bottom)
     - working bank 0, twiddle 0, correction 0 and 1
     - north
     - MX

Every row is 220 um tall because each holds a working bank (686 x 220 um). Rows A and D
lie on the core's south and north edges with 40 um gaps between macros, so row A, at
685.49 + 3 x 416.64 + 3 x 40 um before its macros are moved to whole sites, is 2,056 um
long. Row D has one table less (1,599 um) and ends 283.68 um west of the keep-out. Rows
B and C stand back to back with a supply gap of four rows (15.12 um) between them. They
start 100 um east of the core's west edge and have 60 um gaps, which makes them 2,116 um
long, so they end 2,216 um east of the core's west edge. The west channel and the wider
gaps carry the wires from the engine street to the working banks of rows C and D, whose
pins face the table street. Placement blockages keep cells out of the gaps and the
channel.

The four rows and the supply gap take 894.20 um of the core's 1,455.30 um height, which
leaves 561.10 um for the two streets. The streets are first sized equal at whole rows
(279.72 um each). Rows B and C are then placed with their back edge rounded up to a whole
row, so the engine street is 282.44 um tall and the table street 278.66 um.

The engine street, between rows A and B, holds the lanes, the sequencer and the
crossbar. The table street, between rows C and D, holds the de-ramp unit, record control
and the table control, with the sample pins at its west end. The keep-out reaches
139.33 um down into the table street, which is half the street's height. The placer is
not fenced. In the first placements it put the peak unit (and the pairing unit of the
final revision) at the engine street's east end next to the peak pins, the register file
and the AXI slave at the south-east corner next to their pins, and one lane in the table
street. Traffic between the streets runs through the west channel, the aligned gaps in
rows B and C and past the rows' east ends, with pipeline registers as needed.

Each output's buffer is placed at its pin, at least a ``sg13g2_buf_4``, so that the wire
to the pin is short. The hand-off timing model lumps that wire into the pin's
capacitance, and in run R8 a buffer 142 um from its pin made the model's clock to output
115 ps short. In run R9's placement the functional outputs' buffers lie within 25 um of
their pins. The scan outputs' pins lie between two SRAMs on the south edge, and their
buffers stand 173 to 179 um away, where the legalizer finds room.

Unrotated and mirrored macros keep their Metal4 supply bars vertical, which the grid
needs. If the first synthesis gives a narrower outline, two tables move to rotated
positions at the street ends, once the grid connection of a rotated macro has been
proved. The utilization is never changed to make the floorplan fit.

Spare cells
~~~~~~~~~~~

Both shipped layouts carry spare cells, so that a functional fix found after the base
layers are made can be wired in metal alone. The ``spares`` stage adds them to the signed
layout of the base (``base_eco``) and of the velocity ECO (``final_velocity_eco``) and
writes the variants ``base_spares`` and ``final_velocity_spares``. No spare cell is in the
synthesized netlist, and the planned size is not changed. The plan's figures are set in
``flow/spare_plan.tcl``, which the stage and the routed check both read. The spares ship
in release 1.2 (commit ``078a321``, signed off in run R20), whose views of these two
layouts are kept in ``views/base_spares/`` and ``views/final_velocity_spares/``. From
release 1.3 the chip takes the layouts with the EMPTY fix (section EMPTY interrupt).

The spares stand in clusters. Each cluster holds 15 spare cells and 5 tie cells, 248.57
um2 in all:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``sg13g2_inv_1``
     - 2
     - Inverting a field bit, or a register's reset value (one inverter at D and one at
       Q), takes inverters. They were 20% of the velocity ECO's 131 added cells (run R16).
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - Two-input gates of inverting polarity, 15% of the ECO's cells, for decoding an
       address or an event and for gating a set or a clear.
   * - ``sg13g2_nand2b_1``, ``sg13g2_nor2b_1``
     - 1 each
     - The OR and AND forms with one input inverted, so that a fix of one term needs no
       separate inverter. A comparison changed from ``>`` to ``>=`` changes its least
       significant term from ``a0 & ~b0`` (``sg13g2_nor2b_1``) to ``a0 | ~b0``
       (``sg13g2_nand2b_1``).
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - With an inverter or a two-input gate, the next state of a sticky bit. They were
       31% of the ECO's cells.
   * - ``sg13g2_a22oi_1``
     - 1
     - An AND-OR for a read-back multiplexer leg, 15% of the ECO's cells.
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - A conditional inversion, an equality bit of a comparison, and a parity term.
   * - ``sg13g2_mux2_1``
     - 1
     - A select between an old and a new value, or a register's load enable.
   * - ``sg13g2_buf_4``
     - 2
     - One drives the wire from the cluster back to the logic it serves, over the reach
       derived below. The other drives a second such wire, or takes over the loads of a
       net that a fix taps beyond its fanout limit. The ECO's repair rounds added 11
       cells of this kind.
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - The design's register (every flop is a scan flop with a reset), for a new state
       bit such as a sticky status bit.
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - The 32 inputs that are held low and the flop's ``RESET_B``, which is held high.
       A tie cell holds at most 8 pins, the kit's fanout limit. The tie-high cell has 7
       pins to spare for a fix that needs a constant 1.

Every spare input is tied through a tie cell of its own cluster, and every spare output is
left unconnected. The flop's data, scan data and scan enable (``D``, ``SCD``, ``SCE``) are
tied low, so the flop joins no scan chain, never shifts and loads 0 on every clock.

The flop's clock pin cannot be tied. A flop whose clock pin is held at a constant is an
unclocked register for ``check_setup`` (it reported "There is 1 unclocked register/latch
pin" on the base layout with one such flop), and the sign-off's ``constrained`` item
refuses that. The spare flop is therefore a sink of the clock tree. Each one is connected
to a leaf net that a clock buffer drives, that has only scan flops as sinks and that has
fewer than 8 of them, so that the net stays within the fanout limit. Leaves that feed an
SRAM or a clock gate are not used, because those branches are balanced on their own, and
neither is a leaf that clocks a port register (one whose data or scan input an input port
drives, or that drives an output port, through buffers), because that register's arrival
sets the block's port timing at the chip. In a first layout, six spare flops on the far
leaf of the ``smp_down`` register made it 127 ps later at the slow corner. A flop takes a
leaf at most 450 um from the leaf's sinks. The flop with the fewest free leaves in reach
goes first and takes the cheapest, where the cost is the distance with 200 um added for an
AXI-clock leaf, so that the core clock is used wherever one of its leaves is near. A gated
leaf is not set back, because doing so left one flop of the base with no leaf within 450
um. The routed
check reports how many flops hang on gated and on ungated leaves. The frozen comparison of
each spare configuration keeps the clock tree and lists the spare cells (``spare_*``) as
its exception with this reason. The added sinks load their leaf nets, so their effect on
the clock skew and on the fast corner's hold margin is measured in the run record.

A metal-only fix takes a spare flop into use by rewiring ``D`` from its tie to the fix's
logic and ``Q`` to the loads. ``RESET_B`` stays on its tie-high cell, because the
design's resets are synchronous and reach a register through its ``D`` logic. The clock
pin stays on its leaf if that leaf carries the clock that the fix needs. A flop on a
gated leaf sees no edge while its unit's gate is closed, so a fix that must see an event
at any time (a sticky status bit, say) moves the clock pin to an ungated core-clock leaf,
or to a leaf of a gate that is open at every edge at which the bit can change. The new
leaf follows the rules above for a spare flop's leaf. A fix can also stitch the flop into its chain in metal. It breaks the link from
one chain flop's ``Q`` to the next one's ``SCD`` on the same clock, routes the first
``Q`` to the spare's ``SCD`` and the spare's ``Q`` on to the second ``SCD``, and moves
the spare's ``SCE`` from its tie to the scan enable. The chain then grows by one flop, and
the integration notes give its new length. The fix's own sign-off keeps the
``base_layers`` item with no exception, and lists the flop under the clock tree's
exception if its clock pin moved.

For example, a sticky status bit that an event of the core clock sets and that a write of
one clears, with the event winning over a clear in the same cycle, takes one cluster's
flop, ``sg13g2_nand2_1`` (``~(write & data)``), ``sg13g2_a21oi_1`` and ``sg13g2_inv_1``
for the next state, ``sg13g2_nor2b_1`` to clear it while the unit's reset is high, and
``sg13g2_mux2_1`` for its read-back leg, with a buffer for the wire back to the read
path.

The clusters stand on a regular grid over the core. The grid divides the core into
equal cells no larger than the pitch, and each grid cell gets a cluster at its centre, or,
where that is blocked, at the nearest place within the grid cell whose 40 um window lies
clear of the fuse-bank keep-out, the other hard placement blockages, a halo of 10 um
around every SRAM (the rows end 5 um from an SRAM, and its pin edge needs the rest for
access) and a strip of 20 um inside the west, east and south edges, where the port
buffers stand. A grid cell with no such place gets no cluster. The cells of a cluster go
only where fill stands, each as close to the grid point as it fits, in the order of the
mix above: buffers and gates first, then the flop and the ties. The window is 40 um,
widened in steps of 20 um up to 120 um until the cluster fits. No cell of the signed
layout moves. The stage stops with an error when a cluster finds no room.

The pitch follows from timing and area. A fix takes a signal from the logic out to a
cluster over a wire that the logic's own cell drives, through a spare gate and 40 um of
wire inside the cluster to one of its buffers, and back over a wire of the same length.
``scripts/spare_pitch.py`` prices that path at the slow corner, with the flow's layer
parasitics (fitted to the extraction with the sign-off's 1.12 capacitance scale), a
``sg13g2_nand2_1`` as the logic's cell, the slowest spare gate (``sg13g2_mux2_1``) and the
sign-off's 5% late derate on all of it, and keeps 0.2 ns for the error of such an estimate
against the extracted layout (section Repair after routing). A fix 140 um from its cluster
then needs 0.956 ns of setup slack, and one with no wire at all 0.707 ns. The paths that a
fix is most likely to change lie in the peak, pairing and register units. Their worst
setup slack at the slow corner is 0.716 ns, in the peak unit of the velocity ECO's signed
layout (0.818 ns in the base), and 0.710 ns once the spares are in (0.798 ns). Through a ``sg13g2_mux2_1`` that path takes no fix at any
distance, so the worst paths cannot set the pitch. The area does: the final revision
stands at 52.1% against the routed check's ceiling of 56%, which leaves room for about 280
clusters, and the plan takes about half of that. The reach is 140 um: no
standard cell may stand more than 140 um, by Manhattan distance, from the farthest gate or
buffer of its nearest complete cluster. A square grid of pitch ``p`` puts every point
within ``p`` of a grid cell's centre, and the spread of a cluster's gates and the blocked
grid cells beside the SRAM rows add to that. A pitch of 110 um keeps every standard cell
within the reach in both layouts. It makes a grid of 22 by 14 cells, of which 152 get a
cluster, 37,783 um2 of spares and ties and 3,040 cells. ``make spare-budget`` counts the
register inputs of the three units that have less slack than a fix at the reach needs:
on the spare layouts, 8 of the base's 1,694 and 53 of the velocity ECO's 2,025, all in
the peak unit (run R19). A fix on one of those takes a faster spare (``sg13g2_nand2_1`` instead of the multiplexer
gives 0.17 ns back), a nearer cluster, or is timed on its extracted layout before it is
accepted, as every fix is at its sign-off. A fix that joins two units far apart is timed
on its own, and the buffers of the clusters along its route can serve as repeaters.

The stage routes the 760 tie nets and the leaf nets that took a spare flop incrementally
and stops on any router violation. The detailed router also moved neighbouring nets to
make room, about 1,100 in each layout in run R19, and a few of those came out over the
antenna ratio (2 nets in the base and 3 in the ECO, up to 410 against 200). The global
route did not cause it: only the new nets and the leaves that took a flop got new guides.
The spare cells stand in former fill sites, under the Metal2 of routed nets, so the first
detailed-route iteration dropped the tie nets' vias onto pins under those wires (3,821
violations in the base, 2,623 of them Metal2 shorts), and the repair iterations ripped up
and rerouted every net in a violation. 90% of the base's nets with Metal2 or Via1 over a
connected spare pin moved (901 of 1,006), and they make up 92% of the moved nets. The stage
therefore checks antennas after its route, gives each failing net a diode
(``spares_antenna_N``) and routes again, up to three rounds. Fill is placed again last.

In run R19, on the signed layouts of release 1.1, and in the release run R20, which
rebuilt the same layouts byte for byte, every standard cell lies within 135.8
um (base) and 132.7 um (ECO) of the farthest gate or buffer of its nearest cluster. The
spares take the routed utilization from 49.4% to 51.4% in the base and from 52.1% to
54.2% in the ECO, below the ceiling of 56%. The 152 spare flops of each layout hang on 74
and 79 leaf nets, none of which clocks one of the 133 and 149 port registers. In the base
75 of them are on ungated core-clock leaves and 77 on gated ones, in the ECO 56 and 96,
and their clock stubs reach up to 273 and 415 um. Because the spare flops are clocked,
their clock pins and internal power add about 0.9 mW to each layout's 104 mW, while the
leakage of all spares adds only 0.45 uW.

EMPTY interrupt
~~~~~~~~~~~~~~~

Release 1.3 adds the EMPTY interrupt (IRQ_STATUS and IRQ_ENABLE bit 2, interface
specification, section Registers) to both shipped layouts as the first fix made in metal
alone. It is the ``empty_irq`` ECO. Its patch of the sources applies to the base RTL and
to the final RTL after the velocity patch, so the two revisions get the same logic. It
ships in release 1.3 (commit ``ad5a8ec``, signed off in run R24), and the chip takes the
views of its two layouts from ``views/base_empty_irq/`` and
``views/final_velocity_empty_irq/``.

The peak unit holds a list's EMPTY flag in the register behind ``pk_data[42]`` from
before the list's first word until the next list is formed, and the next list is formed
only after the last word is taken. The register file therefore sets EMPTY at the edge at
which it sets LIST, from ``evt_list_done & pk_data[42]``, and no new register is needed
in the peak unit. The change adds to the register file:

.. list-table::
   :header-rows: 1

   * - logic
     - function
   * - IRQ_STATUS bit 2
     - a register, next state ``~rst & ((status & ~clear) | (evt_list_done & pk_data[42]))``, where ``clear`` is a committed write of IRQ_STATUS with byte strobe 0 and data bit 2 set
   * - IRQ_ENABLE bit 2
     - a register, loaded with write data bit 2 by a committed write of IRQ_ENABLE with byte strobe 0, and cleared by ``rst``
   * - read data bit 2
     - three more legs of the read multiplexer: a constant 1 for ID, and the two new bits
   * - ``irq_level``
     - one more term, IRQ_STATUS bit 2 and IRQ_ENABLE bit 2

The ID gains bit 2 (0x4B420005 for the base and 0x4B420007 for the final revision). The
read path of bit 2 already exists, so the new ID costs no register.

The register file's clock gate is open at every edge at which either new bit can change,
because its enable includes ``rst``, a pending or active access and ``evt_list_done``.
A spare flop taken for one of the two bits can therefore stay on a leaf of that gate or
on an ungated core-clock leaf. A flop on an AXI-clock leaf, or on a leaf of another
unit's gate (which can be closed when the list event comes), has its clock pin moved in
metal to the nearest of those leaves that meets the rules of section Spare cells for a
spare flop's leaf (buffer-driven, scan flops alone as sinks and fewer than 8 of them, no
SRAM, clock-gate or port-register leaf, within 450 um). Each moved clock pin is the
fix's only change to the clock tree. The stage proves from the patched netlist that
every added register keeps its value while its gate's enable is low, before it accepts
an ungated leaf for it.

The fix is made by the ``metal-eco`` stage on the spare layouts ``base_spares`` and
``final_velocity_spares``, which writes ``base_empty_irq`` and
``final_velocity_empty_irq``. The stage takes the new function from the resynthesized
patched RTL, maps it onto spare cells, chooses clusters by distance and by the slack of
the paths that the fix joins, rewires them, routes only the fix's nets with every other
net's routing held, and stops on any router or antenna violation. No cell is added,
removed, resized or moved, fill and the antenna diodes included. An antenna violation is
fixed by routing, since a diode would change the base layers. Each spare flop taken into
use is stitched into a scan chain of the core clock as described above, with ``SCE`` on
``scan_en``, ahead of a chain flop on its own leaf where there is one, so that the new
scan link shares its clock.

The patch is found on the layout's own netlist, which repair has resized and buffered
since synthesis. The register inputs that change and the registers that are added are
found by comparing the synthesized netlists of the spare layout's design and of the
patched RTL. Each changed input is then rebuilt from its old net in the layout through one
OR, AND or XOR gate: the stage holds cells of the new logic at constants wherever z3 shows
that the old net still gives the new function, so the patch keeps only what the change
adds. Nets of the layout with an equal or inverse function, found by simulation and shown
by z3, stand in for the rest of the new logic, and ABC maps what is left onto the spare
gates. A net whose driver has less setup slack than a fix at the reach needs (0.956 ns,
``scripts/tap_slack.tcl`` on the spare layout) is tapped only where no other net gives the
same or the inverse function, because the tap's load slows every path through it. A tapped
net whose reading spare stands more than the reach from the net's nearest pin, or whose
driver has too little slack, is tapped through a free spare buffer within half that
distance, so that the signed net carries one buffer input and a short stub.

The route keeps every other net's wires exactly. The detailed router runs only in the
mode that reroutes nets that had no wire when it started, and the stage compares every
other net's wire with the one it noted before and stops if one differs. Because that mode
cannot move a neighbour, a spare is taken only where each pin that the fix connects can be
reached. The router enters a pin at its preferred access point, which it puts at the same
place in every instance of a master in one orientation and track offset (on
``sg13g2_o21ai_1``'s output, the vertical bar's track only), so the stage learns those
points from the signed cells and takes a spare only where no other net's Metal2 or Via1
lies within spacing of the point's track. A spare next to a violation that the route
still leaves is refused in the next of at most four attempts.

Antenna protection at the SRAMs
-------------------------------

The kit's antenna rule holds each gate to 200 for the metal area joined to it, summed
over the layers up to the one being etched, over its gate area. A diode or a driver
protects a gate only from the layer that joins them. ``check_antennas`` judges an SRAM
pin by the macro's LEF and leaves out the macro's own wire. ``A_ADDR[6]`` of the 512x32
macro, for example, carries 10.95 um2 of its own Metal2 over a gate of 0.20 um2, 55 of
the 200 before any route. The kit's deck credits a driver to a gate even when only a
higher metal joins them. Both therefore pass SRAM nets that break
the rule in the GDS.

In the layouts of release 2.0, every SRAM input and every gate that an SRAM output drives
gets an ``sg13g2_antennanp`` diode of its own before global routing
(``flow/macro_diodes.tcl``). Each diode starts beside its pin, outside the macro's halo,
and is legalized with the rest. That is 2,960 SRAM inputs (the tied BIST and delay
inputs among them) and 480 gates, 3,440 diodes in each revision. A repair that buffers
such a net leaves the pin's new net without its diode, so each ECO round gives a diode to
every listed pin that has none on its net within 40 um and routes it with the round's
other nets, and the round stops with an error if a pin is left without one.

``make antenna-strict`` runs a copy of the kit's deck on the finished GDS, with the
macros' contents. The copy is made at run time and credits a diode or a driver to a gate
only from the metal that joins them. Any gate over a limit fails it. It takes about 15
minutes at four threads on the whole block, so it runs in ``make signoff``, not in CI.

Repair after routing
--------------------

Estimates before routing miss the extracted layout by up to about 0.2 ns on single
paths, which leaves a few hold, slew and capacitance misses at sign-off (run R5). The
``eco`` step (``flow/eco.tcl``) therefore repairs the finished layout itself. It reads
the final report's extracted parasitics, scaled to the slow and fast corners as the
sign-off scales them. First it moves scan chain ends: a chain's first and last flops are
port registers, held to 0.5 ns from their clock's mean, and when either is more than
0.45 ns away, one of the 64 flops at that end that is nearer the mean takes its place.
Flops within 100 um of the end are tried first. Each move gives the new end flop's net
a long wire to the port, which the step's route can fail on. In run R9, moves of ends
at 0.38 and 0.42 ns left such a net shorted to an SRAM's straps in both revisions, so
ends within 0.45 ns stay where stitching put them.
Then it trims the ``aclk`` balance: from the delay of one balance buffer at each corner
it takes the count of buffers to remove or add that brings the slow and fast gaps at
the crossing nearest zero. Each SRAM input over its slew limit gets a buffer beside the pin,
and each driver over its capacitance limit a buffer beside it that takes its loads,
because the resizer sees the new nets without wires and would call them mended. Then the
resizer repairs slew and capacitance with a 10% margin and hold and setup with 0.05 ns.
Only new and resized cells are legalized, and only the nets of changed cells are routed
again, with antenna repair and new fill. The router's violation report is read after
each route. Nets that it names are routed once more, and the step stops with an error if
violations remain. Then the antenna checker's report is read. Each gate pin that it
names gets an 8x buffer beside it, so that the net's long wire ends on the buffer's
larger gate, and the net and the buffer's new one are routed again. The routing stage's
own repair routes only the diode stubs onto the net's old wire: in run R10 they joined a
464 um Metal2 wire on Metal3, which left the gate at a ratio of 415 against 200, and in
run R12 a new route of each such net from scratch left it failing. The new buffers are
kept from later resizing, and the step stops with an error if any net fails after
the buffers. The result is
extracted, and a second round repeats the step on that extraction, because the first round times its rerouted nets on their old wires (in run
R8 it read +0.050 ns of hold where the sign-off found -0.041 ns). A round also times the
nets that its own repair adds without their wires, so in the layouts of release 2.0 the
round is repeated on the extraction of the one before until a round changes no cell, at
most four more times, and these rounds size cells alone, since a resized cell keeps the
wires that the extraction has (in run R27 the second round's new ``sg13g2_buf_1`` on a
reset net left a clock gate's enable 0.622 ns late at sign-off). The result is the
variant ``REV_eco`` in the build folder, which holds the final database, netlist,
parasitics and GDS that the sign-off and the hand-off views read.

Power
-----

The block's power is measured by the sign-off over the steady records of the bench's
sustained workload, at the typical corner, with extracted parasitics. In release 1.3 it
is 104.745 mW for the base and 104.927 mW for the final revision (run R24). The clock
network (every cell that drives a clock) takes 30.563 and 30.676 mW of it, 29%. The
SRAMs take 33.6 mW, the registers 25.8 mW and the rest of the logic 14.8 mW in the
base. Of the clock power, 20.0 mW is the internal power of the clock buffers and
10.6 mW the switching of the clock nets. The leaf buffers alone take 14.3 mW, the dummy
loads 1.9 mW and the SRAM delay buffers 2.2 mW. The clock gates leave the lanes' clocks
running 94% of the time, the de-ramp unit's 22%, the peak unit's 3.4% and the register
file's almost never, so 70% of the clock power is in the free-running ``clk`` tree and
the lanes.

Release 2.0 lays out the RTL of release 1.3 again with the pairing and AXI reset fixes:
the base RTL with the ``empty_irq`` and ``pairing_axi_reset`` patches as ``base_v2``, and
the final RTL with the ``velocity``, ``empty_irq`` and ``pairing_axi_reset`` patches as
``final_v2``, each patched in a copy of the sources as the ECOs are (``make V2=1
eco-source``). Their IDs are 1.3's, 0x4B420005 and 0x4B420007. The layouts take the tree of
section Clock trees. Its steps were added one at a time to the tree builder's run on the
base's placement, with the flow's wire estimates, and the table gives the clock power left
after each step, with the ones above it, as a share of what the tree builder leaves:

.. list-table::
   :header-rows: 1

   * - step
     - clock power left
     - cost in timing
   * - tree builder as in release 1.3
     - 100%
     - insertion delay 3.7 ns at most
   * - no dummy loads
     - 89%
     - none seen before repair
   * - ``sg13g2_buf_4`` leaves
     - 61%
     - 0.24 ns more insertion delay
   * - a repeater every 600 um, ``sg13g2_buf_16`` trunk
     - 49%
     - 0.7 ns less insertion delay
   * - SRAMs off the tree
     - 42%
     - registers spread over 0.55 ns

The tree of section Clock trees places a repeater every 200 um, not 600 um, for the fanout
limit, and that costs 12% more clock power at the same stage (a tree builder run on the
base placement of release 2.0 with both spacings), so about 47% is left. Run R25, with 600
um, measured 13.88 mW for the final revision at sign-off, 45% of release 1.3's. These are
estimates at the clock tree stage and one run, so the goal of the sign-off is set with a
margin: the clock power must come to at most 75% of release 1.3's, 22.922 mW for the base
and 23.007 mW for the final revision, and the block's power must fall by at least 7.5 mW,
to 97.245 and 97.427 mW, so that no saving in the clock is spent elsewhere. The
registers' own clock power does not rise with the slower leaf edges, because the
flops' CLK tables are almost flat in the input slew (0.0111 pJ at 19 ps, 0.0107 pJ at
97 ps).

The repair margin for setup stays at 0.3 ns. In release 1.3 it cost almost no power:
setup repair upsized three cells of the base after the clock tree and at global route,
where the resizer met 0.3 ns everywhere else already. The cells that repair adds are hold
buffers (1,383 in the base) and buffers for slew and capacitance (168). With the 2.0
tree the same stages added 646 hold buffers to the base (run R25).

Power grid
----------

Standard-cell rails are on Metal1. Vertical TopMetal1 straps, 75.6 um apart, join the
rails through a via stack at each crossing, and they are the block's supply pins. Over
each SRAM, horizontal Metal5 straps cross the macro's vertical Metal4 bars (``VDD!``,
``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. The standard-cell area has no
Metal5 straps: a Metal5 strap joined to a rail along its length needs via stacks down to
Metal1 all the way, which no vertical wire on Metal2 to Metal4 can cross. The chip joins
the TopMetal1 straps from TopMetal2. The grid stops at the keep-out's edge.

The specification's static IR drop of 3% per rail is shared between the block and the
chip grid, because their drops add. The block takes at most 1.5% (16 mV at the slow
corner's 1.08 V), measured from its TopMetal1 pins, and the chip keeps the other 1.5%.

Test structure
--------------

The design has full scan. The flow replaces every flop with a scan flop and stitches
eight chains. Chains 0 to 6 hold the ``clk`` flops and are balanced, and chain 7 holds
the ``aclk`` flops. No chain mixes the two clocks. The scan ports are declared in the
RTL with ``scan_out`` tied low until stitching. Every clock gate takes ``scan_en`` as its
test enable, so that all gated clocks run while you shift.

Size
----

The plan counted about 30,000 placed instances for the base and 32,500 for the final
revision, with two lanes. The first placements hold 60,079 and 62,658 (runs P3 and P4 in
``runs/``): 40,240 logic cells, 5,934 flops, 7,970 tie cells and 5,920 repair buffers in
the base, of which the engine takes 27,057 and the peak unit 12,215. Two lanes are the
least that meets the record time, since one lane would double the 8,704 butterfly cycles
to 17,408 against 9,216. The engine therefore has no lane-count parameter, and the
planned size is corrected to the measured figures. Nothing is padded or cut. Most tie
cells hold the reset pin of a flop without a reset, because every flop of the kit has
one. The flow shares each tie cell among up to eight tied pins within 40 um, which
removes 6,394 of the base's 7,970 tie cells and 6,693 of the final's 8,290 (run G4).

The pairing unit of the final revision was expected to add about 8% of logic, which
would have taken the final from 51% to about 55% in the base's outline. Like the cell
counts, that was an estimate. Measured, the final holds 4.7% more standard-cell area
than the base (0.974 against 0.931 mm2 routed, run R7, and 5.7% in run R8), so it lands near 53% in the same
outline, and no logic is added to reach a size. The routed check holds the final to the
base's outline and pins, to a global route without overflow, and to at most 56%, which
is what a growth of 8% from 51% would need.
