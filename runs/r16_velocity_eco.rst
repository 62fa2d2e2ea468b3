R16: the velocity ECO on release 1.0's signed final layout
===========================================================

Run R16 is ``make REV=final ECO=velocity NUM_CORES=6 eco-layout`` at ``8359f96``, from
04:40 to 05:27, on a build folder that held run R15's final layout (the variants
``final`` and ``final_eco``, the same files as R15's). It was followed by the project's
checks with ``ECO=velocity`` at ``681b4e7`` and ``signoff run
signoff/bsp_final_velocity.toml --record`` at ``8b88d3e``.
A first ECO by hand from the same inputs at 8 threads, and its sign-off run, ran beside
it, and so did a CI run. R16 is not the release run: that is one ``make signoff`` of a
clean checkout for the base, the final and the ECO.

Netlist comparison
------------------

The patched RTL was synthesized with the frozen settings as the variant
``final_velocity``. Synthesis is hierarchical, so only the pairing unit's and the register
file's modules differ, but ABC restructures each of them throughout: 222 register inputs
and outputs of the pairing unit and 122 of the register file have another structure.
Random simulation alone first found 8 changed inputs, because a field register is written
in one pattern in 512 and the clamp acts in one pattern in 128. z3 now decides every input
of another structure that simulation does not tell apart:

.. code-block:: text

   eco_cones: bsp_pair$katahdin_bsp.u_peak.u_pair: 222 register inputs and outputs of other structure, 206 of them proved unchanged
   eco_cones: bsp_pair$katahdin_bsp.u_peak.u_pair: 24 register inputs changed, 1 registers removed
   eco_cones: bsp_regfile$katahdin_bsp.u_regfile: 122 register inputs and outputs of other structure, 121 of them proved unchanged
   eco_cones: bsp_regfile$katahdin_bsp.u_regfile: 1 register inputs changed, 0 registers removed
   eco_cones: cells added: 131
   eco_cones: nets taken from the signed database: 91

The 24 inputs are bits 5:0 of the four pair fields (bits 14:6 keep their logic, because
``asr(d, 7)`` in bits 14:6 equals ``asr(d, 6)`` in bits 14:5), and the one in the register
file is bit 0 of the ID read. ``range_difference[6]`` is no longer read.

Patch and repair
----------------

.. code-block:: text

   ECO patch: 131 cells, 131 nets, 25 register inputs, 1 registers to remove
   ECO patch: u_peak/u_pair/range_difference\[6\]$_DFF_P_ removed, its scan input now feeds u_peak/u_pair/field\[55\]$_SDFFE_PP0P_/SCD
   ECO patch: 93 cells removed
   ECO patch: 131 new cells placed, no cell of the signed database moved
   ECO patch: 269 nets to route
   [INFO DRT-0199]   Number of violations = 798.      (iterations 0 to 3: 798, 365, 356, 62, then 0)
   ECO patch: detailed route clean
   ECO: routed design as read
   ECO:   slow corner: setup 0.256 ns, hold 0.062 ns
   ECO:   fast corner: setup 3.144 ns, hold 0.048 ns
   ECO: +0 aclk balance buffers of 0.105 ns slow and 0.042 ns fast each, for -0.005 and -0.052 ns
   ECO: 10 new or resized cells
   ECO: 15 nets routed again
   (round 2) ECO: 1 new or resized cells
   ECO: 2 nets routed again
   ECO:   fast corner: setup 3.145 ns, hold 0.050 ns

The scan chain ends stayed within 0.45 ns of the mean, so neither round moved one, and
the ``aclk`` balance stayed as it was. No antenna buffer was needed.

Before and after
----------------

The ECO's sign-off configuration includes the final revision's locked limits and adds
a frozen comparison with release 1.0's signed final layout and goals on the size of the
change. The sign-off run (``signoff run signoff/bsp_final_velocity.toml -j 8 --record`` at
``8b88d3e``, with the views of R16's layout kept in ``views/final_velocity/``) ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  rtl          6 of 6 items passed, 569 s
   PASS  slack        30 of 30 items passed, 150 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  lvs          12 of 12 items passed, 748 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsp_final_velocity: 31 passed; not applicable: levels, faults, record

The frozen check found no change of ports, pins, pin order, outline, clock tree or
placement beyond the listed cells (``placement: frozen.except allows 93 changes``,
``clock_tree: frozen.except allows 1 changes``). Against release 1.0's final revision:

.. list-table::
   :header-rows: 1

   * - figure
     - final, R15
     - velocity ECO, R16
   * - cells added, removed, resized, moved
     - 
     - 142 (131 copied, 11 from repair), 93 (92 dead gates and ``range_difference[6]``),
       0, 0 (goals at most 200 added, 125 removed and 100 resized)
   * - nets rerouted
     - 
     - 463 (goal at most 500)
   * - setup, func, slow and fast corner
     - +0.256 / +3.070 ns
     - +0.256 / +3.072 ns
   * - hold, func, slow and fast corner
     - +0.062 / +0.050 ns
     - +0.062 / +0.050 ns
   * - setup and hold, shift, slow and fast corner
     - +20.006 / +0.050 ns
     - +20.011 / +0.050 ns
   * - wire length, vias
     - 3,964,785 um, 419,016
     - 3,977,216 um, 420,103
   * - cell area, placed cells, registers
     - 952,246 um2, 59,940, 6,302
     - 952,662 um2, 59,996, 6,301
   * - power (clock), static IR drop
     - 104.08 mW (30.38), 2.84 mV
     - 104.08 mW (30.39), 2.84 mV
   * - aclk after clk at the crossing, slow and fast
     - +0.004 / +0.052 ns
     - +0.005 / +0.052 ns
   * - port registers, scan chain ends
     - within 0.18 ns, 0.433 ns
     - within 0.18 ns, 0.433 ns
   * - mutants, lines, branches
     - 29 of 30, 99.87%, 99.82%
     - 29 of 30, 99.87%, 99.82%

The worst setup and hold slacks are release 1.0's to the picosecond, and the rerouted
nets added 12.4 mm of wire (0.3%); which nets took it was not read. The project's checks on the ECO's
layout all passed (``make REV=final ECO=velocity`` at ``681b4e7``): the routed check
(52.1%, frozen outline, no overflow) and its grown outline, the clock report, scan shift
through all eight chains (chain 6 holds 874 flops) and its tied scan input, the
four-state simulation with ID 0x4B420003 and its floated ``pk_valid``, and the views with
their planted faults. The views' LEF is byte for byte release 1.0's final LEF. Their
clock to output lies at most 34.5 ps (slow), 19.5 ps and 11.9 ps below the routed
netlist, on ``scan_out[0]``, as in release 1.0.

.. image:: img/final_velocity_route.png
   :width: 100%

The patch routes again, whole, every net whose pins changed, which includes each net that
only lost a load: the removed register's clock leaf net, its scan-enable and reset-tie
nets, and the old data nets of the changed registers that still feed other logic. That
leaves no wire stub to a removed pin, but it puts a clock leaf net on new wires. The
frozen clock-tree comparison covers cells, places and sinks, not wires; the sign-off's
clock slew (99.5 ps), setup and hold came out as in R15.

What failed
-----------

- The first patch run aborted in ``odb::dbTable::destroy`` (a double free): the sweep of
  dead gates held one net twice, and destroyed it twice. The sweep now keeps nets by name
  and looks each up again.
- Random simulation of 4,096 patterns called 16 changed field inputs and the changed ID
  bit unchanged, as above, so the comparison would have left the old clamp in place.
  The z3 step was added before any layout was built from it.
- The hand-built ECO's sign-off run failed only ``rebuilt`` (no kept views yet) and
  ``record`` (no row for its configuration yet); R16's views and row are the ones kept.

Not checked here: the release run (a clean ``make signoff`` of all three
configurations), and ``signoff run --release`` on the ECO.
