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

The first three get better tests (cases ``ties``, ``tie_order``, ``alignment``,
``floor_edge`` and others in ``tests/cases/``; see the bench's ``cases`` run). The fourth
holds the peak unit's clock gate open, which changes no output, so no functional test
can see it; it stays listed as a survivor.

Unchecked
---------

Coverage, gate-level simulation and equivalence were not run in B1 or B2.
