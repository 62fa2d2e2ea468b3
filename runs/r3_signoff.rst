R3: setup met at sign-off, hold open at the crossing
====================================================

R3 ran both revisions from synthesis at 4a9e998 (5 threads each for routing, side by
side), to GDS, then ``signoff run --record`` on each, every group, and the project's own
checks on the routed databases. Against R2 it repaired at the sign-off's slow-corner
capacitance (the fitted values times 1.12), kept 0.3 ns of setup, 0.08 ns of hold and 20%
of the slew and capacitance limits in hand, buffered the 64 (base) and 59 (final) clock
pins that hung far from their tree driver, and renamed the SRAM clock lead nets.

.. code-block:: text

   SIGNOFF FAIL bsp_base (not signed off): 9 passed; failed: gatesim, size, crossings, placement,
   macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, record;
   open: equiv, rtl, structure, slack, electrical
   figures: ... setup_slack_ns=0.022355 hold_slack_ns=-0.201257 ... ir_drop_pct=0.268

Every check listed as failed failed only on its pending row, which had nothing left to
cover: each one passed. The rows were removed after this run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - R2 base
     - R3 base
     - R3 final
   * - setup, slow corner (ns)
     - -0.863
     - +0.022
     - +0.337
   * - hold, fast corner (ns)
     - -0.118 (62 endpoints)
     - -0.201 (51)
     - -0.198 (79)
   * - clock slew, typical (ps, limit 150)
     - 387
     - 106
     - 95
   * - pins over the slew limit / capacitance limit, slow
     - 183 / 37
     - 6 / 1
     - 2 / 1
   * - static IR drop (%, block share 1.5)
     - not run
     - 0.27 (3.2 mV)
     - 0.45 (5.4 mV)
   * - DRC, LVS
     - clean, matched
     - clean, matched
     - clean, matched
   * - placed cells / standard-cell area (mm2)
     - 
     - 58,733 / 0.932
     - 61,644 / 0.984
   * - routed utilization (project's check)
     - 
     - 53.4%
     - 56.4%
   * - power, workload (mW)
     - 
     - 106.1
     - 105.4

The project's own checks on the routed databases: the scan shift simulation passed on
all eight chains of both revisions, and its planted tie on chain 3 failed; the four-state
simulation passed on both and failed on its planted fault; ``make views`` wrote and read
back all ten views of the final revision, and ``make views-bad`` found each planted fault;
``make check-routed`` passed everything but utilization.

Open after R3
-------------

Hold misses lie on clk-to-aclk paths, most of them ``u_regfile/rsp_rdata`` into
``u_axi/s_axi_rdata``. The clock report of the routed base gives the cause:

.. code-block:: text

   Clock: aclk minus clk at the crossing, slow corner: +0.418 ns
   Clock: aclk minus clk at the crossing, fast corner: +0.169 ns

The balance step after the tree left the two within 0.005 ns on placement estimates, but
once routed ``aclk`` arrives late. The balance is measured on estimated wires only, and
the chain of 29 balance buffers and the ``clk`` tree scale differently between corners.
The fix, not yet made, is to balance on the routed clocks of both corners in an ECO stage,
or to hold the crossing with hold repair in a session with one corner loaded.

The equivalence check found the 19 SRAM BIST clock pins on the clock lead buffers: the
flow took every CLOCK pin of each macro, and the BIST clocks are CLOCK pins in the LEF.
The flow now moves only ``A_CLK`` and ``B_CLK`` (cb5fb20, run R4).

The RTL comparison left registers of the peak unit's candidate list unproved, next to
registers that synthesis merged or renamed; its cause was not established.

The repair margins cost area: the routed base holds 0.932 mm2 of cells against 0.903 mm2
at G4, 53.4% of the free core, so the outline for 51% is still to be set. The layout
picture shows why the long wires exist: the placer split the lanes between the two
streets, and their wires cross rows B and C.
