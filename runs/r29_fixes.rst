Run R29: release 2.0 with the pairing and AXI reset fixes
========================================================

Release 1.3 had two faults in its RTL and one in its functional constraints. The final
revision paired a list with the list of a record 64 starts earlier, because the pairing
rule compared 6-bit sequence numbers, which count dropped and abandoned starts too. Both
revisions kept ``s_axi_bvalid`` and ``s_axi_rvalid`` high in the cycle after the edge that
sampled ``aresetn`` low, because the registers behind them clear one edge after the
registered reset. The functional constraints gave ``scan_in[7]``, the ``aclk`` chain's
input, the ``clk`` input delay, so in run R28's base the idle path from it to
``u_reset/aresetn_q`` was timed as a crossing and stood as the block's worst hold path
(+0.005 ns at the fast corner).

Fixes
-----

The RTL fixes are the patch ``eco/pairing_axi_reset``, applied after release 1.3's
patches to both revisions (``6c4599f``). The de-ramp unit marks each accepted record with
whether the record of the start just before it was received to its 1,024th sample, the
mark travels with the record to the pairing unit, and the pairing rule takes the mark in
place of the sequence number. Both valids are gated by the registered AXI reset like the
readies. ``constraints/func.sdc`` times ``scan_in[7]`` on ``aclk`` with 3.9 ns each way,
as ``scan_out[7]``.

The patch also carries two bench tests (``c81ede3``). ``pairing_gaps`` puts 64 dropped
starts, 64 abandoned records and 64 starts dropped on busy halves behind a ``pk_ready``
stall between two records that would otherwise pair, and ``axi_reset_responses`` holds
both responses across a one-cycle ``aresetn``. The bench's AXI reset monitor now holds the
valids low from the sampling edge in every run, and every list of every run is checked
against the list of the start just before it. On release 1.3's RTL with the bench hunks
alone they fail:

.. code-block:: text

   BENCH FAIL pairing_gaps: peak word 0 of record 1 (seq 1) differs from the reference model
   BENCH FAIL axi_reset: an AXI ready or valid is high at aclk edge 391 while the AXI side is
     in reset (aresetn sampled low at edge 389): ... bvalid 1 rvalid 0
   BENCH FAIL axi_reset_responses: ... s_axi_bvalid 1 and s_axi_rvalid 1 in the cycle after
     aclk edge 51, which sampled aresetn low

The pairing test fails on the final revision only, since the base has no pairing unit.
With the patch, the bench passes on both revisions (12 runs, lines 99.86% and 99.87%,
branches 99.80% and 99.82%). The mutant draws caught 27 and 29 of 30, with no survivor
in the changed code. The draws held no mutant of the de-ramp's mark, so eight mutants
written by hand into scratch copies (the mark without ``enable``, at ``count == 1022``,
without ``receiving``, never cleared at a start, stuck at 1 in the record buffer, forced
for half 1, and each valid ungated) were run, and the bench caught all eight.

Run
---

``make layout-base-v2`` and ``make layout-final-v2`` ran side by side at ``NUM_CORES=6``
in the working tree at ``6c4599f`` from an empty build folder, beside a CI run and bench
and probe simulations, from 12:43 to 14:20 (base, 1 h 37 min) and to 14:33 (final, 1 h
49 min). The later commits up to ``dd1ec8c`` change the bench part of the
patch, the documents and the make targets of the tests, and none of the RTL or flow. Both
routes converged with no violation. The ECO rounds changed 33, 1 and 0 cells in the base
and 24, 1 and 0 in the final, so the settling loop stopped after its first round:

.. code-block:: text

   ECO:   slow corner: setup 0.473 ns, hold 0.126 ns      (base, 6_4_eco)
   ECO:   fast corner: setup 3.398 ns, hold 0.050 ns
   ECO: 0 new or resized cells
   ECO:   slow corner: setup 0.427 ns, hold 0.144 ns      (final, 6_4_eco)
   ECO:   fast corner: setup 3.104 ns, hold 0.055 ns
   ECO: 0 new or resized cells

The views were written, each LEF compared equal to release 1.3's byte for byte, the
Liberty files copied into ``views/base_v2`` and ``views/final_v2``, and ``signoff run
--record`` ran at ``dd1ec8c`` with those views beside the project's checks (base 14:20 to
14:59, final 14:33 to 15:14):

.. code-block:: text

   SIGNOFF OPEN bsp_base_v2 (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN bsp_final_v2 (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

The one open item in each is DRC's TM2.c, the kit's global TopMetal2 minimum, which stands
in ``signoff/pending`` as a ``tool:`` row (TopMetal2 is the chip's layer, so the block
draws none). ``frozen`` has nothing to judge, because release 1.3's layouts are no longer
built to serve as its start: the ``rebuilt`` check compares each new LEF with release
1.3's committed one instead, and passed. ``record`` is not judged in a run that records.
Both power goals are met: clock network 16.472 and 16.559 mW (goals 22.922 and 23.007),
block 89.745 and 90.159 mW (goals 97.245 and 97.427).

Margins
-------

No margin of either layout falls below release 1.3's by more than 50 ps. The base's setup
margin at the slow corner is +0.473 ns (1.3: +0.503, R28: +0.066), on the register file's
table read data (``u_regfile/tbl_sel[0]`` to ``u_regfile/rsp_rdata[30]``), and R28's
path from the core reset to a lane's clock-gate enable is not among the worst. The final's
is +0.427 ns (1.3: +0.249, R28: +0.801), in the peak unit's candidate sort
(``u_peak/u_select/stronger[55]`` to ``word_range[46]``). The netlists differ from R28's,
so the layouts differ from placement on and the worst paths move.

With ``scan_in[7]`` on ``aclk``, the worst functional hold path at the fast corner is
+0.050 ns in the base, at a phasor table's bit-mask input
(``u_phasor/access_wmask[16]`` to ``u_phasor/u_table0/u_macro``), and +0.055 ns in the
final, inside the sequencer (``pipe_valid[0][6]`` to ``pipe_stage[0][14]``). The worst
hold path on ``aclk`` in the base is the read data crossing from the register file
(``u_regfile/rsp_rdata[21]`` to ``u_axi/s_axi_rdata[21]``, +0.060 ns). ``scan_in[7]``
is not among the five worst hold paths of either clock in either report.

Before and after
----------------

Made by ``scripts/compare_releases.py`` from each layout's sign-off report. The R24 and
R28 columns are read back from run R28's record (:doc:`r28_v2_layouts`), whose tables the
same script made from those runs' reports, so they carry its rounding.

Base revision:

====================================  ====  =========  =========  =======
figure                                unit  R24 (1.3)  R29        change
====================================  ====  =========  =========  =======
*Power*
block power                           mW    104.745    89.745     -15.000
clock network                         mW    30.563     16.472     -14.091
sequential                            mW    25.792     25.963     +0.171
combinational                         mW    14.755     13.678     -1.077
SRAM macros                           mW    33.635     33.632     -0.003
internal                              mW    80.829     68.740     -12.089
switching                             mW    23.899     20.991     -2.908
leakage                               mW    0.017      0.015      -0.002
*Timing*
setup slack, func, slow               ns    0.503      0.473      -0.030
hold slack, func, slow                ns    0.076      0.126      +0.050
setup slack, func, typ                ns    2.358      2.803      +0.445
hold slack, func, typ                 ns    0.068      0.088      +0.020
setup slack, func, fast               ns    3.128      3.412      +0.284
hold slack, func, fast                ns    0.042      0.050      +0.008
setup slack, shift, slow              ns    20.032     20.225     +0.193
hold slack, shift, slow               ns    0.076      0.126      +0.050
setup slack, shift, typ               ns    21.468     21.640     +0.172
hold slack, shift, typ                ns    0.068      0.088      +0.020
setup slack, shift, fast              ns    22.293     22.371     +0.078
hold slack, shift, fast               ns    0.042      0.050      +0.008
*Clocks*
clk insertion delay, slow             ns    3.006      2.748      -0.258
clk insertion delay, fast             ns    1.320      1.228      -0.092
aclk insertion delay, slow            ns    3.168      2.628      -0.540
aclk insertion delay, fast            ns    1.423      1.169      -0.254
clock skew                            ns    0.869      0.735      -0.134
port register spread                  ns    0.365      0.322      -0.043
largest clock slew                    ps    87.7       77.7       -10.0
*Layout*
placed cells                                60,273     58,716     -1,557
standard cell area                    um2   940,890    882,332    -58,558
utilization as the command counts it  %     69.12      67.40      -1.72
wire length                           um    3,846,928  3,807,998  -38,930
vias                                        413,367    404,092    -9,275
static IR drop                        %     0.227      0.256      +0.029
DRC violations                              0          1          +1
====================================  ====  =========  =========  =======

The same against run R28:

====================================  ====  =========  =========  =======
figure                                unit  R28        R29        change
====================================  ====  =========  =========  =======
*Power*
block power                           mW    89.942     89.745     -0.197
clock network                         mW    16.555     16.472     -0.083
sequential                            mW    25.853     25.963     +0.110
combinational                         mW    13.899     13.678     -0.221
SRAM macros                           mW    33.636     33.632     -0.004
internal                              mW    68.965     68.740     -0.225
switching                             mW    20.962     20.991     +0.029
leakage                               mW    0.015      0.015      -0.000
*Timing*
setup slack, func, slow               ns    0.066      0.473      +0.407
hold slack, func, slow                ns    0.168      0.126      -0.042
setup slack, func, typ                ns    2.866      2.803      -0.063
hold slack, func, typ                 ns    0.098      0.088      -0.010
setup slack, func, fast               ns    3.461      3.412      -0.049
hold slack, func, fast                ns    0.005      0.050      +0.045
setup slack, shift, slow              ns    20.454     20.225     -0.229
hold slack, shift, slow               ns    0.168      0.126      -0.042
setup slack, shift, typ               ns    21.763     21.640     -0.123
hold slack, shift, typ                ns    0.098      0.088      -0.010
setup slack, shift, fast              ns    22.440     22.371     -0.069
hold slack, shift, fast               ns    0.050      0.050      +0.000
*Clocks*
clk insertion delay, slow             ns    2.754      2.748      -0.006
clk insertion delay, fast             ns    1.223      1.228      +0.005
aclk insertion delay, slow            ns    2.770      2.628      -0.142
aclk insertion delay, fast            ns    1.243      1.169      -0.074
clock skew                            ns    0.869      0.735      -0.134
port register spread                  ns    0.352      0.322      -0.030
largest clock slew                    ps    80.1       77.7       -2.4
*Layout*
placed cells                                58,918     58,716     -202
standard cell area                    um2   885,380    882,332    -3,048
utilization as the command counts it  %     67.49      67.40      -0.09
wire length                           um    3,794,919  3,807,998  +13,079
vias                                        403,300    404,092    +792
static IR drop                        %     0.184      0.256      +0.072
DRC violations                              1          1          +0
====================================  ====  =========  =========  =======

Final revision:

====================================  ====  =========  =========  ========
figure                                unit  R24 (1.3)  R29        change
====================================  ====  =========  =========  ========
*Power*
block power                           mW    104.927    90.159     -14.768
clock network                         mW    30.676     16.559     -14.117
sequential                            mW    25.948     25.936     -0.012
combinational                         mW    14.657     14.022     -0.635
SRAM macros                           mW    33.646     33.642     -0.004
internal                              mW    80.990     69.145     -11.845
switching                             mW    23.920     20.998     -2.922
leakage                               mW    0.017      0.015      -0.002
*Timing*
setup slack, func, slow               ns    0.249      0.427      +0.178
hold slack, func, slow                ns    0.066      0.144      +0.078
setup slack, func, typ                ns    2.261      2.346      +0.085
hold slack, func, typ                 ns    0.074      0.105      +0.031
setup slack, func, fast               ns    3.070      3.130      +0.060
hold slack, func, fast                ns    0.043      0.055      +0.012
setup slack, shift, slow              ns    20.008     20.195     +0.187
hold slack, shift, slow               ns    0.066      0.144      +0.078
setup slack, shift, typ               ns    21.466     21.551     +0.085
hold slack, shift, typ                ns    0.074      0.105      +0.031
setup slack, shift, fast              ns    22.275     22.335     +0.060
hold slack, shift, fast               ns    0.043      0.055      +0.012
*Clocks*
clk insertion delay, slow             ns    3.395      2.857      -0.538
clk insertion delay, fast             ns    1.493      1.274      -0.219
aclk insertion delay, slow            ns    3.344      2.758      -0.586
aclk insertion delay, fast            ns    1.492      1.225      -0.267
clock skew                            ns    1.026      0.600      -0.426
port register spread                  ns    0.409      0.223      -0.186
largest clock slew                    ps    99.6       74.0       -25.6
*Layout*
placed cells                                63,039     60,790     -2,249
standard cell area                    um2   990,461    923,604    -66,857
utilization as the command counts it  %     70.57      68.61      -1.96
wire length                           um    4,030,796  3,899,258  -131,538
vias                                        432,987    417,921    -15,066
static IR drop                        %     0.237      0.255      +0.018
DRC violations                              0          1          +1
====================================  ====  =========  =========  ========

The same against run R28:

====================================  ====  =========  =========  =======
figure                                unit  R28        R29        change
====================================  ====  =========  =========  =======
*Power*
block power                           mW    89.870     90.159     +0.289
clock network                         mW    16.444     16.559     +0.115
sequential                            mW    25.990     25.936     -0.054
combinational                         mW    13.797     14.022     +0.225
SRAM macros                           mW    33.639     33.642     +0.003
internal                              mW    69.119     69.145     +0.026
switching                             mW    20.735     20.998     +0.263
leakage                               mW    0.015      0.015      +0.000
*Timing*
setup slack, func, slow               ns    0.801      0.427      -0.374
hold slack, func, slow                ns    0.116      0.144      +0.028
setup slack, func, typ                ns    2.279      2.346      +0.067
hold slack, func, typ                 ns    0.082      0.105      +0.023
setup slack, func, fast               ns    3.073      3.130      +0.057
hold slack, func, fast                ns    0.052      0.055      +0.003
setup slack, shift, slow              ns    20.080     20.195     +0.115
hold slack, shift, slow               ns    0.116      0.144      +0.028
setup slack, shift, typ               ns    21.484     21.551     +0.067
hold slack, shift, typ                ns    0.082      0.105      +0.023
setup slack, shift, fast              ns    22.278     22.335     +0.057
hold slack, shift, fast               ns    0.052      0.055      +0.003
*Clocks*
clk insertion delay, slow             ns    2.767      2.857      +0.090
clk insertion delay, fast             ns    1.229      1.274      +0.045
aclk insertion delay, slow            ns    2.657      2.758      +0.101
aclk insertion delay, fast            ns    1.180      1.225      +0.045
clock skew                            ns    0.735      0.600      -0.135
port register spread                  ns    0.341      0.223      -0.118
largest clock slew                    ps    78.1       74.0       -4.1
*Layout*
placed cells                                61,174     60,790     -384
standard cell area                    um2   926,151    923,604    -2,547
utilization as the command counts it  %     68.68      68.61      -0.07
wire length                           um    3,888,830  3,899,258  +10,428
vias                                        419,057    417,921    -1,136
static IR drop                        %     0.221      0.255      +0.034
DRC violations                              1          1          +0
====================================  ====  =========  =========  =======

The project's checks
--------------------

Each check ran on both layouts, and each planted fault (routed outline, spare faults,
density slab, scan shift, four-state, views) was found.

.. list-table::
   :header-rows: 1

   * - check
     - base, R29
     - final, R29
     - R28
   * - routed check
     - pass; 48.2%; 152 clusters, reach 127.0 um of 140; every spare flop on a leaf, none
       on a port register's (123 ``clk``, 29 gated)
     - pass; 50.5%; reach 128.7 um; 126 ``clk``, 26 gated
     - pass; 48.4% and 50.6%
   * - free spares with no free Metal2 track into a pin
     - 587 of 2,280
     - 616 of 2,280
     - 615 and 582
   * - ``aclk`` minus ``clk`` at the crossing registers, slow and fast, ns
     - -0.009, -0.006
     - -0.041, -0.017
     - +0.035, +0.026 and +0.024, +0.018
   * - port registers from their clock's mean, largest, slow, ns
     - west 0.280, east 0.032, AXI 0.011
     - west 0.166, east 0.114, AXI 0.006
     - base west 0.153, final west 0.226
   * - scan chain ends from their clock's mean, slow, ns (limit 0.5)
     - 0.341
     - 0.237
     - 0.372 and 0.361
   * - SRAM clock pins against their registers, slow, ns
     - -0.636 to -1.069
     - down to -1.082
     - -0.477 to -0.980 and -0.584 to -1.053
   * - scan shift at 25 MHz
     - pass; six chains of 830, one of 829, ``aclk`` chain 127; no spare flop in a chain
     - pass; six of 877, one of 876, ``aclk`` 127
     - pass; final six of 878
   * - four-state after each reset
     - pass
     - pass
     - pass
   * - views
     - pass; LEF equal to release 1.3's
     - pass; LEF equal to release 1.3's
     - pass

The ECO rounds trim the ``aclk`` balance buffers to bring the crossing nearest zero, and
one balance buffer moves it by about 0.046 ns, so the small negative gaps are within one
step. The crossings are timed with the 0.10 ns pin-skew limit on top of their
uncertainty, and slack passed at every corner.

Clock power by part, from ``make clock-power`` on the two sign-off folders (typical
corner, the sign-off's workload), internal plus switching power with the cell count, as
R28's record gives it for R28 and release 1.3:

.. list-table:: clock cells by kind, mW
   :header-rows: 1

   * - kind
     - base R29
     - final R29
   * - ``clk`` trunk buffers from the pin
     - 0.142 (4)
     - 0.142 (4)
   * - tree buffers
     - 8.514 (338)
     - 8.610 (408)
   * - leaf buffers
     - 6.247 (963)
     - 6.246 (1,015)
   * - delay buffers
     - 0.246 (9)
     - 0.227 (9)
   * - SRAM lead, far-sink and ``aclk`` balance buffers, clock gates and other cells
     - 1.322
     - 1.332
   * - total
     - 16.472
     - 16.559

.. image:: img/base_v2_r29_route.png
   :alt: the routed base of run R29

.. image:: img/final_v2_r29_route.png
   :alt: the routed final revision of run R29

Timing models
-------------

``scripts/compare_models.py`` against release 1.3's models gives, at the slow corner, the
largest changes at the AXI port, as in R28: in the base ``s_axi_awvalid`` needs 1.648 ns
more setup (+0.675 at the fast corner), and in the final ``s_axi_wdata`` 1.170 ns more
(+0.506) while ``s_axi_wready`` comes 1.154 ns earlier. Against R28's models the largest
changes are ``s_axi_awvalid``'s setup, +1.195 ns in the base, ``scan_in[1]``'s hold,
+0.948 ns in the base, and ``smp_q``'s setup, 1.032 ns less in the final, all from the new
placement and chain order. The scan inputs are idle in functional mode.

Clean checkout
--------------

``make -j2 signoff NUM_CORES=6`` then ran in a clean clone at ``cd3473f`` (the flow, RTL
and views of R29) with the locked limits beside it and an empty build folder, from 15:18
to 18:12 (2 h 54 min, beside a CI run), and make ended with status 0. It rebuilt both
layouts byte for byte as R29: ``6_final.odb``, ``6_final.v`` and ``6_final.def`` of
``base_v2_eco`` and ``final_v2_eco`` are equal, and so are both GDS files once their date
records are zeroed. Every project check of both layouts passed with its planted fault
found, and ``signoff run --record`` gave the same verdicts as above, with every figure of
both reports equal to R29's but the bench's simulation time:

.. code-block:: text

   SIGNOFF OPEN bsp_base_v2 (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN bsp_final_v2 (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

What was not run
----------------

``signoff run --release`` was not run, because the open TM2.c item would fail it. The
hold slack of the ``scan_in[7]`` path itself was not reported, only that it is outside
the five worst of each clock in each report.
