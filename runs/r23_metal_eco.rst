R23: the EMPTY fix routed with every other wire held
====================================================

Run R23 made both layouts of the EMPTY fix again with ``make REV=base ECO=empty_irq
metal-eco`` and ``make REV=final ECO=empty_irq metal-eco`` on release 1.2's spare layouts,
with the stage of ``fc55d9a`` and the checks of ``f5189f8``. It is a development run on 25 December
2026, not a release run. The two stages ran side by side at 4 threads each from 09:59, the
base to 10:15 in one attempt and the ECO to 10:30 in two. Run R22 had left two faults: its
router's repair steps moved 2 and 6 nets outside the fix, and the base's fix loaded the
registered core reset on the design's worst path.

Cause and fix
-------------

After the held route (ripup mode 3, which reroutes only nets without a wire) R22 had 8 and
10 violations left, all on Metal2, and the repair steps that cleared them rip up every net
at a violation. A probe of the base's held route put every violation at two spare
``sg13g2_o21ai_1`` outputs. The router enters a pin at its preferred access point, which it
puts at the same place for every instance of a master in one orientation: 3,349 connected
``o21ai_1`` cells of the final's layout all have it on the output's vertical bar, 1.92 um
from the cell's left edge.
Where another net's Metal2 runs over that track, the held route cannot reach the pin, while
the stage's test of the pin counted any free track over the pin's Metal1, the top bar's
included.

The stage now runs the held route alone. A violation left by it refuses the spares within
2 um for the next attempt, and the stage stops if any wire outside the fix differs from
the spare layout's. A free spare's pin is tested at the preferred access point that the
signed cells of its master, orientation and track offset show, so 631 and 640 spares were
left out before placement (394 and 420 in R22). The base's first attempt routed clean. The
ECO's first attempt left one Metal2 spacing violation between a fix net and a clock leaf at
``spare_r02_c17_nand2_1_0``, refused that spare and its neighbouring buffer, and the second
attempt routed clean.

.. code-block:: text

   Metal ECO: preferred access points of 90 pins of the spare masters, from the signed cells
   Metal ECO: 631 free spares left out, 0 of them refused by an earlier attempt and the others with a pin whose every Metal2 track is taken
   Metal ECO: 87 nets to route
   Metal ECO: detailed route clean
   Metal ECO: every wire outside the fix's 87 nets is held
   [INFO ANT-0002] Found 0 net violations.
   Metal ECO: 21 gates and 2 flops of spares in use, 87 nets routed

The tap of the core reset came from the netlist comparison, which took the one net of a
function with the fewest loads. ``scripts/tap_slack.tcl`` now lists the spare layout's
driver pins with less setup slack than a fix at the reach needs (0.956 ns): 198 in the base
and 555 in the ECO. ``scripts/metal_cones.py`` taps another net of the same or the inverse
function there, and tries up to four nets of one simulated value before it builds the logic
itself. In R22 the comparison kept one net for each simulated value, and for the reset's
inverse that was a register-file decode that matched in simulation but not in z3, so it
fell back to the reset's own net. The base's fix now reads
``u_peak/_1675_``, an inverted copy of the reset with +3.966 ns. The ECO's taps had no
driver in the list and stay as in R22.

A tapped net whose reading spare stands more than the 140 um reach from the net's nearest
pin, or whose driver has too little slack, is now tapped through a free spare buffer within
half that distance, so that the signed net carries one buffer input and a short stub. This
took 6 buffers in each layout, beside the buffers of long fix nets (5 and 4).

Spares in use
-------------

.. list-table::
   :header-rows: 1

   * - 
     - base
     - ECO
   * - gates
     - 21 (6 ``inv_1``, 4 ``nand2_1``, 1 ``nor2_1``, 1 ``nor2b_1``, 5 ``o21ai_1``, 3 ``a21oi_1``, 1 ``a22oi_1``)
     - 19 (4 ``inv_1``, 4 ``nand2_1``, 2 ``nand2b_1``, 4 ``o21ai_1``, 4 ``a21oi_1``, 1 ``a22oi_1``)
   * - buffers (``buf_4``)
     - 11: 5 on fix nets of 267 to 428 um, 6 at tapped nets
     - 10: 4 on fix nets of 304 to 322 um, 6 at tapped nets
   * - flops
     - 2, both on leaves of the register file's gate, stitched into chain 6
     - 2, one moved from a peak-unit leaf to a register-file leaf (94.5 um from its sinks), both in chain 5
   * - clusters
     - 14, columns c19 to c21, rows r00 to r08
     - 14, columns c13 to c21, rows r00 to r04
   * - fix wire (the spares' outputs)
     - 6,174 um, 9.0 to 430.2 um a net
     - 5,697 um, 6.0 to 683.2 um a net
   * - nets routed (the goal's bound)
     - 87
     - 85
   * - nets outside the fix moved
     - 0
     - 0

The stage's log lists each spare with its cluster, output net, wire length and function.
The ECO's 683 um net runs from the buffer at ``u_axi/req_wdata[2]``'s net, 597 um from the
spare that reads it. The tap takes the nearest spare buffer to the net, not the nearest
copy of the net to the spare, so long buffered stubs remain.

Timing
------

On the extracted layouts (``scripts/metal_slack.tcl``, slow corner setup and fast corner
hold):

.. list-table::
   :header-rows: 1

   * - pin
     - base before
     - base after
     - ECO before
     - ECO after
   * - design worst setup
     - +0.504
     - +0.503
     - +0.249
     - +0.249
   * - design worst hold
     - +0.042
     - +0.042
     - +0.043
     - +0.043
   * - ``u_regfile/rsp_rdata[2]`` D (read data bit 2), setup / hold
     - +2.361 / +0.257
     - +1.575 / +0.463
     - +1.925 / +0.246
     - +1.381 / +0.351
   * - ``u_axi/irq`` D, setup / hold
     - +6.018 / +0.176
     - +5.141 / +0.228
     - +5.330 / +0.282
     - +4.561 / +0.234
   * - tightest pin of the fix, setup
     - 
     - +1.575
     - 
     - +1.188 (IRQ_STATUS bit 2's flop)

R22's base had +0.410 ns of design setup slack, because of the reset tap, and its ECO's
tightest fix pin +0.713 ns. The logs list all 56 and 54 pins that the fix touches.

Against release 1.2
-------------------

``signoff run`` on both configurations (the first runs, without ``--record``), against the
same figures of release 1.2's spare layouts in run R20. Slack in ns, setup and hold of the
worst path at the slow and the fast corner, in each mode:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.2
     - base, R23
     - ECO, 1.2
     - ECO, R23
   * - func setup slow / fast
     - +0.504 / +3.128
     - +0.503 / +3.128
     - +0.249 / +3.070
     - +0.249 / +3.070
   * - func hold slow / fast
     - +0.076 / +0.042
     - +0.076 / +0.042
     - +0.066 / +0.043
     - +0.066 / +0.043
   * - shift setup slow / fast
     - +20.054 / +22.300
     - +20.032 / +22.293
     - +20.009 / +22.275
     - +20.008 / +22.275
   * - shift hold slow / fast
     - +0.076 / +0.042
     - +0.076 / +0.042
     - +0.066 / +0.043
     - +0.066 / +0.043
   * - wire length (um)
     - 3,838,638
     - 3,846,928
     - 4,023,725
     - 4,030,796
   * - nets rerouted against the start layout
     - 1,913 (the spare stage)
     - 87
     - 1,947
     - 85
   * - power at the workload (mW)
     - 104.744
     - 104.745
     - 104.926
     - 104.927
   * - static IR drop, worse rail
     - 0.227%
     - 0.227%
     - 0.237%
     - 0.237%
   * - scan chains
     - chain 6 827 flops
     - chain 6 829
     - chain 5 878
     - chain 5 880

The other chains keep their lengths. The clock report's insertion delay of ``clk`` is
unchanged at both corners in both layouts, and ``aclk``'s moved by
3 to 5 ps at the slow corner. The crossing registers between the clocks went from 108 to
110, the two added flops. The ECO's moved clock pin arrives at 3.673 ns (slow) and 1.578
ns (fast), inside the ``clk`` spread of 2.572 to 4.066 and 1.050 to 1.622 ns, and that
flop keeps +0.399 ns of hold at its data input, +0.258 ns at its output's loads and +0.275
ns at the scan input that it now drives, at the fast corner.

Checks
------

Both first ``signoff run`` passed 30 items each: rebuilt, lock, design, size, structure,
equiv, crossings, bench (15 of 15), antenna, grid, coverage, frozen (7 of 7 and 8 of 8),
routing, placement, electrical, parasitics, corners, slack, lvs, power, exceptions,
clocks, constrained, sdc, macros, ir, rtl, gatesim (22 of 22), drc (3 of 3) and mutants.
Two failed: goals, only because the pending rows of R22 still stood over a goal that now
passes ("nothing fails under the pending row ... remove the row"), and record, because
``runs/signoff.csv`` had no row for either configuration. Both figures of the goal are the
fix's own net count, 87 and 85, and cells added, removed, moved and resized are 0.

.. code-block:: text

   SIGNOFF FAIL bsp_base_empty_irq (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults
   SIGNOFF FAIL bsp_final_velocity_empty_irq (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults

With the pending rows removed, ``signoff run --record`` then passed on both, the ECO's run
with the ``counters`` run in its bench (the base's predates it; its bench, gatesim,
coverage and mutants passed afterwards with it, section Mutant survivors). The ECO's first
``--record`` run was stopped by the kernel for want of memory, beside other runs, and was
made again:

.. code-block:: text

   SIGNOFF PASS bsp_base_empty_irq: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_final_velocity_empty_irq: 31 passed; not applicable: levels, faults, record

Their rows in ``runs/signoff.csv`` are this run's figures. The ECO's bench took 16 of 16
items and gatesim 24 of 24. Both drc items ran the kit's extra rule decks as well
(``extra0`` to ``extra5`` in their folders), with the SRAMs as black boxes and without a
density check, as their notes say.

The project's checks passed on both layouts, each with its planted faults found: the
routed check (34 and 31 spares in use, every other spare input tied, 51.4% and 54.2%
utilization) and its grown outline, check-spares-bad (a removed cluster, a floating spare
input and, new in this run, an input of a spare in use tied to another cluster's tie cell),
the clock report, scan shift on all eight chains with its tied scan input, four-state
after each reset with its planted unknown, and views with views-bad. The ECO's first
check-spares-bad failed, because the planted removal took the first cluster, which holds
one of the fix's tap buffers, and left two fix nets without a driver; the plant now
removes the first cluster with no spare in use, and the check then passed on both.

Mutant survivors
----------------

The draw of ``eco/empty_irq/mutants_base.toml``, kept to the register file and the top
level, passed its bar at the default seed with seven survivors, and at ``--seed 1`` with
six others. A bench run written for them from the interface specification, ``counters``
in the patch's testbench (commit ``10bc5c4``), counts STRAY, DROPPED and SHORT past bits 10
and 15 and through the wrap, writes each table one byte at a time, and holds a table
write's address or data across ``rst_n``. With it the base copy passed ``signoff run
--only lock,design,bench,gatesim,coverage`` (bench 16 of 16, gatesim 24 of 24) and the
draws of both copies passed at the default seed with the survivors below left, none of
which changes a value at a port. The seed-1 draws were run on copies made with the same
patch file.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - bit 10 of ``count_stray``'s adder, bit 6 of ``count_dropped``'s (default seed); ``count_dropped[7]``, ``count_short[8]``, bit 8 of ``count_dropped``'s adder (seed 1)
     - killed by ``counters``
   * - ``done_maxmag[4]`` stuck at 1
     - no port shows it: the first stage's shift compares the largest magnitude with 8192 and 16384 only, and bit 4 never carries
   * - ``scan_en`` stuck at 1 at the de-ramp unit, and two terms of the register file's clock-gate enable stuck at 1
     - a clock gate held open changes no register's value
   * - the core reset of ``tbl_req``
     - the AXI side drops the request at the first ``aclk`` edge after ``rst_n`` is sampled low, before the registered reset acts; a copy without that reset passed the ``counters``, ``resets`` and ``axi`` runs, which supports but does not prove the verdict
   * - ``tbl_strobe[0]``'s hold and its condition stuck at 1, ``state == STATE_TABLE`` stuck at 1 in the read data (seed 1)
     - the strobes are read only at the edge after the commit, and the table state's one-cycle done pulse comes only in that state

The ``counters`` run was seen to fail on a copy of the RTL with a 15-bit STRAY counter
("after 40000 stray samples, STRAY: 0024 reads 00001c40, expected 00009c40").

Views
-----

``make REV=base ECO=empty_irq views`` and ``make REV=final ECO=empty_irq views`` wrote
both layouts' views again. Each LEF is release 1.2's file byte for byte. The largest
changes of the Liberty models against release 1.2 are the AXI ready outputs' clock to
output: in the base ``s_axi_awready`` +0.132 ns at the slow corner and +0.043 ns at the
fast corner (R22: +0.223 ns), in the ECO ``s_axi_arready``, ``s_axi_awready`` and
``s_axi_wready`` +0.154 ns and +0.053 ns (R22: +0.135 ns). The fix taps the AXI side's
registered reset for the ``irq`` register's next state, with a stub within the reach,
so it is not buffered.

Reproduction
------------

The layouts of releases 1.0 to 1.2 must rebuild byte for byte after the refactors of
``32621d1`` (one SMT writer for both netlist comparisons) and ``2b08d9c`` (one
``remove_wires`` proc for the ECO, ECO patch, spare and metal stages). What was compared:

- The netlist comparisons: ``scripts/eco_cones.py`` on the velocity ECO's inputs of run R20
  wrote ``eco_edits.tcl`` and ``eco_cones.txt`` (and their planted-fault outputs) byte for
  byte as R20's, and ``scripts/metal_cones.py`` wrote both revisions' edits, report and
  planted-fault log of the EMPTY fix as before (commit ``32621d1``).
- ``flow/eco.tcl`` with the shared proc: ``make REV=base eco`` from R20's routed base (a
  copy of its build folder, ``NUM_CORES=6`` as in R20) wrote ``base_eco``'s ``6_final.v``
  and ``6_final.odb`` byte for byte as R20's, its GDS equal but for the 404 date records
  and its SPEF but for the ``*DATE`` line.
- ``flow/spares.tcl`` with the shared proc: ``make REV=base spares`` on that rebuilt
  ``base_eco`` wrote ``base_spares``'s ``6_final.v``, ``6_final.odb`` and ``6_1_fill.odb``
  byte for byte as R20's, the GDS but for its dates.
- ``flow/eco_patch.tcl`` and ``flow/eco.tcl`` on the final: ``make REV=final ECO=velocity
  eco-layout`` from a copy of R20's final build wrote the velocity ECO's edits, report,
  patched database and ``final_velocity_eco``'s ``6_final.v`` and ``6_final.odb`` byte for
  byte as R20's, the GDS but for its dates. ``make REV=final ECO=velocity spares`` on it
  then wrote ``final_velocity_spares``'s ``6_final.v``, ``6_final.odb`` and
  ``6_1_fill.odb`` byte for byte as R20's. The final revision's own ECO rounds
  (``final_eco``) were not run again with the shared proc.

A clean clone at ``d90df23`` (before those commits) with ``make -j4 signoff
NUM_CORES=6`` rebuilt ``base_eco``, ``base_spares`` and ``final_eco`` byte for byte as R20
(``6_final.v`` and ``6_final.odb``). It was stopped at 12:13, in its velocity ECO's second
round, because its sign-off runs beside this run's took the machine's memory: the kernel
stopped this run's first ``--record`` run of the ECO configuration.

Open
----

- Release 1.3's release run, ``make signoff`` of all seven configurations from a clean
  checkout followed by ``signoff run --release``, has not been made.
- The section Reproduction says which stages of releases 1.0 to 1.2 were rebuilt after
  the refactors (all but ``final_eco``); the release run is to compare all five layouts.
- The weaknesses that this run found (long buffered stubs, the pin test's limits, the
  redundant logic behind the mutant survivors) are listed in the run table's section Open
  notes on the flow and the tests.
