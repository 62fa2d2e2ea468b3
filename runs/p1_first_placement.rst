P1 and P2: first placement of the full RTL
==========================================

The first synthesis of the full base RTL gave 60,398 cells, 10,353 of them Yosys and ABC
buffers, and 0.77 mm2 of standard cells: the engine 35,154 cells, the peak unit 15,013,
the de-ramp unit 7,673, the rest under 1,000 each. Placed on the plan's first-estimate
outline of 2,160 x 1,350 um, the base missed timing by far:

.. code-block:: text

   detailed place report_wns
   wns max -6.61
   detailed place report_tns
   tns max -3477.03

   Startpoint: u_engine/u_lane1/multiplicand_real[8]$_DFF_P_
   Endpoint: u_engine/u_lane1/product_real_real[31]$_DFF_P_
     0.29 ^ u_engine/u_lane1/multiplicand_real[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1.59 ^ u_engine/u_lane1/fanout10672/X (sg13g2_buf_1)
    ...
    14.43 ^ u_engine/u_lane1/product_real_real[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    -6.61   slack (VIOLATED)

Diagnosis
---------

Three causes showed in the paths and the utilization report.

- The flow repaired no setup before the clock tree. Stock OpenROAD-flow-scripts runs
  ``repair_timing`` only after the tree, so the placed figures held unrepaired fanout
  chains of ``sg13g2_buf_1`` with 1 ns stages.
- The outline was too small. The placed cells came to 66.9% of the free core (core less
  macros and keep-out) before the tree, against the specification's 51% after routing.
- The butterfly lane formed its 17 x 16 products with the carry-propagate add in one
  cycle, 14.4 ns of arrival against 7.8 ns required.

Fix
---

The placement hook (``flow/place_repair.tcl``) now runs two setup repair passes and, after
each, removes runs of four or more buffers that ``repair_timing`` had strung in series
(up to 49 in one run; removing 56 of them took WNS from -1.61 to -0.71 ns). The core was
resized from the measured cell area, as the specification's floorplan section derives
it: 0.86 mm2 placed plus about 20% for the tree and repairs at 51% needs 2.0 mm2 of free
core, so the core is 2,400 x 1,500 um. The lane was left to P3.

.. list-table::
   :header-rows: 1

   * - run
     - outline (core)
     - placed utilization
     - WNS (ns)
     - TNS (ns)
   * - P1, no repair at placement
     - 2,160 x 1,350 um
     - 66.9%
     - -6.61
     - -3,477
   * - one repair pass (scratch run, not kept)
     - 2,160 x 1,350 um
     - 66.9%
     - -1.80
     - -77.9
   * - P2, two repair passes
     - 2,400 x 1,500 um
     - 42.9%
     - -0.48
     - -2.53

In P2 all 17 failing endpoints were in the engine (lane ``rotated_*`` and ``product_*``
registers, the sequencer's ``bank_read_row``, the crossbar's ``bank_write*``). The other
classes had margin: SRAM read +0.33 ns (the SRAM's clock-to-output alone is about
6.8 ns), SRAM inputs +1.97 ns, ``pk_ready`` input +2.10 ns, ``scan_out`` outputs +2.42 ns,
AXI outputs +6.69 ns, aclk to clk +1.94 ns, clk to aclk +2.84 ns. Hold with ideal clocks
was -0.67 ns, on SRAM inputs, which the clock tree is to settle (review finding R9).

Size
----

P2 placed 64,637 instances: 46,147 logic cells, 5,154 scan flops, 7,190 tie cells,
6,131 repair buffers and 15 SRAMs. The plan's 30,000 placed instances for the base is
far off with two lanes, so by the plan's own rule the planned size is corrected to the
measured figure rather than anything being cut. About 5,700 of the tie cells hold the
reset pin of flops without a reset, because every IHP SG13G2 flop has one. The review's
fix for R13 (shared ties) is not in the flow yet; sharing each tie among up to eight
pins would remove about 6,000 instances. This is open.

Unchecked
---------

No clock tree, routing or parasitics. Placement with scan and clock gates only. The
picture of P2 was not kept; P3 has one.
