R21: the EMPTY interrupt made in metal on both spare layouts
============================================================

Run R21 made the ``empty_irq`` ECO (interface specification, IRQ_STATUS and IRQ_ENABLE bit
2, and the new IDs) with ``make REV=base ECO=empty_irq metal-eco`` and ``make REV=final
ECO=empty_irq metal-eco`` on the spare layouts of release 1.2 (``base_spares`` and
``final_velocity_spares``, copied from the build of run R20), then ran the project's checks
and ``signoff run`` on ``bsp_base_empty_irq`` and ``bsp_final_velocity_empty_irq``. It is a
development run on 25 December 2026, with the stage of the commit that adds this record;
it is not a release run. Both stages ran side by side at 4 threads each, from 06:44 to
07:01 (base, one attempt) and 07:14 (ECO, two attempts), reports and GDS included.

R21's layouts are wrong. ``signoff run`` on ``bsp_base_empty_irq`` failed ``equiv`` and
``rtl`` ("2 of 5935 registers' next states differ from the synthesised netlist:
u_axi.irq, u_regfile.rsp_rdata[2]") and ``gatesim`` on the final netlist ("IRQ_ENABLE
with EMPTY alone: 0014 reads 00000000, expected 00000004" in the ``empty_irq`` run, and
IRQ_ENABLE reading 0x3 for 0x7 in ``resets`` and ``idle_reset``). The patch had lost
IRQ_ENABLE's write: the stage's mapping took every net of the patched netlist that was 0
in all 4,096 simulated words for a constant 0, and the decode of a committed IRQ_ENABLE
write with byte strobe 0 is such a rare net. The patch gave the register's next state as
``rst_q3 & bit`` (an ``sg13g2_nand2_1`` and an ``sg13g2_inv_1``), which only holds its
value. Only a cell without inputs is now taken for a constant, and the base's patch grows
from 17 to 21 gates. The bench's own runs on the RTL could not see this, because the RTL
is right; the sign-off's proof and gate simulation of the layout saw it. The stage was run
again on both layouts as run R22 (runs/r22_metal_eco.rst). The figures below are R21's,
and the timing of a layout whose IRQ_ENABLE cannot be written is no measure of the fix;
they stay because they decided the stage's design.

The stage went through six versions on the same two layouts before this run. What each
first version did wrong is below, because it decided the stage's design.

Stage
-----

The base's stage, as it printed:

.. code-block:: text

   metal_cones: 1432 register inputs and outputs of other structure, 1432 proved unchanged
   metal_cones: 2 register inputs changed, 2 registers added
   metal_cones: u_axi/irq$_SDFF_PP0_/D: or with its old net, 4 cells of the new cone, 3 kept
   metal_cones: u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D: or with its old net, 11 cells of the new cone, 5 kept
   metal_cones: u_regfile/irq_enable\[2\]$_SDFFE_PP0P_: keeps its value while u_regfile/u_gate/u_cell's enable is low
   metal_cones: u_regfile/irq_status\[2\]$_SDFF_PP0_: keeps its value while u_regfile/u_gate/u_cell's enable is low
   metal_cones: spare gates after mapping: 17
   metal_cones: nets of the signed database that the patch taps: 15
   Metal ECO: 394 free spares left out, 0 of them refused by an earlier attempt and the others with a pin whose every Metal2 track is taken
   Metal ECO: spare_r06_c21_sdfrbpq_1_0 stays on leaf u_phasor/clock_leaf_3422296 (clk {})
   Metal ECO: spare_r05_c21_sdfrbpq_1_0 stays on leaf clknet_5_31__leaf_u_regfile\/gated_clk (clk u_regfile/u_gate/u_cell)
   Metal ECO: 65 nets to route
   Metal ECO: the held route left 5 violations, repair steps may move the nets at them
   Metal ECO: detailed route clean
   Metal ECO: 1 nets outside the fix's 65 moved their wires: u_peak/net21932
   Metal ECO: 17 gates and 2 flops of spares in use, 65 nets routed

The ECO's stage found the same two changed register inputs and two added registers, mapped
its patch onto 15 gates and tapped 16 nets. Its first attempt left an antenna violation on
one of its own nets and refused the 4 spares on that net. The second attempt took 15 gates,
7 buffers and 2 flops, routed 70 nets, and its repair steps moved 5 neighbouring nets
(``net8353``, ``u_axi/_217_``, ``u_peak/u_select/_01817_``, ``net22467``,
``u_peak/u_select/net22560``) after the held route left 19 violations.

Spares in use
-------------

The base (gates named as ``metal_cones.py`` numbers them, with the register input each
serves; wire is the routed length of the net that the spare drives):

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - wire (um)
   * - ``spare_r06_c21_sdfrbpq_1_0``
     - register IRQ_ENABLE bit 2, on an ungated core-clock leaf
     - 99.0
   * - ``spare_r05_c21_sdfrbpq_1_0``
     - register IRQ_STATUS bit 2, on a leaf of the register file's gate
     - 42.2
   * - 6 ``sg13g2_inv_1``, 2 ``sg13g2_a21oi_1``, 3 ``sg13g2_nand2_1``, 1 ``sg13g2_a22oi_1``, 2 ``sg13g2_nor2b_1``, 3 ``sg13g2_o21ai_1`` in clusters r00 to r08 of columns c20 and c21
     - the next state of both bits, read-back bit 2 (OR with its old net) and ``irq_level`` (OR with its old net)
     - 8.9 to 234.5 each
   * - 5 ``sg13g2_buf_4``
     - drivers of the three gate nets and two flop outputs that span more than 250 um
     - 282.9 to 514.7 each

The stage's log lists every spare with its net and length. The ECO's 24 spares stand in
clusters r00 to r04 of columns c12 to c21, with wires of 4.8 to 654.8 um.

Timing of the paths the fix touches
-----------------------------------

``scripts/metal_slack.tcl`` times the paths through each pin that the fix joins on the
extracted layout before and after, the worst setup path at the slow corner and the worst
hold path at the fast corner (``make ... metal-eco`` runs it; the figures below come from
its rerun on R21's layouts after it was corrected to take the worst of all path groups
instead of the first). The base, for the pins that exist in both layouts:

.. list-table::
   :header-rows: 1

   * - pin
     - setup before (ns)
     - setup after
     - hold before
     - hold after
   * - ``u_reset/rst_q3$_DFF_P_/Q`` (registered core reset, tapped for ``~rst``)
     - +0.504
     - +0.225
     - +0.198
     - +0.137
   * - ``u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D`` (read data bit 2)
     - +2.361
     - +1.558
     - +0.257
     - +0.456
   * - ``u_axi/irq$_SDFF_PP0_/D``
     - +6.018
     - +5.414
     - +0.176
     - +0.228
   * - ``output8116/X`` (``pk_data[42]``'s port buffer, the list's EMPTY flag)
     - +3.873
     - +3.841
     - +0.180
     - +0.189
   * - ``u_peak/evt_list_done$_SDFF_PP0_/Q``
     - +4.211
     - +4.092
     - +0.221
     - +0.253
   * - the other 10 tapped drivers
     - +3.379 to +6.395
     - +2.671 to +6.163
     - +0.190 to +0.815
     - +0.240 to +0.895

The spare pins of the fix have at least +1.558 ns of setup slack and +0.137 ns of hold
slack. In the ECO, whose spares spread over columns c12 to c21, the read-back path is the
tightest of the fix: ``u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D`` goes from +1.925 to +0.744 ns
of setup slack (hold +0.246 to +0.443), the tapped ``u_regfile/place18169/X`` from +2.648
to +1.130 ns, ``u_axi/irq$_SDFF_PP0_/D`` from +5.330 to +4.074 ns, and the other 12 tapped
drivers keep +2.174 ns or more; its spare pins keep +0.213 ns of hold or more. The ECO
taps another copy of the core reset, and its worst setup path (+0.249 ns) and hold
(+0.042 against +0.043 ns) stay as in release 1.2. The one path that matters is release 1.2's worst: it already ran through
``rst_q3``'s output, and the fix's tap of that net took it from +0.504 to +0.225 ns. The
stage picked that copy of the reset because it had the fewest loads, and its pull towards
nets with little slack moves spares, not the choice of tap.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.2 (R20)
     - base with the fix (R21)
     - ECO, release 1.2 (R20)
     - ECO with the fix (R21)
   * - setup, slow corner (sign-off)
     - +0.504 ns
     - +0.225 ns
     - +0.249 ns
     - +0.249 ns
   * - hold, fast corner (sign-off)
     - +0.042 ns
     - +0.043 ns
     - +0.043 ns
     - +0.042 ns
   * - nets routed by the stage, and others moved
     - 
     - 65 and 1
     - 
     - 70 and 5
   * - scan chains 0 to 6 (clk), 7 (aclk)
     - 830 x 6, 827, 127
     - 830 x 6, 829, 127
     - 878 x 6, 874, 127
     - 878 x 3, 879, 878 x 2, 875, 127
   * - largest change of the Liberty models
     - 
     - ``s_axi_awready`` clock to output +0.223 ns (slow)
     - 
     - ``s_axi_arready`` clock to output +0.147 ns (slow)
   * - LEF
     - 
     - the same file as release 1.2's
     - 
     - the same file as release 1.2's
   * - clock pins moved
     - 
     - none
     - 
     - 1 (``spare_r04_c12_sdfrbpq_1_0``, from a leaf of the lane-1 gate to an ungated leaf 165 um away)

The base's worst setup path runs from the registered core reset (``u_reset/rst_q3``)
through its buffer tree to the enable of lane 0's clock gate, as in release 1.2, and is
0.28 ns slower with the fix's tap on it, still met. A copy of the reset further down its
tree, nearer the register file, would have left it alone.

The fix also taps the AXI side's registered reset (``axi_rst``, driven by
``u_reset/_3_``, an ``sg13g2_inv_1``) for the ``irq`` register's next state. The ready
outputs follow that net through one gate, so the base's Liberty model gives
``s_axi_awready`` 0.223 ns more clock to output at the slow corner (4.747 to 4.970 ns at
the largest load) and ``s_axi_arready`` 0.072 ns more at the fast corner, the largest
changes of its 3,236 values against release 1.2's model.

In the ECO the flop for IRQ_ENABLE bit 2 first hung on a leaf of lane 1's clock gate,
which can be closed when the register file writes the bit, so the stage moved its clock
pin to an ungated sequencer leaf 165 um away, the fix's only clock-tree change. Both new
flops are clk/aclk crossing registers (their data comes from the AXI side's registers), so
the clock report now counts 110 crossing registers instead of 108. The latest clk arrival
among them grew from 3.681 to 3.846 ns at the slow corner and the mean by 0.004 ns, so
aclk now arrives 0.004 ns before clk there (it was +0.000) and 0.050 ns after at the fast
corner (+0.051); the design's hold at the fast corner went from +0.043 to +0.042 ns.

The clock report of the base matches release 1.2's within 0.001 ns (insertion delays, the
clk/aclk crossing at +0.026 and +0.054 ns, port registers within 0.130 ns), because both
flops kept their leaves. Both spare flops went into chain 6, which grows from 827 to 829.

Checks
------

On both layouts the routed check (24 spares in use, every other spare input tied), its
planted outline change, the planted spare faults, the clock report, scan shift on all
eight chains with its planted fault, four-state after each reset with its planted fault,
and the views with their planted faults passed. None of them checks the fix's function.
``signoff run`` on ``bsp_base_empty_irq`` passed rebuilt, lock, design, size, structure,
crossings, placement, antenna, bench, grid, parasitics, electrical, corners, slack,
frozen, routing, lvs, coverage, exceptions, constrained, clocks, sdc and power, and failed
equiv, rtl and gatesim as above; it was stopped before drc, ir, mutants, goals and record.
The run on ``bsp_final_velocity_empty_irq`` was stopped during drc, after it had passed
lock, design, size, structure, frozen (8 of 8, the moved clock pin excepted), crossings,
placement, bench, antenna, routing, parasitics, electrical, corners, slack and coverage;
its rebuilt item could not run, because the configuration named the views' folder wrongly
(``build/final/velocity/empty_irq``, now ``build/final/empty_irq``), and passed when run
alone after the fix.

What the first versions did wrong
---------------------------------

- The patch taken straight from the patched netlist's new cones was 38 cells and 32 spare
  gates, because ABC rewrites the whole register file when one leg changes. Holding cells
  of a changed input's new cone at constants wherever z3 shows that OR with the old net
  still gives the new function, and taking nets of equal or inverse function from the
  layout (simulation with words biased to 1/10 and 9/10 ones, so that address decodes are
  seen, then z3), brought it to 17 and 15 gates.
- For the ECO the synthesized netlist of the velocity ECO is not the layout's: the
  layout's register file came from release 1.0's synthesis, and ``u_regfile/_1062_`` is an
  ``sg13g2_o21ai_1`` in one and an ``sg13g2_mux2_1`` in the other. The layout's own netlist
  now stands for the signed design.
- A constant input (the flops' ``RESET_B``) was matched to a tie cell of the AXI slave and
  then left undriven (sign-off ``structure``: "2 undriven nets and pins"). Constants now
  keep their cluster's tie.
- A tapped net at 8 loads went to 9 (``electrical`` fanout), and gates of drive 1 drove
  nets of 0.8 to 1.3 mm: slews of 2.7 ns and a setup miss of -4.630 ns from
  ``u_axi/req_addr[3]`` to the IRQ_ENABLE flop. The stage now taps the copy of a signal
  with the fewest loads and drives every new net longer than 250 um through a spare buffer
  of its driver's cluster.
- The detailed router's usual schedule moved neighbours: 16 of them in the first base
  layout (109 nets rerouted against the stage's 93) and a sequencer net of the ECO into an
  antenna violation (339 against 200). The held route (ripup mode 3) moved none, but left
  shorts at spare pins under other nets' Metal2. Leaving out the spares whose pins lie
  under such wires trades shorts for distance. A test that took Metal2 as horizontal (it
  runs north-south) left out 1,476 of the base's 2,280 free spares, and a long fix net
  broke the antenna rule (236 against 200). With the vertical tracks and 1.5 um of room
  beyond the pin it left out 1,045, and the cones spread over clusters up to 770 um apart,
  which gave the -4.630 ns above. With the tracks alone it leaves out 394, and the held
  route left 5 and 12 violations. The repair steps after the held route clear what the
  test misses, and move the 1 and 5 neighbours above.
- The scan stitch first took the nearest chain flop, on a leaf 0.22 ns earlier at the fast
  corner, and the new link kept 0.017 ns of hold. A chain flop on the spare's own leaf now
  goes first.

Open
----

- 1 and 5 nets outside the fix moved, against "only the fix's nets are routed again".
  The goal ``nets_rerouted`` is bounded by the fix's own nets (65 and 70), so it fails by
  those nets. A refusal of the spares next to the held route's violations before the
  repair steps, as the stage does for antenna violations, is the next step.
- The tap of the reset's root net costs the base 0.28 ns of setup slack on a path that
  the fix does not join. Tapping the copy nearest the fix, where the slack allows, is the
  next step.
- The spares are spread over up to nine clusters for one fix, because each cluster holds
  one gate of most kinds and 394 to 424 spares were left out for their pins.
- The layouts of R21 do not do the fix (above). R22 made them again.
- This is not the release run: ``make signoff`` of a clean checkout with all seven
  configurations has not been run.
