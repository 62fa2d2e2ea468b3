Run R30: antenna diodes at the SRAM pins
========================================

Release 2.0's layouts of run R29 passed the sign-off's antenna check and the kit's DRC,
yet SRAM input nets in the base's GDS break the kit's antenna rule. ``check_antennas``
judges an SRAM pin by the macro's LEF and leaves out the macro's own wire: ``A_ADDR[6]``
of the 512x32 macro carries 10.95 um2 of Metal2 over a gate of 0.20 um2, 55 of the
limit of 200 before any route. The kit's deck credits a driver to a gate even when only a
higher metal joins them. A copy of that deck that credits a diode or a driver only from
the metal that joins it shows the faults.

Check
-----

``make antenna-strict`` makes that copy of the kit's ``antenna.drc`` at run time (three
substitutions, each confirmed by a ``grep`` of the copy), runs it on the finished GDS with
the macros' contents, and ``scripts/antenna_report.py`` lists every gate in its report
and fails on any, on a report it can't read, and on a log that does not show the last
rules. ``make antenna-strict-bad`` draws one gate whose 100 um2 Metal2 plate joins a diode
on Metal3 alone. The kit's deck passes it and the copy fails it:

.. code-block:: text

   antenna: Ant.b_Metal2 at (1.000, 0.250), cumulative metal ratio 1004.8 at Ant.b_Metal2, 6 rules broken
   ANTENNA STRICT FAIL

R29's base was rebuilt at ``NUM_CORES=6``. Synthesis to the clock tree ran once from an
empty build folder in the working tree, whose inputs to those stages are ``6b94788``'s,
and a clone at ``6b94788`` took that database on through routing, the ECO rounds and the
fill. The ECO rounds changed 33, 1 and 0 cells as in R29, and the views built from it are
R29's committed Liberty files byte for byte. The copy of the deck fails it on six SRAM
inputs, two gate polygons each (the second of each pair left out below), in 12 minutes at
four threads:

.. code-block:: text

   antenna: Ant.b_Metal2 at (380.875, 177.280), cumulative metal ratio 224.0 at Ant.b_Metal2, 6 rules broken
   antenna: Ant.b_Metal4 at (1383.270, 161.697), cumulative metal ratio 234.4 at Ant.b_Metal4, 4 rules broken
   antenna: Ant.b_Metal4 at (1406.220, 157.250), cumulative metal ratio 217.5 at Ant.b_Metal4, 4 rules broken
   antenna: Ant.b_Metal4 at (1840.230, 165.650), cumulative metal ratio 210.2 at Ant.b_Metal4, 4 rules broken
   antenna: Ant.b_Metal4 at (1863.180, 161.697), cumulative metal ratio 211.3 at Ant.b_Metal4, 4 rules broken
   antenna: Ant.b_Metal3 at (2076.640, 547.550), cumulative metal ratio 200.9 at Ant.b_Metal3, 5 rules broken
   antenna: 12 gates over a limit in 54 items
   antenna: worst cumulative metal ratio 234.4 (Ant.b_Metal4), limit 200

Each gate lies inside a macro, near an input pin: ``u_engine/u_bank0`` near
``A_ADDR[6]``, ``u_engine/u_tables/u_corr0`` near ``A_ADDR[6]`` (net
``u_engine/u_tables/u_corr0/net20505``) and ``A_BIST_ADDR[5]``, ``u_engine/u_tables/u_corr1``
near ``A_ADDR[6]`` and ``A_BIST_ADDR[5]``, and ``u_recbuf/u_bank3`` near ``A_DIN[18]``.
The pins were found by the nearest input pin in x to each gate, so a neighbouring pin
of the same bus is possible. Two of them are tied BIST inputs, so tie nets need the
diodes too.

Fix
---

``flow/macro_diodes.tcl`` gives every SRAM input and every gate on an SRAM output an
``sg13g2_antennanp`` of its own before global routing (``flow/global_route.tcl``), and each
ECO round gives a diode to a listed pin that has none on its net within 40 um
(``flow/eco.tcl``). The layouts of release 2.0 take it through ``MACRO_DIODES`` in
``flow/config.mk``, and release 1.3's flow does not.

Run
---

Both layouts ran in the working tree with the flow that ``f0daf72`` committed, at
``NUM_CORES=6`` side by side with the baseline: ``eco-source cts`` from an empty build folder (07:21 to 07:38), then ``final
eco eco-converge density-fill`` (base 07:38 to 09:09, final 07:40 to 09:22). Before global
routing each layout got 3,440 diodes, 2,960 at SRAM inputs and 480 at gates on SRAM
outputs, and after legalization the farthest stood 27.4 um (base) and 31.9 um (final) from
its pin. The ECO rounds then added diodes where their repair had split a net from its
diode: in the base's first round, nine of the 15 sit at SRAM inputs that the round buffered
beside the pin for slew, since the diode's wire had taken them over their slew limit.

.. code-block:: text

   Diodes: before global routing: 3440 SRAM pins and gates, 0 without a diode, the farthest diode 27.4 um away
   ECO: 15 diodes added at SRAM pins and the gates on SRAM outputs          (base, 6_2_eco)
   ECO: 39 new or resized cells
   ECO: 1 diodes added at SRAM pins and the gates on SRAM outputs           (base, 6_3_eco)
   ECO: 2 new or resized cells
   ECO: 0 new or resized cells                                              (base, 6_4_eco)
   Diodes: after the ECO: 3440 SRAM pins and gates, 0 without a diode, the farthest diode 32.6 um away
   ECO: 9 diodes added ... 59 new or resized cells                          (final, 6_2_eco)
   ECO: 1 diodes added ... 2 new or resized cells                           (final, 6_3_eco)
   ECO: 0 new or resized cells                                              (final, 6_4_eco)

The copy of the deck passes both layouts, in 13 and 14 minutes at four threads. Its first
run on each stopped when KLayout could not save the report under a relative path
(``6a270fd`` makes both paths absolute), and the final's was then run again alone:

.. code-block:: text

   antenna: 0 gates over a limit in 0 items
   ANTENNA STRICT PASS

Every project check passed on both layouts with its planted fault found (routed check,
spare faults, density slab, clock report, scan shift, four-state, views). Each LEF equals
release 1.3's byte for byte, and the Liberty files were copied into ``views/base_v2`` and
``views/final_v2``.

Sign-off
--------

``signoff run --record`` ran at ``cc81e89`` (base, 09:42 to 10:19) and ``52952c7``
(final, 09:48 to 10:26), with the new views, beside a CI run:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 162 s
   OPEN  drc          3 of 4 items passed, 2251 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1183.20, 739.62) in katahdin_bsp
   SIGNOFF OPEN bsp_base_v2 (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN bsp_final_v2 (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

TM2.c, tried again, fails as in R29 and stays the ``tool:`` row, so the verdicts are
R29's. The base's setup margin rose to +0.643 ns and its hold margin is +0.052 ns. The
final's hold margin fell to +0.023 ns at the fast corner, on the idle path from
``scan_in[5]`` to the first flop of chain 5 (``u_engine/u_tables/u_corr1/rdata[16]``, at
its scan input). The timing model's hold requirement on ``scan_in[5]`` is 0.706 ns above
R29's at the slow corner, and the cause in the new layout was not traced. The final's
next hold path, the worst between registers, is +0.051 ns (``u_deramp/group[28]`` to
``u_recbuf/u_bank0``). The margins stay above release 1.3's but for the final's hold, 20
ps below 1.3's +0.043 ns.

Before and after
----------------

From ``runs/signoff.csv`` before (R29, at ``6b94788``) and after this run, and the
project's checks:

==============================  ====  =========  =========  =========  =========
figure                          unit  base R29   base R30   final R29  final R30
==============================  ====  =========  =========  =========  =========
setup slack, slow               ns    +0.473     +0.643     +0.427     +0.497
hold slack, fast                ns    +0.050     +0.052     +0.055     +0.023
block power                     mW    89.745     89.826     90.159     90.183
clock network                   mW    16.472     16.497     16.559     16.605
IR drop                         %     0.256      0.245      0.255      0.257
standard cell area              um2   882,332    900,893    923,604    942,238
placed cells                          58,716     62,139     60,790     64,233
antenna cells in the netlist          216        3,641                 3,634
utilization (routed check)      %     48.2       49.3       50.5       51.5
spare reach                     um    127.0      127.0      128.7      128.7
free spares without a track           587        600        616        623
wire length                     um    3,808,000  3,822,120  3,899,260  3,914,790
==============================  ====  =========  =========  =========  =========

The diodes take 0.019 mm2 in each layout, and the routed check's 56% ceiling holds. R29's
final netlist was not rebuilt here, so its antenna cell count is not given.

.. image:: img/base_v2_r30_route.png
   :alt: the routed base revision of run R30

.. image:: img/final_v2_r30_route.png
   :alt: the routed final revision of run R30

Clean checkout
--------------

``make -j2 layout-base-v2 layout-final-v2 NUM_CORES=6`` then ran in a clean clone at
``f3bfe31`` with the locked limits beside it, an empty build folder and an empty ``HOME``,
from 10:31 to 12:05 (base) and 12:11 (final), beside a CI run. It rebuilt both layouts
byte for byte as this run's: ``6_final.odb``, ``6_final.v``, ``6_final.def`` and
``6_final.gds`` of ``base_v2_eco`` and ``final_v2_eco`` are equal. ``83e2608`` then joined
two loops of ``flow/macro_diodes.tcl`` into one proc, and on this run's clock-tree database
and routed base it adds the same diodes and reports the same distances; no layout was
rebuilt with it.

What was not run
----------------

The layouts of release 1.3 were not checked with the copy of the deck. They were made
without these diodes by the same SRAM placement and a similar route, so the same kind of
fault is likely in them. The final revision of R29 was not rebuilt or checked with the
copy. ``signoff run --release`` was not run. No ``make signoff`` of a clean checkout ran
end to end at this run's commits: the clean clone built the layouts alone, and the
project's checks and the sign-off ran on the working tree's layouts, which it matched.
