R2: both revisions to GDS and the first whole sign-off runs
===========================================================

R2 ran both revisions from placement at 30b8619, with the fitted layer parasitics of run
R1, to GDS, and then ``signoff run`` on each, every group. Detailed routing converged to
no violations in 29 and 35 minutes (7 threads each, side by side).
Global routing had shown setup slack of +0.03 ns (base) and +0.01 ns (final).

.. code-block:: text

   SIGNOFF FAIL bsp_base (not signed off): 9 passed; failed: size, placement, macros, grid,
   routing, antenna, drc, lvs, corners; open: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics, slack, clocks, electrical, record
   setup/func/slow_1p08V_125C: -0.86345 ns, u_engine/u_lane1/digit_one[2][0]$_DFF_P_/Q to
   u_engine/u_lane1/product_sum[73]$_DFF_P_/D; 104 of 12795 endpoints miss, by 10.18 ns in all
   hold/func/fast_1p32V_m40C: -0.11834 ns, u_regfile/rsp_rdata[6]$_DFFE_PP_/Q to
   u_axi/s_axi_rdata[6]$_SDFFE_PP0P_/D; 62 of 12795 endpoints miss
   slew/func/typ_1p20V_25C: 386.54 ps (at most 150), u_phasor/access_wdata[12]$_DFF_P_/CLK;
   20 of 5934 pins over

The "failed" checks (size, placement, macros, grid, routing, antenna, DRC, LVS,
corners) failed only because their pending rows had nothing left to cover: each of them
passed. DRC took 23 minutes and found nothing, LVS matched with the SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - final
   * - setup, slow corner, func (ns)
     - -0.863 (104 endpoints)
     - -0.807 (135 endpoints)
   * - hold, fast corner (ns)
     - -0.118 (62 endpoints)
     - -0.153
   * - clock pins over 150 ps slew, typical
     - 20 (worst 387 ps)
     - 19 (worst 419 ps)
   * - pins over the slew limit, slow
     - 183
     - 123
   * - pins over the capacitance limit, slow
     - 37
     - 48
   * - DRC, LVS
     - clean, matched
     - clean, matched
   * - standard-cell area (mm2)
     - 0.912
     - 0.950

Causes
------

The setup paths are wire-bound. On the worst one, a register drives 260 fF at 1.63 ns
slew and an ``a22oi_1`` drives 210 fF at 2.68 ns. Sign-off takes the extraction's
capacitance times 1.12 at the slow corner, while the flow repaired at nominal values
with no margin, and the fitted values still miss single long nets by up to 29%.

Every netlist check (gatesim, equivalence, rtl, structure, crossings, power, IR) stopped
at reading the netlist: each SRAM clock lead buffer and its output net had one name, and
Yosys refuses a cell and a wire of one name. The parasitics check missed the same 15
nets.

The clock pins over the slew limit hang straight on upper branches of the register tree
(``clknet_6_44_0_clk_regs``: 7 pins over 1,032 x 552 um, 1,643 um of wire).

Fix (run R3)
------------

The layer capacitance carries the factor 1.12, repair keeps 0.3 ns of setup and 0.08 ns
of hold in hand and 20% of the slew and capacitance limits, each register clock pin
over 150 um from its tree driver gets a buffer beside it (``flow/clock_leaves.tcl``, 64 in
the base), and the lead nets are renamed. After the tree the base then showed +0.30 ns of
setup and +0.07 ns of hold, and the final +0.28 and +0.08.
