KATAHDIN-BSP runs
=================

Every run that decided something, newest last. Timing is setup at the slow corner in
``func`` mode with scan flops, clock gates, 5% OCV and 0.26 ns uncertainty; hold is at
the fast corner. Before the clock tree both use ideal clocks. Overflow is the global router's
total after its extra iterations, and DRC count the detailed router's. R1 is timed on the
flow's own extraction at nominal RC; from R2 on, WNS, TNS and hold are the sign-off
command's, on its extraction (slow corner at 1.12 times the capacitance). Area is the
standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - revision
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - instances
     - record
   * - P1
     - working tree before a4ebd19
     - base
     - detailed placement, 2,160 x 1,350 um, no setup repair
     - -6.61
     - -3,477
     - n/a
     - n/a
     - n/a
     - 0.77 (synthesis)
     - 
     - :doc:`p1_first_placement`
   * - P2
     - RTL of a4ebd19, flow of a09dcf4
     - base
     - detailed placement, 2,400 x 1,500 um, two repair passes
     - -0.48
     - -2.53
     - -0.67
     - n/a
     - n/a
     - 0.858
     - 64,637
     - :doc:`p1_first_placement`
   * - P3
     - 0c71608
     - base
     - detailed placement, pipelined lanes and address path
     - +0.03
     - 0.00
     - -0.68
     - n/a
     - n/a
     - 0.845
     - 60,079
     - :doc:`p3_pipelined_engine`
   * - P4
     - 0c71608
     - final
     - detailed placement, pipelined lanes and address path
     - +0.03
     - 0.00
     - -0.67
     - n/a
     - n/a
     - 0.885
     - 62,658
     - :doc:`p3_pipelined_engine`
   * - C1
     - working tree after 4e3e428
     - base
     - clock tree, stock tree, trial outline
     - -0.01
     - 
     - -0.13
     - n/a
     - n/a
     - 
     - 
     - :doc:`c1_clock_tree`
   * - C2
     - working tree after 4e3e428
     - final
     - clock tree, aclk balanced
     - -0.17
     - 
     - +0.03
     - n/a
     - n/a
     - 
     - 
     - :doc:`c1_clock_tree`
   * - C3
     - bbf0efb
     - base
     - clock tree, SRAM clocks and aclk balance
     - 0.00
     - 
     - +0.02
     - n/a
     - n/a
     - 0.941
     - 
     - :doc:`c1_clock_tree`
   * - C3
     - bbf0efb
     - final
     - clock tree, SRAM clocks and aclk balance
     - -0.001
     - 
     - +0.02
     - n/a
     - n/a
     - 0.993
     - 
     - :doc:`c1_clock_tree`
   * - G1
     - bbf0efb
     - base
     - global route, trial outline, stopped
     - 
     - 
     - 
     - 28,426
     - n/a
     - 
     - 
     - :doc:`g1_global_route`
   * - G2
     - working tree after 50d5868
     - base
     - global route, 51% outline, stopped
     - 
     - 
     - 
     - 29,594
     - n/a
     - 
     - 
     - :doc:`g1_global_route`
   * - G3
     - working tree after 50d5868
     - base
     - global route, west channel, stopped
     - 
     - 
     - 
     - 34,033
     - n/a
     - 
     - 
     - :doc:`g1_global_route`
   * - G4
     - f37693b
     - base
     - global route, no core Metal5 straps
     - 0.00
     - 0.00
     - -0.13
     - 0
     - n/a
     - 0.903
     - 
     - :doc:`g1_global_route`
   * - G4
     - f37693b
     - final
     - global route, no core Metal5 straps
     - -0.03
     - -0.03
     - +0.04
     - 0
     - n/a
     - 0.948
     - 
     - :doc:`g1_global_route`
   * - R1
     - f37693b
     - base
     - detailed route, extracted timing
     - -1.44
     - 
     - -0.18
     - 0
     - 0
     - 0.903
     - 
     - :doc:`r1_detailed_route`
   * - R1
     - f37693b
     - final
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - :doc:`r1_detailed_route`
   * - R2
     - 30b8619
     - base
     - GDS, whole sign-off run
     - -0.863
     - -10.18
     - -0.118
     - 0
     - 0 (sign-off DRC clean)
     - 0.912
     - 
     - :doc:`r2_signoff`
   * - R2
     - 30b8619
     - final
     - GDS, whole sign-off run
     - -0.807
     - -22.93
     - -0.153
     - 0
     - 0 (sign-off DRC clean)
     - 0.950
     - 
     - :doc:`r2_signoff`
   * - R3
     - 4a9e998
     - base
     - GDS, whole sign-off run
     - +0.022
     - 0.00
     - -0.201
     - 0
     - 0 (sign-off DRC clean)
     - 0.932
     - 58,733
     - :doc:`r3_signoff`
   * - R3
     - 4a9e998
     - final
     - GDS, whole sign-off run
     - +0.337
     - 0.00
     - -0.198
     - 0
     - 0 (sign-off DRC clean)
     - 0.984
     - 61,644
     - :doc:`r3_signoff`
   * - R4
     - cb5fb20
     - base
     - GDS, whole sign-off run
     - +0.254
     - 0.00
     - -0.208
     - 0
     - 0 (sign-off DRC clean)
     - 0.934
     - 58,833
     - :doc:`r4_signoff`
   * - R4
     - cb5fb20
     - final
     - GDS, whole sign-off run
     - +0.157
     - 0.00
     - -0.210
     - 0
     - 0 (sign-off DRC clean)
     - 0.976
     - 61,183
     - :doc:`r4_signoff`
   * - R5
     - 850533b, ECO step of 7dc3578 without the hand repairs
     - base
     - GDS and routed ECO, whole sign-off run, 51% outline
     - +0.101
     - 0.00
     - +0.019
     - 0
     - 0 (sign-off DRC clean)
     - 0.931
     - 58,663
     - :doc:`r5_outline_and_eco`
   * - R5
     - 850533b, ECO step of 7dc3578 without the hand repairs
     - final
     - GDS and routed ECO, whole sign-off run
     - +0.259
     - 0.00
     - +0.008
     - 0
     - 0 (sign-off DRC clean)
     - 0.974
     - 60,985
     - :doc:`r5_outline_and_eco`
   * - R6
     - 7dc3578
     - base
     - routed ECO of R5's layout, whole sign-off run
     - +0.101
     - 0.00
     - +0.019
     - 0
     - 0 (sign-off DRC clean)
     - 0.931
     - 58,667
     - :doc:`r5_outline_and_eco`
   * - R6
     - 7dc3578
     - final
     - routed ECO of R5's layout, whole sign-off run
     - +0.261
     - 0.00
     - +0.008
     - 0
     - 0 (sign-off DRC clean)
     - 0.974
     - 60,987
     - :doc:`r5_outline_and_eco`
   * - R7
     - 360588d
     - base
     - routed ECO with chain ends moved, whole sign-off run
     - +0.101
     - 0.00
     - +0.020
     - 0
     - 0 (sign-off DRC clean)
     - 0.931
     - 58,666
     - :doc:`r5_outline_and_eco`
   * - R7
     - 360588d
     - final
     - routed ECO with chain ends moved, whole sign-off run
     - +0.259
     - 0.00
     - +0.009
     - 0
     - 0 (sign-off DRC clean)
     - 0.974
     - 60,987
     - :doc:`r5_outline_and_eco`
   * - P5
     - 03f992b (RTL), e968c7e (rows)
     - base, final
     - global route, timing-driven placement on
     - +0.48 / +0.31 (global route)
     - 0.00
     - n/a
     - 0 / 0
     - n/a
     - 0.897 / 0.948
     - 
     - :doc:`p5_timing_driven_placement`
   * - R8
     - 9bcd35e
     - base
     - make signoff from a clean checkout, whole sign-off run
     - +0.899
     - 0.00
     - -0.036
     - 0
     - 2 Metal5 shorts (ECO route)
     - 0.900
     - 
     - :doc:`r8_clean_signoff`
   * - R8
     - 9bcd35e
     - final
     - make signoff from a clean checkout, whole sign-off run
     - +0.359
     - 0.00
     - -0.041
     - 0
     - 0 (sign-off DRC clean)
     - 0.951
     - 
     - :doc:`r8_clean_signoff`
   * - R9
     - 640c974
     - base
     - make signoff from a clean checkout, stopped in the ECO step (route check)
     - n/a
     - n/a
     - n/a
     - 0
     - 6 Metal5 shorts (ECO route)
     - n/a
     - 
     - :doc:`r9_eco_route_stop`
   * - R9
     - 640c974
     - final
     - make signoff from a clean checkout, stopped in the ECO step (route check)
     - n/a
     - n/a
     - n/a
     - 0
     - 6 Metal5 shorts (ECO route)
     - n/a
     - 
     - :doc:`r9_eco_route_stop`
   * - R10
     - ebeb99c
     - base
     - two-round ECO and every check on R9's layouts
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); 1 antenna net from the route
     - 0.903
     - 
     - :doc:`r10_two_round_eco`
   * - R10
     - ebeb99c
     - final
     - two-round ECO and every check on R9's layouts
     - +0.328
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); 1 antenna net from the route
     - 0.952
     - 
     - :doc:`r10_two_round_eco`
   * - R11
     - 8a0c464
     - base
     - ECO step with repeated antenna repair on R9's layouts, stopped in its third round
     - n/a
     - n/a
     - n/a
     - 0
     - 0; 1 antenna net left
     - n/a
     - 
     - :doc:`r10_two_round_eco`
   * - R11
     - 8a0c464
     - final
     - ECO step with repeated antenna repair on R9's layouts, stopped in its second round
     - n/a
     - n/a
     - n/a
     - 0
     - 0; 1 antenna net left
     - n/a
     - 
     - :doc:`r10_two_round_eco`
   * - R12
     - 186f355
     - base
     - clean make signoff; stopped in the ECO step (antenna buffer not legalized, DRT-0073)
     - n/a
     - n/a
     - n/a
     - 0
     - 0; 1 antenna net
     - n/a
     - 
     - :doc:`r12_antenna_buffers`
   * - R12
     - 186f355
     - final
     - clean make signoff; stopped in the ECO step (antenna buffer not legalized, DRT-0073)
     - n/a
     - n/a
     - n/a
     - 0
     - 0; 2 antenna nets
     - n/a
     - 
     - :doc:`r12_antenna_buffers`
   * - R13
     - e6ac520
     - base
     - ECO step on R12's layouts; antenna nets cleared, buffers' supply pins open; stopped by hand
     - n/a
     - n/a
     - n/a
     - 0
     - 0; no antenna net
     - n/a
     - 
     - :doc:`r12_antenna_buffers`
   * - R13
     - e6ac520
     - final
     - ECO step on R12's layouts; antenna nets cleared, buffers' supply pins open; stopped by hand
     - n/a
     - n/a
     - n/a
     - 0
     - 0; no antenna net
     - n/a
     - 
     - :doc:`r12_antenna_buffers`
   * - R14
     - b7c7888
     - base
     - ECO step and every check on R12's layouts
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.903
     - 
     - :doc:`r12_antenna_buffers`
   * - R14
     - b7c7888
     - final
     - ECO step and every check on R12's layouts
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.952
     - 
     - :doc:`r12_antenna_buffers`
   * - R15
     - b7c7888 (sign-off at fb85f9c)
     - base
     - clean make signoff, every check
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.903
     - 
     - :doc:`r15_release`
   * - R15
     - b7c7888 (sign-off at fb85f9c)
     - final
     - clean make signoff, every check
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.952
     - 
     - :doc:`r15_release`
   * - R16
     - 8359f96 (checks at 681b4e7, sign-off at 8b88d3e)
     - final with the velocity ECO
     - ECO on R15's signed final layout, project checks, sign-off: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.953
     - 59,996
     - :doc:`r16_velocity_eco`
   * - R17
     - 8b88d3e
     - base
     - clean make -j3 signoff, every check: SIGNOFF PASS
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.903
     - 
     - :doc:`r17_clean_signoff`
   * - R17
     - 8b88d3e
     - final
     - clean make -j3 signoff, every check: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.952
     - 
     - :doc:`r17_clean_signoff`
   * - R17
     - 8b88d3e
     - final with the velocity ECO
     - clean make -j3 signoff, every check: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.953
     - 
     - :doc:`r17_clean_signoff`
   * - R18
     - a5e4cce (release at 0e9e8ec)
     - base
     - release 1.1: clean make -j3 signoff, every check, then signoff run --release: SIGNOFF PASS
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.903
     - 
     - :doc:`r18_release`
   * - R18
     - a5e4cce (release at 0e9e8ec)
     - final
     - release 1.1: clean make -j3 signoff, every check, then signoff run --release: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.952
     - 
     - :doc:`r18_release`
   * - R18
     - a5e4cce (release at 0e9e8ec)
     - final with the velocity ECO
     - release 1.1: clean make -j3 signoff, every check, then signoff run --release: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.953
     - 
     - :doc:`r18_release`
   * - R19
     - d60fe65, configurations of d11905f
     - base with spare cells
     - spare stage on R18's base_eco, project checks, signoff run --record: SIGNOFF PASS
     - +0.504
     - 0.00
     - +0.042
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.941
     - 
     - :doc:`r19_spare_cells`
   * - R19
     - d60fe65, configurations of d11905f
     - final with the velocity ECO and spare cells
     - spare stage on R18's final_velocity_eco, project checks, signoff run --record: SIGNOFF PASS
     - +0.249
     - 0.00
     - +0.043
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.990
     - 
     - :doc:`r19_spare_cells`
   * - R20
     - aa30ce4 (release at 078a321)
     - base
     - release 1.2: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.903
     - 
     - :doc:`r20_release`
   * - R20
     - aa30ce4 (release at 078a321)
     - final
     - release 1.2: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.952
     - 
     - :doc:`r20_release`
   * - R20
     - aa30ce4 (release at 078a321)
     - final with the velocity ECO
     - release 1.2: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.953
     - 
     - :doc:`r20_release`
   * - R20
     - aa30ce4 (release at 078a321)
     - base with spare cells
     - release 1.2: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.504
     - 0.00
     - +0.042
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.941
     - 
     - :doc:`r20_release`
   * - R20
     - aa30ce4 (release at 078a321)
     - final with the velocity ECO and spare cells
     - release 1.2: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.249
     - 0.00
     - +0.043
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.990
     - 
     - :doc:`r20_release`
   * - R21
     - feb12ae
     - base with spare cells and the EMPTY fix
     - metal-eco stage on R20's spare layout, project checks, signoff run: equiv, rtl and gatesim FAIL (IRQ_ENABLE's write lost)
     - +0.225
     - 0.00
     - +0.043
     - 
     - 0 (router); no antenna net
     - 0.941
     - 
     - :doc:`r21_metal_eco`
   * - R21
     - feb12ae
     - final with the velocity ECO, spare cells and the EMPTY fix
     - metal-eco stage on R20's spare layout, second attempt, project checks, signoff run stopped; its patch gave IRQ_ENABLE bit 2 the same two-gate next state as the base's
     - +0.249
     - 
     - 
     - 
     - 0 (router); no antenna net
     - 0.990
     - 
     - :doc:`r21_metal_eco`
   * - R22
     - the commit that adds its record
     - base with spare cells and the EMPTY fix
     - metal-eco stage again on R20's spare layout, signoff run --only equiv,rtl,gatesim,frozen,slack and more: all passed
     - +0.410
     - 0.00
     - +0.043
     - 
     - 0 (router); no antenna net
     - 0.941
     - 
     - :doc:`r22_metal_eco`
   * - R22
     - the commit that adds its record
     - final with the velocity ECO, spare cells and the EMPTY fix
     - metal-eco stage again, second attempt, signoff run --only equiv,rtl,gatesim,frozen,slack and more: all passed
     - +0.249
     - 0.00
     - +0.043
     - 
     - 0 (router); no antenna net
     - 0.990
     - 
     - :doc:`r22_metal_eco`
   * - R23
     - fc55d9a (stage), f5189f8 (checks)
     - base with spare cells and the EMPTY fix
     - metal-eco stage on R20's spare layout in one attempt, every other wire held (87 nets routed), project checks, signoff run --record: SIGNOFF PASS, 31 passed
     - +0.503
     - 0.00
     - +0.042
     - 
     - 0 (router and sign-off DRC); no antenna net
     - 0.941
     - 
     - :doc:`r23_metal_eco`
   * - R23
     - fc55d9a (stage), f5189f8 (checks)
     - final with the velocity ECO, spare cells and the EMPTY fix
     - metal-eco stage in two attempts, every other wire held (85 nets routed), project checks, signoff run --record (the second; the first was stopped for memory): SIGNOFF PASS, 31 passed
     - +0.249
     - 0.00
     - +0.043
     - 
     - 0 (router and sign-off DRC); no antenna net
     - 0.990
     - 
     - :doc:`r23_metal_eco`
   * - R24
     - ad5a8ec (release 1.3)
     - base
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.533
     - 0.00
     - +0.048
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.903
     - 
     - :doc:`r24_release`
   * - R24
     - ad5a8ec (release 1.3)
     - final
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.952
     - 
     - :doc:`r24_release`
   * - R24
     - ad5a8ec (release 1.3)
     - final with the velocity ECO
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.256
     - 0.00
     - +0.050
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.953
     - 
     - :doc:`r24_release`
   * - R24
     - ad5a8ec (release 1.3)
     - base with spare cells
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.504
     - 0.00
     - +0.042
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.941
     - 
     - :doc:`r24_release`
   * - R24
     - ad5a8ec (release 1.3)
     - final with the velocity ECO and spare cells
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.249
     - 0.00
     - +0.043
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.990
     - 
     - :doc:`r24_release`
   * - R24
     - ad5a8ec (release 1.3)
     - base with spare cells and the EMPTY fix
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.503
     - 0.00
     - +0.042
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.941
     - 
     - :doc:`r24_release`
   * - R24
     - ad5a8ec (release 1.3)
     - final with the velocity ECO, spare cells and the EMPTY fix
     - release 1.3: clean make -j4 signoff with the lock beside it, every check, then signoff run --release: SIGNOFF PASS
     - +0.249
     - 0.00
     - +0.043
     - 0
     - 0 (sign-off DRC clean); no antenna net
     - 0.990
     - 
     - :doc:`r24_release`
   * - C2
     - ad5a8ec (release 1.3), read from R24's sign-off
     - both layouts with the EMPTY fix
     - clock power breakdown (make clock-power): 30.56 and 30.68 mW, two thirds buffer internal power, the sg13g2_buf_16 leaves half of that
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`c2_clock_power`
   * - R25
     - bc5541d to 2f7e170
     - base of release 2.0 (the RTL of 1.3 laid out again)
     - first ECO round, its second stopped on RSZ-3006; sign-off FAIL on slack, fanout, slew, TM2.c, views and record; clock 13.790 mW, block 86.892 mW
     - -0.437
     - -0.62
     - +0.056
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net
     - 0.876
     - 
     - :doc:`r25_v2_layouts`
   * - R25
     - bc5541d to 2f7e170
     - final of release 2.0 (the RTL of 1.3 laid out again)
     - both ECO rounds and the fill; sign-off FAIL on fanout, TM2.c, views and record, every other check and both power goals passed; clock 13.881 mW, block 87.112 mW
     - +0.873
     - 0.00
     - +0.051
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net
     - 0.916
     - 
     - :doc:`r25_v2_layouts`
   * - R26
     - ba03403
     - base and final of release 2.0
     - whole flow again with the fixes of f5878ba; both routed, the base's two ECO rounds clean and its sign-off electrical and slack passed; its routed check then failed on 35 spare flops left on branch nets; the final's rounds stopped by the end of the session
     - +0.618 (base)
     - 0.00 (base)
     - +0.052 (base)
     - 0
     - 0 (router)
     - 
     - 
     - :doc:`r25_v2_layouts`, :doc:`r28_v2_layouts`
   * - R27
     - 6f0c46b
     - base and final of release 2.0
     - from the clock tree with spare flops kept on leaves; both routed checks passed; final's sign-off failed on fanout (flat aclk tree, 32 loads); base's on setup (-0.622 ns at a clock-gate enable after the last ECO round's buffer)
     - -0.622 (base), +0.868 (final)
     - 
     - +0.050 (final)
     - 0
     - 0 (router)
     - 0.885, 0.926
     - 
     - :doc:`r28_v2_layouts`
   * - R28
     - f366895 to 98455ae
     - base of release 2.0
     - ECO rounds again on R27's route, settling rounds until none changes a cell; every check passed but TM2.c (tool: row); clock 16.555 mW, block 89.942 mW
     - +0.066
     - 0.00
     - +0.005
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net
     - 0.885
     - 58,918
     - :doc:`r28_v2_layouts`
   * - R28
     - f366895 to 98455ae
     - final of release 2.0
     - from the clock tree with clock nets split to the fanout limit; every check passed but TM2.c (tool: row); clock 16.444 mW, block 89.870 mW
     - +0.801
     - 0.00
     - +0.052
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net
     - 0.926
     - 61,174
     - :doc:`r28_v2_layouts`
   * - R29
     - 6c4599f (layout), dd1ec8c (sign-off)
     - base of release 2.0
     - the pairing and AXI reset fixes and ``scan_in[7]`` on ``aclk``, whole flow; every check passed but TM2.c (tool: row); clock 16.472 mW, block 89.745 mW
     - +0.473
     - 0.00
     - +0.050
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net by the sign-off, 6 SRAM inputs over the ratio by the strict copy of the kit's deck (run R30)
     - 0.882
     - 58,716
     - :doc:`r29_fixes`
   * - R29
     - 6c4599f (layout), dd1ec8c (sign-off)
     - final of release 2.0
     - the pairing and AXI reset fixes and ``scan_in[7]`` on ``aclk``, whole flow; every check passed but TM2.c (tool: row); clock 16.559 mW, block 90.159 mW
     - +0.427
     - 0.00
     - +0.055
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net by the sign-off, not run with the strict copy of the kit's deck
     - 0.924
     - 60,790
     - :doc:`r29_fixes`
   * - R30
     - 6b94788
     - base of release 2.0, R29's flow rebuilt
     - R29's base rebuilt in a clone from R30's clock-tree database (ECO rounds 33, 1, 0 cells, Liberty views equal to R29's); make antenna-strict: 12 gates on 6 SRAM inputs over the ratio, up to 234.4
     - 
     - 
     - 
     - 
     - 6 SRAM inputs over the antenna ratio by the strict copy of the kit's deck
     - 
     - 
     - :doc:`r30_sram_antennas`
   * - R30
     - f0daf72 (layout), cc81e89 (sign-off)
     - base of release 2.0
     - a diode at every SRAM input and every gate on an SRAM output, from the clock-tree database on; every check passed but TM2.c (tool: row); make antenna-strict passed; clock 16.497 mW, block 89.826 mW; rebuilt byte for byte from a clean checkout at f3bfe31
     - +0.643
     - 0.00
     - +0.052
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net by the sign-off or the strict copy of the kit's deck
     - 0.901
     - 62,139
     - :doc:`r30_sram_antennas`
   * - R30
     - f0daf72 (layout), 52952c7 (sign-off)
     - final of release 2.0
     - a diode at every SRAM input and every gate on an SRAM output, from the clock-tree database on; every check passed but TM2.c (tool: row); make antenna-strict passed; clock 16.605 mW, block 90.183 mW; rebuilt byte for byte from a clean checkout at f3bfe31
     - +0.497
     - 0.00
     - +0.023
     - 0
     - 1 (TM2.c, the chip's layer); no antenna net by the sign-off or the strict copy of the kit's deck
     - 0.942
     - 64,233
     - :doc:`r30_sram_antennas`

Function runs (``signoff run --only``) are in :doc:`b1_bench_and_mutants`.

Open notes on the flow and the tests
------------------------------------

These weaknesses of the flow scripts and the tests change nothing that the chip takes.
Each names the run whose work found it, where there is one.

- The ECO step's second route of a net with a router violation has rarely cleared one
  (run R9).
- The final's worst setup path (+0.256 ns) runs through a ``sg13g2_buf_1`` that also
  drives an antenna buffer, and the ECO step does not size it (run R12).
- No test exercises PAIR_RANGE's upper clamp, because the field can reach 511 but never
  needs it (run R16).
- Only the ``pairs_drop``, ``pair_greedy``, ``fullscale`` and ``velocity`` cases tell the
  two pairing formats apart, because ``updown`` gives the same words in both (run R16).
- The ``velocity`` case reaches the bench's record limit (10) (run R16).
- The routed check compares pins by edge and span between SRAMs, not by exact position.
  The sign-off's frozen check compares them exactly for each ECO.
- The velocity ECO's patch routes again, whole, every net that lost a load, and the
  frozen clock-tree comparison does not cover wires (run R16, section Before and after).
- The spare stage's router also moved about 1,100 neighbouring nets in each layout of
  release 1.2 (1,913 and 1,947 nets rerouted in all, runs R19 and R20), and five of them
  needed an antenna diode.
- The metal-eco stage takes the spare buffer nearest a tapped net, not the copy of the net
  (a buffered copy of one function) nearest the spare that reads it, so the ECO's EMPTY fix
  runs a buffered stub of 683 um from ``u_axi/req_wdata[2]``'s net (run R23).
- The metal-eco stage's pin test uses the router's preferred access point of a master,
  orientation and track offset as the signed cells show it, and a pin that no signed cell
  shows falls back to a test of every track over its Metal1. The test does not foresee
  every violation: the ECO's first attempt in run R23 met a Metal2 spacing violation
  between a fix net and a clock leaf beside a spare it had taken, and the second attempt
  refused that spare.
- Only bits 15:13 of a record's largest magnitude (``bsp_deramp`` and ``bsp_recbuf``) change
  what the block does, because the first stage's shift compares it with 8192 and 16384
  alone, so its 13 low bits serve no function. The register file's clock-gate enable
  terms and the core reset of its table request are redundant too: a mutant of each
  survives every test, and a copy without the table request's reset passed the
  ``counters``, ``resets`` and ``axi`` runs (run R23, section Mutant survivors).
- The bench's counter check prints its "as expected" line even after one of its reads has
  failed; the ``BENCH FAIL`` line that follows gives the right verdict (run R23).
- The bench now has 12 runs in each ECO configuration, the most that the sign-off takes.
- With the spares placed before routing, 587 and 616 of the 2,280 free spares of
  release 2.0's base and final have a pin whose every Metal2 track another net takes
  (run R29, 615 and 582 in run R28; 600 and 623 in run R30), about as many as in release 1.3 (631 and 642). Metal2 obstructions over the open spare outputs kept the base's
  detailed route from converging (5,938 violations after four iterations, run R25), so
  the flow has none, and no other guard has been tried.
- The ECO rounds' slew and fanout repair strings ``sg13g2_buf_1`` fanout buffers on the
  core reset's tree, with 1.3 to 1.8 ns of slew, and times each new net without its wire
  until the next round's extraction. It cost the base of run R25 0.437 ns and the base of
  run R27 0.622 ns on a clock-gating check. Since run R28 the rounds after the second size
  cells alone until one changes nothing, which settled the base at +0.066 ns by the
  rounds' own timing. The buffers stay weak, and a path that needs a new buffer after
  the second round is left to the sign-off to find. In run R29 the reset path was not
  among the worst in either layout.
- In the base of run R28 the ECO rounds' own timing gave +0.050 ns of hold at the fast
  corner, while the sign-off found +0.005 ns in ``func`` mode on ``scan_in[7]`` to
  ``u_reset/aresetn_q``, the first flop of the ``aclk`` chain, which the functional
  constraints then timed on ``clk``. Why the rounds saw that path with more slack was not
  traced. With ``scan_in[7]`` on ``aclk`` (run R29) the rounds and the sign-off agree on
  both layouts (+0.050 and +0.055 ns).
- Since run R29 ``s_axi_bvalid`` and ``s_axi_rvalid`` are an AND gate of their held
  register and the inverted registered AXI reset, not register outputs, so they can
  glitch at the edge where both change. AXI samples them only at ``aclk`` edges, and
  their clock to output is timed against the 9.6 ns budget.
- The bench's ``counters`` run sends record starts that the bench's own record of starts
  does not count, so the bench's pairing check by starts would be wrong for a list after
  them. No list follows them in that run (run R29).
- The routed check keeps its own test of a clock leaf beside ``leaf_sinks`` in
  ``flow/spare_plan.tcl``, which the flow uses since run R28. Both hold a spare flop to a
  net that a buffer drives with scan flops alone, and they have not been merged.
- The project's fill is in the GDS alone, so extraction, which reads the database, leaves
  out the capacitance of the filler beside signal wires on Metal1 to Metal4, and no run
  has measured what it adds. The final of run R25 reaches Metal2 at 35.80% against the
  35% minimum with the densest pattern, so a later Metal2 change needs the fill run and
  checked again. The sign-off's LVS passed on the filled GDS of both R25 layouts.
- The SRAM diodes stand up to 27.4 um (base) and 31.9 um (final) from their pins after
  legalization, and up to 34.7 um after the ECO rounds. Nothing holds a diode nearer its
  pin than the ECO's 40 um, or checks on which metal its route joins the pin. The diode's
  wire took nine SRAM inputs of the base over their slew limit, which the first ECO round
  buffered beside the pin (run R30).
- ``make antenna-strict`` names each failing gate by its place, not by its net. The pins
  in run R30's record were found by the nearest SRAM input pin in x.
