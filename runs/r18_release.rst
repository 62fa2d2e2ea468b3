R18: make signoff of the release commit, and release 1.1
========================================================

Run R18 is ``make -j3 signoff NUM_CORES=6`` from a fresh clone at ``a5e4cce`` with an
empty build folder, started at 10:48 with nothing else on the machine. It rebuilt the
base and the final revision from RTL to GDS with their two ECO rounds, built the
velocity ECO from the final's signed layout by ``make REV=final ECO=velocity
eco-layout``, and ran the project's checks and ``signoff run --record`` on all three
configurations. Make ended at 13:58 with exit status 0.

.. list-table::
   :header-rows: 1

   * - stage (log written)
     - base
     - final
     - velocity ECO
   * - synthesis, detailed placement
     - 10:49, 10:55
     - 10:49, 10:55
     - 12:29 (patched RTL)
   * - clock tree, global route
     - 10:58, 11:08
     - 10:59, 11:07
     -
   * - detailed route, final report
     - 11:55, 11:59
     - 11:54, 11:58
     - ECO patch 12:36, report 12:39
   * - ECO step, round 1 and round 2
     - 12:17, 12:30
     - 12:17, 12:26
     - 12:51, 13:03
   * - sign-off run
     - 13:08 to 13:32
     - 12:42 to 13:08
     - 13:32 to 13:57

Reproduction
------------

The routed netlists (``6_final.v`` of ``base_eco``, ``final_eco`` and
``final_velocity_eco``) are byte for byte those of run R17, and so those of R15 (base,
final) and R16 (ECO). All twelve kept views under ``views/`` (three LEF files, nine
Liberty models) equal the ones that R18 rebuilt, byte for byte. ``runs/signoff.csv`` as
written by R18's ``--record`` equals the committed one.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bsp_final: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS bsp_base: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS bsp_final_velocity: 30 passed; not applicable: lock, levels, faults, record

``drc`` passed 3 of 3 items in each (1,407 to 1,554 s). ``lock`` is not applicable
because the clone has no lock folder beside it; ``record`` because the run writes the
figures to ``runs/signoff.csv``.

Every project check passed, each with its planted fault found:

.. code-block:: text

   final:    check: utilization: 52.1% (cells 952246 um2 over 3414483 um2 of core less 1419057 um2 of SRAMs and 166335 um2 of keep-out), 51% at freeze (50.9% routed, run R5), ceiling 56%
             FLOORPLAN CHECK PASS
   base:     check: utilization: 49.4% (cells 903096 um2 over 3414483 um2 of core less 1419057 um2 of SRAMs and 166335 um2 of keep-out), 51% at freeze (50.9% routed, run R5), ceiling 56%
             FLOORPLAN CHECK PASS
   ECO:      check: utilization: 52.1% (cells 952662 um2 over 3414483 um2 of core less 1419057 um2 of SRAMs and 166335 um2 of keep-out), 51% at freeze (50.9% routed, run R5), ceiling 56%
             FLOORPLAN CHECK PASS
   each:     SCAN SHIFT PASS
             FOUR-STATE PASS: every control output known after each reset
             PASS: hand-off views of ..., 12 files
             The views check found every planted fault

with the clock reports of all three and the grown outline of ``check-routed-bad`` caught,
as make's exit status 0 shows.

Release runs
------------

``runs/signoff.csv`` was unchanged by R18's ``--record``, so the release commit
``0e9e8ec`` adds only the part of this record above. The clone was pulled to it, and
``signoff run signoff/CFG.toml -j 5 --release`` ran on the three configurations side by
side from 14:39 to 14:56, on R18's build folder.

.. code-block:: text

   SIGNOFF PASS bsp_base: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS bsp_final: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS bsp_final_velocity: 31 passed; not applicable: lock, levels, faults

``record`` passed 19 of 19 items in each (the figures equal R18's ``--record``, and so
R15's and R16's), ``frozen`` 7 of 7 and ``goals`` 8 of 8 for the ECO, ``goals`` 4 of 4
for the base and the final, and ``drc`` 3 of 3 in each (899 to 971 s). The release
runs' DRC notes say what they left out: ``the kit's extra rules were not run: this is a
release of over 10,000 cells`` and ``density was not checked``; R18's ``make signoff``
runs ran the extra rules. Mutants (the ``all`` draw): 27 of 30 caught in the base, 29 of
30 in the final and the ECO; the ``control`` draw caught 18 of 21, one equivalent, in
each. The survivors are the lanes' full-scale flags, the peak unit's clock-gate enable
and the sequencer's stall, the ones analysed and listed as weaknesses in
:doc:`b1_bench_and_mutants`.

Release 1.1 is therefore commit ``0e9e8ec``: the base revision of release 1.0 and the
final revision with the velocity ECO, with the views under ``views/base/`` and
``views/final_velocity/``.

Layout pictures
---------------

R18's routed databases (``6_final.odb`` of ``base_eco`` and ``final_velocity_eco``) are
byte for byte run R17's, and its routed netlists R15's and R16's. The pictures were not
drawn again; those drawn from R15 and R16 stand for the same netlists: the base in
``img/base_route.png`` (run R15) and the final with the velocity ECO in
``img/final_velocity_route.png`` (run R16).

.. image:: img/final_velocity_route.png
