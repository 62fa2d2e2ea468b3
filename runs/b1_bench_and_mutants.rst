B1 and B2: bench, mutants and the schedule model
================================================

The testbench was written from the interface specification and checks every peak word
against the reference model's expected files. Its first full pass on the RTL of both
revisions (B1, at 605c2de) and the pass after the engine's pipelining (B2, at 0c71608)
gave these figures from the ``workload`` run, by ``signoff run --only design,bench``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 60 s
   figures: bench_record_cycles=8848 bench_latency_cycles=8905

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - B1
     - B2
   * - ``record_cycles``
     - 9,216
     - 8,846
     - 8,848
   * - ``latency_cycles - record_cycles``
     - 768
     - 57
     - 57
   * - engine cycles a record (schedule model)
     - 9,100 planned
     - 8,815 (8,875 with ten refusals)
     - 8,818 (8,878 with ten refusals)
   * - read to write-back in the butterfly loop
     - 
     - 9 cycles
     - 10 cycles

The schedule model (``model/schedule.py``) proves the working-bank, range-vector,
record-buffer and correction-table maps conflict-free in every stage, replays 66,560
bank reads a two-record run for read-after-write order and the two-port no-collision
rule, and fails on a planted bad map (``--bad-map range``: 2,944 faults, the first
"segment 0 stage 15 slot 16 range writes: banks [0, 1, 1, 0]").

Mutants
-------

``signoff run signoff/bsp_base.toml --only mutants`` at a4ebd19 passed both bars
(4 minutes on 3 cores), with four survivors:

.. code-block:: text

   survivor 5 (all): rtl/bsp_peak_detect.sv:61: u_peak.u_lower.first_magnitude[3] stuck at 1 in 'first_magnitude >= second_magnitude'
   survivor 19 (all): rtl/bsp_peak_floor.sv:35: u_peak.pipe_valid[2] stuck at 1 in 'pair_valid <= 1'b0;'
   survivor 94 (control): rtl/bsp_sequencer.sv:716: 'exponent_difference[segment] == 6'd1' inverted
   survivor 95 (control): rtl/bsp_peak.sv:121: 'state != STATE_IDLE' stuck at 1 in 'state != STATE_IDLE || bins_valid'

The pipelined lanes of 0c71608 moved the draw: the default draw then caught 25 of 30 in
the base revision (one short of the bar), with survivors in the lanes' full-scale flags,
the peak detector's near-equal compare, the floor pipeline's valid and the sequencer's
stall. Seven new model cases (``ties``, ``tie_order``, ``floor_edge``, ``alignment``,
``sole_segment``, ``list_lengths``, ``pair_greedy``) and a paused-record check in the
``overrun`` run answer them. Each case's generator asserts what it promises, for example
a bin exactly one above its neighbour at 8192 (``ties``), a peak exactly on the floor and
one just above it (``floor_edge``), and a segment aligned by exactly one that alone sets
the range transform's first shift (``alignment``). With them, at 68c1830 plus the new
bench:

.. list-table::
   :header-rows: 1

   * - revision, draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - base, default
     - 27 of 30
     - 18 of 20
   * - final, default
     - 29 of 30
     - 18 of 20
   * - base, seed 2 and 3
     - 28 and 29
     - 19 and 18
   * - final, seed 2 and 3
     - 29 and 29
     - 19 and 18

The survivors that remain were analysed one by one and no test can reach them. The
lanes' full-scale flags (``bsp_lane.sv`` lines 485 to 500) can never be set, because the
inverse transform's last stage is bounded by 3M/2^s, at most 24,576, for any table; the
peak unit's clock-gate enable held open changes no output; the sequencer's stall with
the de-ramp write stuck on only delays the engine, which no port shows within the bench's
records; others are overwritten before use or only add unused RAM reads. They are listed
here as weaknesses: the full-scale logic is dead and is a candidate for removal by the
RTL's owner.

Coverage at 68c1830 (``signoff run --only coverage``): lines 99.86% (1,470 of 1,472)
and branches 99.80% (497 of 498) in the base, 99.87% and 99.82% in the final revision.
The one branch not reached is the peak unit's ``default`` state arm, which no input
reaches. Coverage is not in CI yet.

Unchecked
---------

Gate-level simulation and equivalence were not run.
