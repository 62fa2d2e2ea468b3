R24: make signoff of seven configurations, and release 1.3
==========================================================

Run R24 is ``make -j4 signoff NUM_CORES=6`` from a fresh clone at ``ad5a8ec`` with an
empty build folder and the locked limits beside the clone, as in CI's checkout, started
at 13:44 on 25 December 2026 on 15 cores. It rebuilt the base and the final revision from
RTL to GDS with their two ECO rounds, built the velocity ECO from the final's signed
layout, added the spare cells to the base's and the ECO's signed layouts, made the EMPTY
fix in metal on both spare layouts, and ran the project's checks and ``signoff run
--record`` on all seven configurations. Make ended at 18:08 with exit status 0, 4 hours
24 minutes after the start.

Two other jobs shared the machine. From 13:50 to 14:53 a check of the change in commit
``afbc4c3``, which follows the release, ran the routed check, the planted spare faults and both
metal-eco stages on copies of run R23's inputs at the lowest priority (section
Reproduction). From 16:42 the release runs of the configurations whose ``make signoff``
verdict had come ran one at a time beside it (section Release runs).

.. list-table::
   :header-rows: 1

   * - stage (log written)
     - base
     - final
     - velocity ECO
   * - synthesis, detailed placement
     - 13:45, 13:51
     - 13:45, 13:52
     - 15:30 (patched RTL)
   * - clock tree, global route
     - 13:55, 14:06
     - 13:56, 14:06
     -
   * - detailed route, final report
     - 14:53, 14:56
     - 14:54, 14:58
     - ECO patch 15:37, report 15:41
   * - ECO step, round 1 and round 2
     - 15:14, 15:27
     - 15:17, 15:26
     - 15:54, 16:08
   * - spare stage, final report
     - 15:51, 15:54
     -
     - 16:44, 16:48
   * - EMPTY fix: synthesis, metal-eco, slack after
     - 16:12, 16:20 (one attempt), 16:24
     -
     - 16:58, 17:10 and 17:20 (two attempts), 17:26
   * - sign-off runs
     - 16:14 to 16:38, spares 16:38 to 17:08, EMPTY 17:09 to 17:39
     - 15:45 to 16:14
     - 16:27 to 16:57, spares 17:08 to 17:40, EMPTY 17:42 to 18:08

The spare and EMPTY stages ran beside the other layouts' checks, and the sign-off runs
two at a time, one under each run-table lock.

Reproduction
------------

The routed netlists and databases (``6_final.v`` and ``6_final.odb``) of ``base_eco``,
``final_eco`` and ``final_velocity_eco``, and those of ``base_spares`` and
``final_velocity_spares`` with their ``6_1_fill.odb``, are byte for byte those of run R20.
Those of ``base_empty_irq`` and ``final_velocity_empty_irq`` (and their
``6_1_fill.odb``, edits and netlist-comparison report) are byte for byte those of run R23.
Each GDS differs from the earlier one only in the dates of its library and structure
records (404 in each file), as a comparison with those dates set to zero showed. So the
refactors since release 1.2, one SMT writer for both netlist comparisons (``32621d1``) and
one ``remove_wires`` proc (``2b08d9c``), change none of the seven layouts, and
``final_eco``, which run R23 had not rebuilt with the shared proc, is rebuilt here.
All 28 kept views under ``views/`` (seven LEF files and 21 Liberty models) equal the ones
that R24 rebuilt, byte for byte. ``runs/signoff.csv`` as written by R24's ``--record``
equals the committed one, so R24's sign-off figures equal R20's for the five
configurations of release 1.2 and R23's for the two layouts with the EMPTY fix, and the
tables of runs/r23_metal_eco.rst hold for release 1.3.

Commit ``afbc4c3``, after the release commit, shares one ``spare_in_use`` proc among the
metal-eco stage, the routed check, the planted spare faults and the layout picture, and
lets ``take_spare`` find the tap buffer. On copies of R23's inputs at ``NUM_CORES=6`` its
``make REV=base ECO=empty_irq metal-eco`` and ``make REV=final ECO=empty_irq metal-eco``
wrote ``6_final.v``, ``6_final.odb``, ``6_1_fill.odb``, the edits and the refused spares
byte for byte as R23 and R24 (818 s and 1,561 s at the lowest priority), and the routed
check, check-spares-bad and the picture's shapes gave byte-identical logs and shapes on
all four spare layouts before and after the change.

The EMPTY stage
---------------

The base took one attempt and the ECO two, as in R23. The ECO's first attempt left one
Metal2 violation and refused ``spare_r02_c17_nand2_1_0`` and ``spare_r02_c17_buf_4_1``.
The base's stage:

.. code-block:: text

   Metal ECO: 21 gates, 2 flops, 2 register inputs to move
   Metal ECO: preferred access points of 90 pins of the spare masters, from the signed cells
   Metal ECO: 631 free spares left out, 0 of them refused by an earlier attempt and the others with a pin whose every Metal2 track is taken
   Metal ECO: u_axi/irq$_SDFF_PP0_/D moved from u_axi/_092_ to eco_empty_irq_buffered_80
   Metal ECO: u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D moved from u_regfile/_0046_ to eco_empty_irq_buffered_82
   Metal ECO: spare_r04_c21_sdfrbpq_1_0 stays on leaf clknet_5_10__leaf_u_regfile\/gated_clk (clk u_regfile/u_gate/u_cell)
   Metal ECO: spare_r03_c20_sdfrbpq_1_0 stays on leaf u_regfile/clock_leaf_3122293 (clk u_regfile/u_gate/u_cell)
   Metal ECO: 87 nets to route
   Metal ECO: detailed route clean
   Metal ECO: every wire outside the fix's 87 nets is held
   Metal ECO: 21 gates and 2 flops of spares in use, 87 nets routed

The ECO's second attempt:

.. code-block:: text

   Metal ECO: 19 gates, 2 flops, 2 register inputs to move
   Metal ECO: preferred access points of 90 pins of the spare masters, from the signed cells
   Metal ECO: 642 free spares left out, 2 of them refused by an earlier attempt and the others with a pin whose every Metal2 track is taken
   Metal ECO: u_axi/irq$_SDFF_PP0_/D moved from u_axi/_092_ to eco_empty_irq_buffered_77
   Metal ECO: u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D moved from u_regfile/_0046_ to eco_empty_irq_target_1
   Metal ECO: spare_r02_c17_sdfrbpq_1_0 stays on leaf u_regfile/clock_leaf_1722905 (clk u_regfile/u_gate/u_cell)
   Metal ECO: spare_r03_c18_sdfrbpq_1_0 clock pin moved from clknet_leaf_113_u_peak\/gated_clk (clk u_peak/u_gate/u_cell) to u_regfile/clock_leaf_2022908 (clk u_regfile/u_gate/u_cell), 94.5 um from its sinks
   Metal ECO: 85 nets to route
   Metal ECO: detailed route clean
   Metal ECO: every wire outside the fix's 85 nets is held
   Metal ECO: clock pin moved: spare_r03_c18_sdfrbpq_1_0 clknet_leaf_113_u_peak\/gated_clk u_regfile/clock_leaf_2022908
   Metal ECO: 19 gates and 2 flops of spares in use, 85 nets routed

Spares in use and their wires
-----------------------------

Each line gives the spare, its cluster, its output net, that net's routed length and the
function it serves (a gate of the patch, ``gN``, with the register input it feeds, a
buffer, or a register). The base:

.. code-block:: text

   spare_r04_c21_sdfrbpq_1_0    spare_r04_c21  output eco_empty_irq_q_64              36.4 um  register u_regfile/irq_enable\[2\]$_SDFFE_PP0P_
   spare_r03_c20_sdfrbpq_1_0    spare_r03_c20  output eco_empty_irq_q_52             243.3 um  register u_regfile/irq_status\[2\]$_SDFF_PP0_
   spare_r04_c21_inv_1_0        spare_r04_c21  output eco_empty_irq_n41              113.5 um  g0 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r04_c20_inv_1_0        spare_r04_c20  output eco_empty_irq_n42              122.4 um  g1 for u_axi/irq$_SDFF_PP0_/D
   spare_r01_c21_inv_1_0        spare_r01_c21  output eco_empty_irq_n43              214.0 um  g2 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r00_c21_inv_1_0        spare_r00_c21  output eco_empty_irq_n44              333.2 um  g3 for u_axi/irq$_SDFF_PP0_/D
   spare_r04_c20_inv_1_1        spare_r04_c20  output eco_empty_irq_n45              142.9 um  g4 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r01_c20_inv_1_0        spare_r01_c20  output eco_empty_irq_n46              129.4 um  g5 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r02_c21_nand2_1_0      spare_r02_c21  output eco_empty_irq_n47              122.3 um  g6 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r06_c21_nand2_1_0      spare_r06_c21  output eco_empty_irq_n48              211.0 um  g7 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r04_c21_o21ai_1_0      spare_r04_c21  output eco_empty_irq_n49              129.2 um  g8 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r03_c21_a21oi_1_0      spare_r03_c21  output eco_empty_irq_target_4         141.9 um  g9 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r07_c21_nand2_1_0      spare_r07_c21  output eco_empty_irq_n50               92.7 um  g10 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r08_c21_nand2_1_0      spare_r08_c21  output eco_empty_irq_n51              206.8 um  g11 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r04_c21_a22oi_1_0      spare_r04_c21  output eco_empty_irq_n52              192.6 um  g12 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r06_c21_nor2b_1_0      spare_r06_c21  output eco_empty_irq_n53               12.3 um  g13 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r01_c21_o21ai_1_0      spare_r01_c21  output eco_empty_irq_n54              214.7 um  g14 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r03_c21_o21ai_1_0      spare_r03_c21  output eco_empty_irq_target_1          12.4 um  g15 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r03_c20_a21oi_1_0      spare_r03_c20  output eco_empty_irq_n55                9.0 um  g16 for u_axi/irq$_SDFF_PP0_/D
   spare_r01_c19_o21ai_1_0      spare_r01_c19  output eco_empty_irq_target_0          26.7 um  g17 for u_axi/irq$_SDFF_PP0_/D
   spare_r05_c21_nor2_1_0       spare_r05_c21  output eco_empty_irq_n56              139.2 um  g18 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r06_c21_o21ai_1_0      spare_r06_c21  output eco_empty_irq_n57              115.8 um  g19 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r05_c21_a21oi_1_0      spare_r05_c21  output eco_empty_irq_target_2         144.0 um  g20 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r06_c21_buf_4_1        spare_r06_c21  output eco_empty_irq_buffered_68      327.0 um  buffer of net n53
   spare_r03_c21_buf_4_0        spare_r03_c21  output eco_empty_irq_buffered_82      284.5 um  buffer of net target_1
   spare_r03_c20_buf_4_0        spare_r03_c20  output eco_empty_irq_buffered_74      300.5 um  buffer of net n55
   spare_r01_c19_buf_4_1        spare_r01_c19  output eco_empty_irq_buffered_80      294.3 um  buffer of net target_0
   spare_r04_c21_buf_4_1        spare_r04_c21  output eco_empty_irq_buffered_63      430.2 um  buffer of flop u_regfile/irq_enable\[2\]$_SDFFE_PP0P_
   spare_r05_c21_buf_4_1        spare_r05_c21  output eco_empty_irq_buffered_21      213.9 um  buffer of pin u_peak/_1675_ Y
   spare_r03_c21_buf_4_1        spare_r03_c21  output eco_empty_irq_buffered_34      122.2 um  buffer of pin u_peak/evt_list_done$_SDFF_PP0_ Q
   spare_r04_c21_buf_4_0        spare_r04_c21  output eco_empty_irq_buffered_38      218.6 um  buffer of pin output8116 X
   spare_r04_c20_buf_4_0        spare_r04_c20  output eco_empty_irq_buffered_42      338.5 um  buffer of pin u_regfile/_1075_ Y
   spare_r04_c19_buf_4_0        spare_r04_c19  output eco_empty_irq_buffered_48      330.3 um  buffer of pin u_regfile/_1229_ Y
   spare_r05_c21_buf_4_0        spare_r05_c21  output eco_empty_irq_buffered_54      208.1 um  buffer of pin u_regfile/place17846 X

The final revision with the velocity ECO:

.. code-block:: text

   spare_r02_c17_sdfrbpq_1_0    spare_r02_c17  output eco_empty_irq_q_23             247.3 um  register u_regfile/irq_enable\[2\]$_SDFFE_PP0P_
   spare_r03_c18_sdfrbpq_1_0    spare_r03_c18  output eco_empty_irq_q_39             293.4 um  register u_regfile/irq_status\[2\]$_SDFF_PP0_
   spare_r02_c17_inv_1_0        spare_r02_c17  output eco_empty_irq_n42              124.2 um  g0 for u_axi/irq$_SDFF_PP0_/D
   spare_r01_c21_inv_1_0        spare_r01_c21  output eco_empty_irq_n43              135.3 um  g1 for u_axi/irq$_SDFF_PP0_/D
   spare_r02_c16_inv_1_1        spare_r02_c16  output eco_empty_irq_n44               18.7 um  g2 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r00_c20_inv_1_1        spare_r00_c20  output eco_empty_irq_n45               23.4 um  g3 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r03_c21_nand2_1_0      spare_r03_c21  output eco_empty_irq_n46                9.2 um  g4 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r03_c17_nand2_1_0      spare_r03_c17  output eco_empty_irq_n47               99.6 um  g5 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r02_c17_o21ai_1_0      spare_r02_c17  output eco_empty_irq_n48              224.8 um  g6 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r03_c18_a21oi_1_0      spare_r03_c18  output eco_empty_irq_target_4          42.9 um  g7 for u_regfile/irq_status\[2\]$_SDFF_PP0_/D
   spare_r02_c17_a21oi_1_0      spare_r02_c17  output eco_empty_irq_n49              198.5 um  g8 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r03_c18_a22oi_1_0      spare_r03_c18  output eco_empty_irq_n50               14.6 um  g9 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r03_c18_nand2_1_0      spare_r03_c18  output eco_empty_irq_n51                9.0 um  g10 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r00_c20_o21ai_1_0      spare_r00_c20  output eco_empty_irq_n52              184.3 um  g11 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r01_c19_nand2b_1_0     spare_r01_c19  output eco_empty_irq_n53              100.2 um  g12 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r01_c20_nand2b_1_0     spare_r01_c20  output eco_empty_irq_target_1          83.8 um  g13 for u_regfile/rsp_rdata\[2\]$_DFFE_PP_/D
   spare_r02_c18_a21oi_1_0      spare_r02_c18  output eco_empty_irq_n54                8.2 um  g14 for u_axi/irq$_SDFF_PP0_/D
   spare_r01_c20_o21ai_1_0      spare_r01_c20  output eco_empty_irq_target_0           6.0 um  g15 for u_axi/irq$_SDFF_PP0_/D
   spare_r02_c16_nand2_1_0      spare_r02_c16  output eco_empty_irq_n55              127.3 um  g16 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r02_c15_o21ai_1_0      spare_r02_c15  output eco_empty_irq_n56              113.6 um  g17 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r02_c16_a21oi_1_0      spare_r02_c16  output eco_empty_irq_target_2         130.6 um  g18 for u_regfile/irq_enable\[2\]$_SDFFE_PP0P_/D
   spare_r03_c21_buf_4_0        spare_r03_c21  output eco_empty_irq_buffered_40      321.9 um  buffer of net n46
   spare_r03_c18_buf_4_1        spare_r03_c18  output eco_empty_irq_buffered_60      333.6 um  buffer of net n51
   spare_r02_c18_buf_4_1        spare_r02_c18  output eco_empty_irq_buffered_66      320.3 um  buffer of net n54
   spare_r01_c20_buf_4_0        spare_r01_c20  output eco_empty_irq_buffered_77      300.2 um  buffer of net target_0
   spare_r02_c16_buf_4_0        spare_r02_c16  output eco_empty_irq_buffered_35      138.8 um  buffer of pin u_regfile/_1228_ Y
   spare_r04_c14_buf_4_1        spare_r04_c14  output eco_empty_irq_buffered_43      528.6 um  buffer of pin u_engine/u_tables/place19232 X
   spare_r02_c16_buf_4_1        spare_r02_c16  output eco_empty_irq_buffered_49      346.3 um  buffer of pin u_regfile/count_dropped\[2\]$_SDFF_PP0_ Q
   spare_r01_c19_buf_4_1        spare_r01_c19  output eco_empty_irq_buffered_56      202.0 um  buffer of pin u_regfile/eco_velocity_128 Y
   spare_r00_c19_buf_4_1        spare_r00_c19  output eco_empty_irq_buffered_69      683.2 um  buffer of pin u_axi/req_wdata\[2\]$_DFFE_PP_ Q
   spare_r03_c13_buf_4_0        spare_r03_c13  output eco_empty_irq_buffered_73      326.9 um  buffer of pin u_peak/u_lower/_1389_ Y

Against release 1.2
-------------------

Sign-off figures of ``make signoff``'s runs, slack in ns at the worst path, setup and hold
at the slow and the fast corner in each mode. The 1.2 columns are R20's spare layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.2
     - base, 1.3
     - ECO, 1.2
     - ECO, 1.3
   * - func setup slow / fast
     - +0.504 / +3.127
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
     - 1,947 (the spare stage)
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

The bound on rerouted nets in each configuration's goals is the fix's own net count as
the stage reports it (87 and 85): the new nets of its gates, buffers and flops, the nets
that it taps, the register inputs' old nets, the tie nets that gave up pins, the scan
links that it cut and the clock leaves that lost or gained a pin. The stage itself stops
if any other net's wire differs from the spare layout's, so the goal holds the fix to its
own nets and the stage holds every other wire.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bsp_final: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bsp_base: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS bsp_final_velocity: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_base_spares: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_base_empty_irq: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_final_velocity_spares: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS bsp_final_velocity_empty_irq: 31 passed; not applicable: levels, faults, record

``lock`` passed in every verdict. ``record`` is not applicable because the run writes the
figures to ``runs/signoff.csv``.

Every project check passed on each of the seven layouts, each with its planted fault found:
the routed check and its grown outline, check-spares-bad on the four spare layouts, the
clock report, scan shift on all eight chains, four-state after each reset, and views with
views-bad. The base's layout with the EMPTY fix:

.. code-block:: text

   check: utilization: 51.4% (cells 940890 um2 over 3414483 um2 of core less 1419057 um2 of SRAMs and 166335 um2 of keep-out), 51% at freeze (50.9% routed, run R5), ceiling 56%
   check: spares: 152 complete clusters, largest distance from a standard cell to the farthest gate or buffer of its nearest one 135.8 um (fanout22028), reach 140 um
   check: spares: 34 spares in use by the metal fix: spare_r08_c21_nand2_1_0 (sg13g2_nand2_1), ...
   FLOORPLAN CHECK PASS
   The routed check found the planted outline change
   The routed check found the removed cluster, the floating spare input and, on a metal fix, the spare in use on another cluster's tie
   scan_shift: chain 6: 829 flops traced, complete
   scan_shift: 2 spare flops in use by a metal fix: spare_r03_c20_sdfrbpq_1_0, spare_r04_c21_sdfrbpq_1_0
   scan_shift: 150 spare flops, 0 in a chain, 0 with a scan enable not tied low
   scan_shift: 5936 scan flops, 5941 scan enables on scan_en, 5936 reset pins tied inactive, 0 not
   SCAN SHIFT PASS
   FOUR-STATE PASS: every control output known after each reset (build/base/results/ihp-sg13g2/katahdin_bsp/base_empty_irq/6_final.v)
   PASS: hand-off views of base, 12 files in build/base/empty_irq/views, 302 s

The ECO's layout with the fix gave 54.2%, 132.7 um, 31 spares in use, chain 5 with 880
flops and 6,271 scan flops. In the EMPTY configurations the bench took 16 of 16 items,
gatesim 24 of 24, frozen 7 of 7 (base) and 8 of 8 (ECO, with its moved clock pin) and
goals 9 of 9 (nets rerouted 87 and 85 against bounds of 87 and 85, cells added, removed,
moved and resized 0). Mutants and coverage equal R23's:
27 of 30 (base) and 29 of 30 (ECO) in the ``all`` draw, 18 of 20 with one equivalent in the
``control`` draw, lines 99.86% and 99.87%, branches 99.80% and 99.82%. ``drc`` ran the
kit's extra rule decks in each of the seven runs.

Release runs
------------

``signoff run signoff/CFG.toml -j 4 --release --out build/release/CFG`` ran in the same
clone at ``ad5a8ec`` on R24's build folder, once make's own verdict for the configuration
had come. They ran one at a time from 16:42 beside the rest of make, and from 17:41 two at
a time, and the last ended at 18:29, each in 15 to 18 minutes.

.. code-block:: text

   SIGNOFF PASS bsp_base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bsp_final: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bsp_base_spares: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bsp_final_velocity: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bsp_base_empty_irq: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bsp_final_velocity_spares: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bsp_final_velocity_empty_irq: 32 passed; not applicable: levels, faults

``lock`` and ``record`` (19 of 19 items, the figures equal to R24's ``--record``) passed in
each, ``frozen`` 7 of 7 for the velocity ECO and the base's EMPTY layout, 8 of 8 for the
ECO's EMPTY layout and 9 of 9 for each spare layout, ``goals`` 4 to 10 of their items, and
``drc`` 3 of 3 in each (581 to 884 s). The release runs' DRC notes say what they left out:
``the kit's extra rules were not run: this is a release of over 10,000 cells`` and
``density was not checked``. R24's ``make signoff`` runs ran the extra rules.

Release 1.3 is therefore commit ``ad5a8ec``: the base revision and the final revision with
the velocity ECO, each with its spare cells and the EMPTY interrupt made in metal, with
the views under ``views/base_empty_irq/`` and ``views/final_velocity_empty_irq/``. The
commits after it are not part of the release: ``afbc4c3`` changes scripts that rebuild the
same layouts (section Reproduction), and the next adds this record and the documents.

Layout pictures
---------------

The layouts with the EMPTY fix are byte for byte run R23's, so the pictures drawn from
R23 stand for them: runs/img/base_empty_irq_route.png and
runs/img/final_velocity_empty_irq_route.png, each cluster a black square and each spare in
use ringed in red.

.. image:: img/final_velocity_empty_irq_route.png

Open
----

- The release runs' DRC left out the kit's extra rules and density, as their notes say.
  R24's ``make signoff`` runs ran the extra rules on all seven layouts, and density was
  checked in none.
- The weaknesses listed in the run table's section Open notes on the flow and the tests
  stand, the long buffered stubs of the EMPTY fix (up to 683 um in the ECO) among them.
- R24's time includes the release runs and the check of ``afbc4c3`` that shared the machine
  with it, so it is not a time with nothing else on the machine.
