R20: make signoff of the release commit, and release 1.2
========================================================

Run R20 is ``make -j4 signoff NUM_CORES=6`` from a fresh clone at ``aa30ce4`` with an
empty build folder and the locked limits beside the clone, as in CI's checkout, started
at 21:33 on 24 December 2026 with nothing else on the machine (15 cores). It rebuilt the
base and the final revision from RTL to GDS with their two ECO rounds, built the
velocity ECO from the final's signed layout, added the spare cells to the base's and the
ECO's signed layouts, and ran the project's checks and ``signoff run --record`` on all
five configurations. Make ended at 01:12 with exit status 0, 3 hours 39 minutes after the start.

.. list-table::
   :header-rows: 1

   * - stage (log written)
     - base
     - final
     - velocity ECO
   * - synthesis, detailed placement
     - 21:34, 21:40
     - 21:34, 21:41
     - 23:16 (patched RTL)
   * - clock tree, global route
     - 21:44, 21:54
     - 21:44, 21:52
     -
   * - detailed route, final report
     - 22:43, 22:46
     - 22:43, 22:46
     - ECO patch 23:23, report 23:26
   * - ECO step, round 1 and round 2
     - 23:02, 23:16
     - 23:03, 23:12
     - 23:39, 23:53
   * - spare stage, final report
     - 23:38, 23:41
     -
     - 00:20, 00:23
   * - sign-off runs
     - 23:59 to 00:27, spares 00:27 to 00:56
     - 23:29 to 23:58
     - 00:11 to 00:41, spares 00:42 to 01:12

The spare stages ran beside the other layouts' checks, and the sign-off runs two at a
time, one under each run-table lock.

Reproduction
------------

The routed netlists and databases (``6_final.v`` and ``6_final.odb``) of ``base_eco``,
``final_eco`` and ``final_velocity_eco`` are byte for byte those of run R18, whose
netlists were those of R15 and R16. Those of ``base_spares`` and ``final_velocity_spares``, with their
``6_1_fill.odb``, are byte for byte those of run R19. Each GDS differs from the earlier
one only in the dates of its library and structure records (404 in each file), as a
comparison with those dates set to zero showed. All twenty kept views under ``views/`` (five LEF files and fifteen
Liberty models) equal the ones that R20 rebuilt, byte for byte. ``runs/signoff.csv``
as written by R20's ``--record`` equals the committed one, so R20's sign-off figures
equal R18's for the three configurations of release 1.1 and R19's for the two spare
layouts, and the tables of runs/r19_spare_cells.rst hold for release 1.2.

Stage
-----

The spare stage's lines equal R19's. The ECO's:

.. code-block:: text

   Spares: 149 port registers, 119 clock leaf nets without one and with room for a sink (72 clk gated, 30 clk, 17 aclk)
   Spares: 152 clusters placed, 4299 fill cells taken out
   Spares:   39 clusters within a window of 40 um
   Spares:   82 clusters within a window of 60 um
   Spares:   23 clusters within a window of 80 um
   Spares:   6 clusters within a window of 100 um
   Spares:   2 clusters within a window of 120 um
   Spares: 152 spare flops on 79 clock leaf nets (56 clk, 96 clk gated), the farthest 415.3 um from the leaf's sinks
   Spares: 760 tie nets and 79 clock leaf nets to route
   Spares: detailed route clean
   [INFO ANT-0002] Found 3 net violations.
   Spares: round 1 of antenna repair, 3 diodes
   Spares: detailed route clean
   [INFO ANT-0002] Found 0 net violations.

Each layout has 152 clusters of 20 cells (15 spares and 5 ties), 3,040 cells and 37,783
um2 in all: 304 ``sg13g2_buf_4``, 304 ``sg13g2_inv_1``, 152 each of the eleven other
spare types, 608 ``sg13g2_tielo`` and 152 ``sg13g2_tiehi``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bsp_final: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bsp_base: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bsp_final_velocity: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_base_spares: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_final_velocity_spares: 31 passed; not applicable: levels, faults, record

``lock`` passed in every verdict. ``record`` is not applicable because the run writes the
figures to ``runs/signoff.csv``.

Every project check passed, each with its planted fault found. The base's spare layout:

.. code-block:: text

   check: utilization: 51.4% (cells 940890 um2 over 3414483 um2 of core less 1419057 um2 of SRAMs and 166335 um2 of keep-out), 51% at freeze (50.9% routed, run R5), ceiling 56%
   check: spares: 152 clusters, 152 grid points in the plan (pitch 110.0 um)
   check: spares: 152 clusters of 20 cells with the planned mix, 0 without
   check: spares: 0 spare cells in the keep-out, a blockage, an SRAM halo of 10.0 um or a pin strip of 20.0 um
   check: spares: 152 complete clusters, largest distance from a standard cell to the farthest gate or buffer of its nearest one 135.8 um (fanout22028), reach 140 um
   check: spares: 0 spare inputs not tied by a tie cell of their cluster
   check: spares: 152 spare flops, 0 not on a clock-tree leaf net of at most 8 scan-flop sinks
   check: spares: 0 spare flops on a leaf net that clocks one of the 133 port registers
   FLOORPLAN CHECK PASS
   FAIL: spares: 151 clusters, 152 grid points in the plan (pitch 110.0 um)
   FAIL: spares: 151 clusters of 20 cells with the planned mix, 1 without spare_r00_c19 missing
   FAIL: spares: 1 spare inputs not tied by a tie cell of their cluster spare_r13_c17_inv_1_0/A
   The routed check found the removed cluster and the floating spare input
   scan_shift: 152 spare flops, 0 in a chain, 0 with a scan enable not tied low
   SCAN SHIFT PASS
   FOUR-STATE PASS: every control output known after each reset (build/base/results/ihp-sg13g2/katahdin_bsp/base_spares/6_final.v)
   PASS: hand-off views of base, 12 files in build/base/spares/views, 286 s

On the ECO's spare layout the routed check gave 54.2% and 132.7 um, 56 flops on ungated
and 96 on gated core-clock leaves, and the same planted faults failed. Mutants and
coverage equal R18's: 27 of 30 (base) and 29 of 30 (ECO) in the ``all`` draw, 18 of 20
with one equivalent in the ``control`` draw, lines 99.86% and 99.87%. The survivors are
those listed in :doc:`b1_bench_and_mutants`. ``drc`` ran the kit's 862 rules in each run.

Release runs
------------

``runs/signoff.csv`` was unchanged by R20's ``--record``, so the release commit
``078a321`` adds only the part of this record above and the rows of the run table. The
clone was pulled to it, and ``signoff run signoff/CFG.toml -j 3 --release`` ran on the
five configurations side by side from 01:38 to 02:06, on R20's build folder, with a CI
run of the same commit beside them.

.. code-block:: text

   SIGNOFF PASS bsp_base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bsp_final: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bsp_final_velocity: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bsp_base_spares: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bsp_final_velocity_spares: 32 passed; not applicable: levels, faults

``lock`` and ``record`` (19 of 19 items, the figures equal R20's ``--record``) passed in
each, ``frozen`` 7 of 7 for the ECO and 9 of 9 for each spare layout, ``goals`` 4, 8 and
10 of their items, and ``drc`` 3 of 3 in each (1,321 to 1,433 s). The release runs' DRC
notes say what they left out: ``the kit's extra rules were not run: this is a release of
over 10,000 cells`` and ``density was not checked``. R20's ``make signoff`` runs ran the
extra rules.

Release 1.2 is therefore commit ``078a321``: the base revision and the final revision with
the velocity ECO of release 1.1, each with its spare cells, with the views under
``views/base_spares/`` and ``views/final_velocity_spares/``.

Layout pictures
---------------

The spare layouts are byte for byte run R19's, so the pictures drawn from R19 stand for
them: runs/img/base_spares_route.png and runs/img/final_velocity_spares_route.png, each
cluster a black square at the centre of its cells.

.. image:: img/final_velocity_spares_route.png
