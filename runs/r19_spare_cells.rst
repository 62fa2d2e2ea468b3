R19: spare cells on release 1.1's layouts
=========================================

Run R19 built the spare layouts of release 1.2 by ``make REV=base spares`` and ``make
REV=final ECO=velocity spares`` from the signed layouts of run R18 (``base_eco`` and
``final_velocity_eco``, linked into a working build), and ran the project's checks and
``signoff run --record`` on ``bsp_base_spares`` and ``bsp_final_velocity_spares``, with the
stage and checks of commit ``d60fe65`` and the configurations of the commit that adds
this record. Both
configurations gave SIGNOFF PASS, with ``lock`` passing. It is not the release run: that is
one ``make signoff`` of a clean checkout, which has not been run yet.

Both stages ran side by side at 7 threads each on 24 December 2026, from 19:06 to 19:28
(base) and 19:30 (ECO) with their final reports and GDS. The two sign-off runs, side by
side at 6 threads each, took 31 minutes (base) and 43 minutes (ECO) from 19:36, most of
it DRC (1,856 and 1,936 s).

Stage
-----

.. code-block:: text

   Spares: 133 port registers, 123 clock leaf nets without one and with room for a sink (27 aclk, 62 clk gated, 34 clk)
   Spares: 20 cells a cluster, 248.573 um2, 32 inputs tied low by 4 sg13g2_tielo and 1 tied high by 1 sg13g2_tiehi
   Spares: 152 grid points clear of the keep-out, the SRAM halos and the pin strips, pitch 110.0 um
   Spares: 152 clusters placed, 4177 fill cells taken out
   Spares: 152 spare flops on 74 clock leaf nets (75 clk, 77 clk gated), the farthest 272.6 um from the leaf's sinks
   Spares: 760 tie nets and 74 clock leaf nets to route
   Spares: detailed route clean
   [INFO ANT-0002] Found 2 net violations.
   Spares: round 1 of antenna repair, 2 diodes
   Spares: detailed route clean
   [INFO ANT-0002] Found 0 net violations.

That is the base. The ECO's stage found 149 port registers and 119 free leaves, took 4,299
fill cells out, hung its flops on 79 leaves (56 ungated, 96 gated, the farthest 415.3 um
away) and gave 3 nets a diode. In both, 62 or 39 clusters fitted in the 40 um window and
the rest in 60 to 120 um windows.

What the run decided
--------------------

The stage went through four versions before this run, each judged on the same two
layouts.

- A tied clock pin makes a spare flop an unclocked register. On the base layout with one
  such flop, ``check_setup`` reported "There is 1 unclocked register/latch pin", which the
  ``constrained`` item refuses. The flops are therefore sinks of clock leaves, and the
  frozen comparison lists the spare cells as its exception.
- A first plan with a 200 um pitch and 25 cells a cluster was priced again after the
  spare-cell review (doc/design_review.rst, S1 to S9). With the slowest spare gate and the
  5% derate, no pitch lets a fix through a multiplexer reach the peak unit's worst paths,
  so the pitch is now set by area and a reach of 140 um.
- The first sign-off of the spare layouts failed ``antenna``: 2 nets of the base (ratios
  201.84 and 306.67) and 3 of the ECO (409.97, 266.21 and 243.19), all neighbours that the
  stage's detailed route had moved. The stage now checks antennas after its route and adds
  a diode to each failing net. The first try renamed each diode before the next route, and
  the router then stopped with "DRT-0297 inst ANTENNA_228 not found in db", so the names
  are now given after the last route. The frozen comparison does not count diodes, and an
  exception naming them failed as matching no change.
- In the next layouts, six spare flops on the far leaf of the ``smp_down`` register made it
  127 ps later at the slow corner, so the final model's ``smp_down`` hold constraint rose
  from 1.247 to 1.374 ns. Leaves that clock a port register are now left alone, and the
  flop with the fewest free leaves in reach takes its leaf first, which also brought the
  base's longest clock stub from 386 to 273 um.

Project checks
--------------

Every check passed on both spare layouts, and every planted fault was found: the routed
check with its grown outline and with a removed cluster and a floating spare input
(``check-spares-bad``), the clock report, scan shift through the eight chains, four-state
and views.

.. code-block:: text

   check: utilization: 51.4% (cells 940890 um2 over 3414483 um2 of core less 1419057 um2 of SRAMs and 166335 um2 of keep-out), 51% at freeze (50.9% routed, run R5), ceiling 56%
   check: spares: 152 complete clusters, largest distance from a standard cell to the farthest gate or buffer of its nearest one 135.8 um (fanout22028), reach 140 um
   check: spares: 0 spare flops on a leaf net that clocks one of the 133 port registers
   check: spares: spare flops by leaf clock: 75 clk, 77 clk gated
   FAIL: spares: 151 clusters of 20 cells with the planned mix, 1 without spare_r00_c19 missing
   FAIL: spares: 1 spare inputs not tied by a tie cell of their cluster spare_r13_c17_inv_1_0/A
   scan_shift: 152 spare flops, 0 in a chain, 0 with a scan enable not tied low

The first four lines are the base's routed check, the two FAIL lines its planted faults.
On the ECO the check gives 54.2% and 132.7 um. ``make spare-budget`` finds the worst setup
slack of the peak, pairing and register units at 0.798 ns (base) and 0.710 ns (ECO), and 8
of 1,694 and 53 of 2,025 register inputs below the 0.956 ns that a fix at the reach needs,
all in the peak unit.

Before and after
----------------

Release 1.1's figures are those of run R18. Slack is the sign-off's, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - base (R18)
     - base with spares
     - ECO (R18)
     - ECO with spares
   * - setup, func, slow and fast
     - +0.533, +3.129
     - +0.504, +3.128
     - +0.256, +3.072
     - +0.249, +3.070
   * - hold, func, slow and fast
     - +0.075, +0.048
     - +0.076, +0.042
     - +0.062, +0.050
     - +0.066, +0.043
   * - setup, shift, slow and fast
     - +20.051, +22.299
     - +20.054, +22.300
     - +20.011, +22.277
     - +20.009, +22.275
   * - hold, shift, slow and fast
     - +0.075, +0.048
     - +0.076, +0.042
     - +0.062, +0.050
     - +0.066, +0.043
   * - placed cells, cell area
     - 57,231, 903,096 um2
     - 60,273, 940,890 um2
     - 59,996, 952,662 um2
     - 63,039, 990,461 um2
   * - routed utilization
     - 49.4%
     - 51.4%
     - 52.1%
     - 54.2%
   * - wire length, vias
     - 3,794,966 um, 400,795
     - 3,838,638 um, 413,147
     - 3,977,216 um, 420,103
     - 4,023,725 um, 432,751
   * - leakage, total power
     - 16.103 uW, 103.765 mW
     - 16.548 uW, 104.744 mW
     - 16.898 uW, 104.083 mW
     - 17.343 uW, 104.926 mW
   * - clock power
     - 30.220 mW
     - 30.561 mW
     - 30.385 mW
     - 30.675 mW
   * - static IR drop
     - 2.724 mV (0.227%)
     - 2.729 mV (0.227%)
     - 2.840 mV (0.237%)
     - 2.842 mV (0.237%)
   * - clock skew, clock slew
     - 0.849 ns, 66.0 ps
     - 0.869 ns, 87.7 ps
     - 0.983 ns, 99.5 ps
     - 1.026 ns, 99.6 ps
   * - aclk after clk at the crossing, slow and fast
     - +0.023, +0.050
     - +0.027, +0.054
     - +0.005, +0.052
     - +0.000, +0.051
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 3,040, 0, 0, 0; 1,913
     -
     - 3,040, 0, 0, 0; 1,947

Power moved by 0.98 and 0.84 mW, not by the spares' leakage alone (0.45 uW), because the
spare flops are clocked. The fast corner's hold margin fell by 6 and 7 ps, and the skew
and slew figures rose, because the spare flops' own clock pins are among the sinks and
their stubs load their leaves. Of the views, each LEF equals release 1.1's byte for byte.
The largest change in the Liberty models is the final's ``clk`` maximum clock-tree path,
48.7 ps longer at the slow corner, which is the latest spare flop's arrival. Among the
ports, the largest change is 29.5 ps on the setup of ``s_axi_awaddr[10]`` in the base's
slow model.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bsp_base_spares: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_final_velocity_spares: 31 passed; not applicable: levels, faults, record

Mutants and coverage are those of the base and of the ECO's patched RTL (27 and 29 of 30,
18 of 20 control, lines 99.86% and 99.87%). ``record`` is not applicable because the run
wrote its figures to ``runs/signoff.csv``.

Not run
-------

The spare stages did not start from layouts that this run built: they took R18's, which
R18 rebuilt byte for byte from a clean checkout. The ``make signoff`` of a clean checkout
with all five configurations, and the ``--release`` runs, have not been run, so release
1.2 is not made.

Layout pictures
---------------

runs/img/base_spares_route.png and runs/img/final_velocity_spares_route.png show the two
spare layouts, each cluster as a black square at the centre of its cells (``make image`` with the layout's database as ``ODB``).
