R15: make signoff from a clean checkout, and release 1.0
========================================================

Run R15 is ``make -j2 signoff NUM_CORES=6`` from a fresh clone at ``b7c7888`` with an
empty build folder, started at 21:16 on a machine that had no earlier build. Run R14
(ECO step of the same commit on R12's layouts) ran beside it until 23:11, and a CI run
(``.ci/run`` on a clean clone) from 23:46, so the stage times below are those of a shared
machine.

The clone was pulled to ``fb85f9c`` at 22:45, during the ECO step's first round. The
two commits in between changed only ``views/`` (R14's Liberty models), ``signoff/pending``
(the antenna row dropped) and ``runs/``; no build step reads them, and the sign-off runs
read them as committed at ``fb85f9c``.

.. list-table::
   :header-rows: 1

   * - stage (log written)
     - base
     - final
   * - synthesis
     - 21:16
     - 21:16
   * - detailed placement
     - 21:25
     - 21:26
   * - clock tree, global route
     - 21:28, 21:39
     - 21:30, 21:38
   * - detailed route, final report
     - 22:31, 22:34
     - 22:31, 22:35
   * - ECO step, round 1 and round 2
     - 22:53, 23:07
     - 22:54, 23:04
   * - project checks (routed check, clock report, scan shift, four-state, views)
     - to about 23:21
     - to about 23:18
   * - sign-off run
     - 23:52 to 00:19
     - 23:21 to 23:52

Reproduction
------------

R15's routed netlists (``6_final.v`` of ``REV_eco``) and all eight kept views (two LEF
files, six Liberty models) are byte for byte those of run R14, and R15's ECO step read
the routed layouts with run R9's and R12's figures to the picosecond. At 6 threads the
flow therefore gives the same layout from a clean checkout.

The ECO step buffered the same three antenna pins as in R14, and the checker found no
antenna net after either round:

.. code-block:: text

   base:  ECO:   u_engine/u_xbar/eco_antenna_024081 at 88320 498960 MX
   final: ECO:   u_engine/u_lane0/eco_antenna_124856 at 29760 483840 MX
          ECO:   eco_antenna_024855 at 784320 223020 R0
   base:  after the ECO, new wires not extracted ... slow corner: setup 0.532 ns, hold 0.075 ns
   final: after the ECO, new wires not extracted ... slow corner: setup 0.390 ns, hold 0.062 ns

Verdicts
--------

Both ``signoff run --record`` runs of ``make signoff`` passed every group:

.. code-block:: text

   bsp_final  PASS  rebuilt 4 of 4, design, size, structure, bench, crossings, equiv, antenna 1 of 1,
                    placement, coverage, parasitics, electrical, corners, slack 30 of 30, grid,
                    exceptions, constrained, clocks, sdc, routing, power, ir, gatesim, macros, rtl,
                    lvs 12 of 12, mutants, drc 3 of 3 (1,611 s), goals
              N/A   lock (the clone has no lock folder beside it), frozen, levels, faults,
                    record (figures written to runs/signoff.csv)
              SIGNOFF PASS bsp_final: 29 passed; not applicable: lock, frozen, levels, faults, record
   bsp_base   the same groups, drc in 1,622 s
              SIGNOFF PASS bsp_base: 29 passed; not applicable: lock, frozen, levels, faults, record

The ``lock`` group compares the project with the lock folder beside its checkout, which a
clone elsewhere does not have; ``signoff lock`` in the project's own checkout gave
``LOCK PASS`` (0 of 2 locked files missing or changed) at 23:55.

Sign-off figures (slow corner for setup, fast for hold; power at the typical corner with
the bench's workload):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup, worst (ns)
     - +0.533
     - +0.256
   * - hold, worst (ns)
     - +0.048
     - +0.050
   * - cell area (mm2), routed utilization
     - 0.903, 49.4%
     - 0.952, 52.1%
   * - wire length (m)
     - 3.795
     - 3.965
   * - power (mW), static drop
     - 103.8, 0.23%
     - 104.1, 0.24%
   * - mutants killed, lines, branches
     - 27 of 30, 99.86%, 99.80%
     - 29 of 30, 99.87%, 99.82%

Release runs
------------

``runs/signoff.csv`` from R15's ``--record`` was committed as ``b105813``, the clone was
pulled to it, and ``signoff run --release`` ran on each configuration there from 00:19.

.. code-block:: text

   bsp_base   PASS  record 19 of 19 (R15's figures), drc 3 of 3, and every other group
              SIGNOFF PASS bsp_base: 30 passed; not applicable: lock, frozen, levels, faults
   bsp_final  PASS  record 19 of 19, drc 3 of 3, and every other group
              SIGNOFF PASS bsp_final: 30 passed; not applicable: lock, frozen, levels, faults

Both ended by 00:36. At a release the DRC leaves out the kit's extra rules for a design
of over 10,000 cells, as the command prints (``note: the kit's extra rules were not run:
this is a release of over 10,000 cells``); the ``make signoff`` runs above printed no such
note. Every DRC run here, release or not, also printed ``note: density was not checked``
and left the kit's SRAMs unchecked inside, as black boxes.

A first ``--release`` run of the final, from 23:52 on ``fb85f9c``'s tree with R15's
recorded rows for the final in ``runs/signoff.csv``, had already given
``SIGNOFF PASS bsp_final: 30 passed`` (``record`` 19 of 19, ``drc`` in 698 s); it was
run again at ``b105813`` so that both release runs stand on one commit.

Project checks
--------------

.. code-block:: text

   final: check: utilization: 52.1% (cells 952246 um2 ...), routed window 50.0 to 56.0%
          FLOORPLAN CHECK PASS
   base:  FAIL: utilization: 49.4% (cells 903096 um2 over 3414483 um2 of core less 1419057 um2
          of SRAMs and 166335 um2 of keep-out), routed window 50.0 to 52.0%
          FLOORPLAN CHECK FAIL (1)
   both:  SCAN SHIFT PASS, and SCAN SHIFT FAIL on the planted tie
          FOUR-STATE PASS, and FOUR-STATE FAIL on the planted fault (pk_valid)
          The views check found every planted fault
   clock: aclk minus clk at the crossing: base +0.023 ns slow, +0.050 ns fast;
          final +0.004 ns slow, +0.052 ns fast
          scan chain ends: base 0.388 ns slow, 0.191 ns fast; final 0.433 ns slow, 0.174 ns fast
   views: Liberty clock to output below the routed netlist, slow / typ / fast:
          base 39.5 / 22.0 / 13.2 ps, final 34.5 / 19.5 / 11.9 ps (tolerance 100 ps);
          setup and hold 0.0 ps apart (tolerance 1 ps)

The base's routed utilization is the one miss of the project's checks, the item that
``signoff/pending`` lists (``routed_utilization``). Because of it ``make signoff`` ends
with an error for the base: every check ran, and only that one failed.
