R17: make signoff of a clean checkout, with the velocity ECO
=============================================================

Run R17 is ``make -j3 signoff NUM_CORES=6`` from a fresh clone at ``8b88d3e`` with an
empty build folder, started at 05:54. It rebuilt the base and the final revision from
RTL to GDS with their two ECO rounds, then built the velocity ECO from the final's
signed layout, and ran the project's checks and ``signoff run --record`` on all three
configurations. A CI run and run R16's sign-off run shared the machine for part of it.

Commits after ``8b88d3e`` changed ``flow/eco_patch.tcl`` (an unused variable and a
second dictionary of places removed, rerun with the same result) and
``scripts/eco_cones.py`` (unread load lists and macro tests removed, same edits), besides
documents. R17 is therefore a clean rebuild of the flow, not the release run of 1.1,
which must run on the release commit itself.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
     - velocity ECO
   * - layout and ECO rounds done
     - about 07:40
     - about 07:40
     - about 08:15 (eco-layout after the final's layout)
   * - project checks
     - passed
     - passed
     - passed
   * - sign-off run
     - to about 08:45
     - to about 08:15
     - to 09:15, when make ended with exit status 0

Reproduction
------------

The routed netlists of the base and the final (``6_final.v`` of ``REV_eco``) are byte
for byte run R15's, so make still rebuilds release 1.0's databases exactly. The ECO's
netlist comparison wrote the same edits as run R16, and the ECO's routed netlist and its
four kept views (LEF and three Liberty models) are byte for byte R16's. ``runs/signoff.csv``
as written by R17's ``--record`` equals the committed one, R16's rows for the ECO included (the clone at ``8b88d3e`` had no ECO rows yet).

.. code-block:: text

   SIGNOFF PASS bsp_final: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS bsp_base: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS bsp_final_velocity: 30 passed; not applicable: lock, levels, faults, record

Every project check passed: the routed check on all three layouts (base 49.4%, final and
ECO 52.1%, frozen outline, no overflow) with its grown outline found, the clock reports,
scan shift and four-state simulations with their planted faults, and the views with
theirs. ``lock`` is not applicable because the clone has no lock folder beside it.

Not run: ``signoff run --release`` on any configuration.
