R22: the EMPTY fix made again with the constant rule corrected
==============================================================

Run R22 made both layouts again, with ``make REV=base ECO=empty_irq metal-eco`` and
``make REV=final ECO=empty_irq metal-eco`` on the same spare layouts as run R21, after
``scripts/metal_cones.py`` stopped taking nets that are 0 in every simulated word for
constants (run R21, section on its wrong layouts). It is a development run on 25 December
2026 with the stage of the commit that adds this record, not a release run. The stages ran
side by side at 4 threads each from 07:36, the base to 07:48 in one attempt and the ECO
to 08:04 in two.

Base
----

.. code-block:: text

   metal_cones: spare gates after mapping: 21
   Metal ECO: 394 free spares left out, 0 of them refused by an earlier attempt and the others with a pin whose every Metal2 track is taken
   Metal ECO: spare_r05_c21_sdfrbpq_1_0 stays on leaf clknet_5_31__leaf_u_regfile\/gated_clk (clk u_regfile/u_gate/u_cell)
   Metal ECO: spare_r04_c21_sdfrbpq_1_0 stays on leaf clknet_5_10__leaf_u_regfile\/gated_clk (clk u_regfile/u_gate/u_cell)
   Metal ECO: 81 nets to route
   Metal ECO: the held route left 8 violations, repair steps may move the nets at them
   Metal ECO: detailed route clean
   Metal ECO: 2 nets outside the fix's 81 moved their wires: tbl_sel\[0\], u_peak/net21932
   Metal ECO: 21 gates and 2 flops of spares in use, 81 nets routed

The patch takes 21 spare gates (6 ``sg13g2_inv_1``, 4 ``sg13g2_nand2_1``, 1
``sg13g2_nor2_1``, 1 ``sg13g2_nor2b_1``, 5 ``sg13g2_o21ai_1``, 3 ``sg13g2_a21oi_1``, 1
``sg13g2_a22oi_1``) and 7 ``sg13g2_buf_4`` for nets that span 267 to 437 um, in clusters r00
to r07 of columns c19 to c21. Both flops stay on leaves of the register file's clock gate,
so no clock pin moved, and both join chain 6. The stage's log lists each spare with its
function and wire (6.3 to 445.8 um).

The paths that the fix touches, on the extracted layouts (``scripts/metal_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - pin
     - setup before (ns)
     - setup after
     - hold before
     - hold after
   * - ``u_reset/rst_q3$_DFF_P_/Q`` (registered core reset, tapped for ``~rst``)
     - +0.504
     - +0.409
     - +0.198
     - +0.191
   * - ``u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D`` (read data bit 2)
     - +2.361
     - +1.592
     - +0.257
     - +0.456
   * - ``u_axi/irq$_SDFF_PP0_/D``
     - +6.018
     - +5.464
     - +0.176
     - +0.217

Release 1.2's worst setup path runs through ``rst_q3``'s output, and the fix's tap takes
it from +0.504 to +0.409 ns. The design's hold at the fast corner stays at +0.043 ns
(+0.042 before), and every spare pin of the fix keeps at least +1.592 ns of setup and
+0.187 ns of hold slack.

``signoff run --only equiv,rtl,structure,frozen,slack,electrical,antenna,routing,crossings``
on ``bsp_base_empty_irq`` passed all nine, and ``--only gatesim`` passed 22 of 22 (every
bench run on the synthesized and on the final netlist, ``empty_irq`` among them), which R21's
layout had failed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  slack        30 of 30 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 107 s
   figures: wire_length_um=3.846e+06 period_ns=8.695 setup_slack_ns=0.40965 hold_slack_ns=0.043097
   PASS  gatesim      22 of 22 items passed, 80 s

The frozen comparison counts 83 rerouted nets, the fix's 81 and the 2 that the repair steps
moved, and 0 cells added, removed, moved or resized. The routed check (30 spares in use,
every other spare input tied), scan shift on all eight chains (chain 6 at 829) and the
four-state simulation passed, and the views were written again (``views/base_empty_irq/``):
the LEF is release 1.2's file, and the largest change of the Liberty models is again
``s_axi_awready``'s clock to output, 0.223 ns later at the slow corner.

ECO
---

The ECO's first attempt moved 9 nets outside the fix and left an antenna violation on one
of its own nets, and refused the 2 spares on it. The second attempt, to 08:04:

.. code-block:: text

   metal_cones: spare gates after mapping: 19
   Metal ECO: spare_r03_c16_sdfrbpq_1_0 stays on leaf u_phasor/clock_leaf_4222930 (clk {})
   Metal ECO: spare_r03_c18_sdfrbpq_1_0 clock pin moved from clknet_leaf_113_u_peak\/gated_clk (clk u_peak/u_gate/u_cell) to u_regfile/clock_leaf_2022908 (clk u_regfile/u_gate/u_cell), 94.5 um from its sinks
   Metal ECO: 82 nets to route
   Metal ECO: the held route left 10 violations, repair steps may move the nets at them
   Metal ECO: 6 nets outside the fix's 82 moved their wires: net8349, u_axi/_217_, spare_r02_c18_tielo_1_net, spare_r02_c17_tielo_3_net, net23906, net22467
   Metal ECO: 19 gates and 2 flops of spares in use, 82 nets routed

It took 30 spares: 19 gates, 9 buffers and the 2 flops. The flop for IRQ_STATUS bit 2 hung
on a leaf of the peak unit's gate, which can be closed when the register file writes the
bit, so its clock pin moved to a leaf of the register file's gate; that pin is the
configuration's only clock-tree exception. The read-back path is the fix's tightest:
``u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D`` goes from +1.925 to +0.713 ns of setup slack
(hold +0.246 to +0.443 ns) and ``u_axi/irq$_SDFF_PP0_/D`` from +5.330 to +4.111 ns; every
spare pin keeps at least +0.218 ns of hold. The design's worst setup (+0.249 ns) and hold
(+0.043 ns) stay as in release 1.2.

``signoff run --only equiv,rtl,structure,frozen,slack,electrical,antenna,routing,crossings,gatesim``
on ``bsp_final_velocity_empty_irq`` passed all but frozen, whose exception still named
R21's moved flop ("1 frozen.except names that match no change: spare_r04_c12_sdfrbpq_1_0");
with the exception naming R22's flop, ``--only frozen`` passed 8 of 8. It counts 88
rerouted nets, the fix's 82 and the 6 moved, and no cell added, removed, moved or
resized. The routed check (30 spares in use), scan shift (chain 5 from 878 to 880 flops,
the others as in release 1.2) and four-state passed. Its views were written again
(``views/final_velocity_empty_irq/``): the LEF is release 1.2's file, and the largest change
of the Liberty models is ``s_axi_arready``'s clock to output, 0.135 ns later at the slow
corner.

Open
----

- The repair steps after the held route moved 2 nets of the base and 6 of the ECO outside
  the fix, two of them the ECO's own spare tie nets, so the goal on rerouted nets (at most
  the fix's own) fails on both.
- The whole sign-off (drc, lvs, power, ir, mutants, the goals, the record), the planted
  faults of the project's checks, and the release run of all seven configurations have not
  been run on R22's layouts.
