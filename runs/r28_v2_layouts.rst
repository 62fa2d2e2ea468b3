Runs R26 to R28: the layouts of release 2.0 completed
=====================================================

Runs R26, R27 and R28 took both layouts of release 2.0 through the whole flow and the
sign-off again after the fixes of run R25 (:doc:`r25_v2_layouts`). Each found one fault
that the run before could not show, and the flow was changed for it. R28's layouts are
the ones that the views under ``views/base_v2`` and ``views/final_v2`` come from. All three
ran at ``NUM_CORES=6`` beside other work.

Run R26: spare flops left on branch nets
----------------------------------------

R26 ran the flow of ``ba03403`` (:doc:`r25_v2_layouts`, section Run R26, begun). The
session ended during the final's ECO rounds. On the base, the project's checks ran in the
next session: the clock report (``aclk`` +0.044 ns after ``clk`` at the crossing at the
slow corner, +0.031 ns at the fast corner), the scan shift simulation (seven ``clk`` chains
of 830 and 829 flops and the ``aclk`` chain of 127) and the four-state simulation passed,
and so did the planted faults of the routed check, of the spare check and of the density
fill. The routed check failed:

.. code-block:: text

   FAIL: spares: 152 spare flops, 35 not on a clock-tree leaf net of at most 8 scan-flop
   sinks spare_r13_c16_sdfrbpq_1_0 spare_r11_c17_sdfrbpq_1_0 ...

Each of the 35 hung on a net of the register tree's sixth level, for example
``clknet_6_63__leaf_clk_regs``, which ``clkbuf_6_63__f_clk_regs`` (``sg13g2_buf_16``)
drives into five ``sg13g2_buf_4`` leaf buffers and the spare flop. The tree builder had
put the spare on a leaf net, and the step after the tree, which gives every clock pin
more than 150 um from its driver a buffer of its own, turned that leaf into a branch.
A spare flop taken into use there would clock one buffer earlier than its neighbours.

Fix (``6f0c46b``): the step after the tree now moves every spare flop whose net is not a
leaf, as well as those on a port register's leaf, to the nearest leaf with room, through
one leaf test (``leaf_sinks`` in ``flow/spare_plan.tcl``) that the leaf search shares.
The same commit keeps the ECO step's scan chain end moves off flops whose leaf clocks a
spare flop, which run R25's final had failed on.

Run R27: a flat aclk tree and a reset net in the last ECO round
---------------------------------------------------------------

R27 ran the flow of ``6f0c46b`` from the clock tree on, for both layouts. The step after
the tree moved 42 spare flops of the base onto 41 leaves (6 of ``clk``, 36 of gated
``clk``, the farthest 118.9 um from its leaf's sinks) and 29 of the final onto 29 leaves
(80.8 um). Both routes converged with no violation and both routed checks passed. The
final's sign-off passed 28 checks, among them slack (setup +0.868 ns, hold +0.050 ns),
lvs, ir, equiv, rtl, gatesim, mutants and both power goals (clock 16.385 mW, block
89.807 mW), and failed on two items:

- ``electrical``, fanout: ``clkbuf_0_aclk/X`` drove 32 loads. The 127 ``aclk`` sinks lie in
  a region of 270 x 90 um at the south edge, so every level of the builder's H-tree was
  shorter than the 200 um buffer distance and got no buffer (``Path depth 2 - 2``), and
  the root drove all 32 cluster buffers. The base's ``aclk`` sinks spread 480 um north,
  and its tree got a buffered level.
- ``rebuilt`` and ``record``: their pending rows had nothing left under them, since the
  views were written and the rows recorded.

Fix (``f366895``): after the tree, any clock net over the fanout limit of 8 is split by
place, its loads halved across their longer side until each group holds 8 at most, each
group behind an ``sg13g2_buf_16`` at its centre (``flow/clock_fanout.tcl``). On R27's
final it turned ``clknet_0_aclk`` from 32 loads into 4. The base's clock tree stage with
this step rebuilt R27's ``4_1_cts.odb`` byte for byte, since no clock net of the base was
over the limit, so the base's routed database of R27 stands for R28.

The base's sign-off of R27 failed on setup, -0.622 ns at the slow corner, on a
clock-gating check:

.. code-block:: text

   Startpoint: u_reset/rst_q3$_DFF_P_
   Endpoint: u_engine/u_lane0/u_gate/u_cell (rising clock gating-check end-point clocked by clk)
        2   205.6177    1.3004    1.0673    5.0149 ^ fanout23389/X (sg13g2_buf_1)
        8   286.7090    1.8068    1.5921    6.6070 ^ fanout23426/X (sg13g2_buf_1)
        1   118.2961    0.7525    0.7092    9.9862 ^ u_engine/u_lane0/_17584_/Y (sg13g2_nand2_1)
                                           -0.6219   slack (VIOLATED)

The registered core reset reaches every clock gate's enable (review case R2). The first
ECO round's fanout repair made ``fanout23389`` drive 12 loads, and the second round split
that net again with ``fanout23426``, an ``sg13g2_buf_1`` driving 287 fF. The rounds read
the extraction of the routed database, and a net that their own repair adds has no
parasitics until the next round's extraction (``EST-0027``, "no estimated parasitics"),
so the second round timed the new buffer without its wire and saw nothing wrong. Its
last change was never timed on its wires before the sign-off. The run stopped there.

Fix (``f0df7a7``, ``98455ae``): after the two rounds, the flow of release 2.0 repeats the
round on the extraction of the one before until a round changes no cell, at most four
more times (``make eco-converge``). Those rounds size cells alone (``ECO_SIZING_ONLY``,
``repair_timing`` without buffering, buffer removal or cloning), because a resized cell
keeps its wires, which the extraction has. A first try that also buffered in those
rounds settled the -0.622 ns path with three cells, and the next round read -0.539 ns
after it had buffered another net within its slew margin.

Run R28
-------

R28 ran the flow of ``98455ae``: the final from its clock tree on, the base from its ECO
rounds on R27's routed database, each to its sign-off.

The final's clock tree stage split ``clknet_0_aclk`` (32 loads into 4, with four
buffers) and moved 29 spare flops onto 29 leaves, the farthest 80.8 um from its leaf's
sinks, and its repair added 420 hold buffers. The route converged with no violation. The
first ECO round changed 50 cells, and the second read +0.801 ns of setup and changed
none, so no settling round ran. The base's first two rounds repeated R27's exactly (46
cells and 91 nets, then 3 cells and 5 nets). The settling rounds then ran as follows.

.. list-table:: base of run R28, the ECO rounds after the second (the rounds' own timing)
   :header-rows: 1

   * - round
     - setup at the slow corner as read, ns
     - change
   * - ``6_4_eco``
     - -0.622
     - one cell resized, 2 nets routed again
   * - ``6_5_eco``
     - +0.045
     - one cell resized (below the round's 0.05 ns margin)
   * - ``6_6_eco``
     - +0.066
     - none

``signoff run`` (with ``--record``) then passed every check on both layouts but DRC's
TM2.c, which stands in ``signoff/pending`` as a ``tool:`` row (TopMetal2 is the chip's
layer, so the block draws none). The other failures were the three pending rows
(``rebuilt``, ``record`` and the final's fanout) with nothing left under them, which
were removed. A second ``signoff run`` of each configuration at ``6f9f1b3`` then gave:

.. code-block:: text

   SIGNOFF OPEN bsp_base_v2 (not signed off): 31 passed; open: drc; not applicable: levels, faults
   SIGNOFF OPEN bsp_final_v2 (not signed off): 31 passed; open: drc; not applicable: levels, faults

Both power goals are met:

.. list-table:: goals of release 2.0 in run R28 (``signoff run``, ``power_mw`` and ``clock_power_mw``)
   :header-rows: 1

   * - figure, mW
     - base, 1.3 (R24)
     - base, R28
     - goal
     - final, 1.3 (R24)
     - final, R28
     - goal
   * - clock network
     - 30.563
     - 16.555
     - at most 22.922
     - 30.676
     - 16.444
     - at most 23.007
   * - block
     - 104.745
     - 89.942
     - at most 97.245
     - 104.927
     - 89.870
     - at most 97.427
   * - block less clock
     - 74.182
     - 73.387
     -
     - 74.251
     - 73.426
     -

The clock network draws 54% of release 1.3's in both revisions, against about 47% that
the plan estimated at the clock tree stage (specification, section Power) and 45% in run
R25. The 200 um repeater spacing, the split of the ``aclk`` root and the far-pin buffers
of the gated trees (84 in each layout against 58 and 65) make up the difference.

Margins against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's setup margin at the slow corner fell from +0.503 to +0.066 ns. The worst
path is the core reset's path to a lane's clock-gate enable (``u_reset/rst_q3`` to
``u_engine/u_lane0/u_gate/u_cell``), which runs through ``sg13g2_buf_1`` fanout buffers
that the ECO rounds' fanout repair made and the settling rounds resized only until the
0.05 ns margin. The next path (+0.107 ns, ``u_engine/u_sequencer/lane_shift[0]`` to
``u_engine/u_lane0/scaled[3][13]``) launches on the ungated register tree at 2.965 ns and
captures on lane 0's gated tree at 2.416 ns, a skew of 0.55 ns between two trees that the
builder balances apart. The base's hold margin in ``func`` mode at the fast corner fell
from +0.042 to +0.005 ns, on ``scan_in[7]`` to ``u_reset/aresetn_q``. The final's
margins rose (setup +0.249 to +0.801 ns, hold +0.043 to +0.052 ns).

Before and after
~~~~~~~~~~~~~~~~

The tables come from the sign-off reports of run R24 (release 1.3, the layouts with the
EMPTY fix) and run R28, made by ``scripts/compare_releases.py``. Insertion delay is the
mean arrival at the register clock pins in ``func`` mode, and utilization is the
command's, which counts the SRAMs (the project's routed check gives 48.4% and 50.6%
without them, against 51.4% and 54.2% for release 1.3 with its spares).

Base revision:

====================================  ====  =========  =========  =======
figure                                unit  R24 (1.3)  R28 (2.0)  change
====================================  ====  =========  =========  =======
*Power*
block power                           mW    104.745    89.942     -14.803
clock network                         mW    30.563     16.555     -14.008
sequential                            mW    25.792     25.853     +0.061
combinational                         mW    14.755     13.899     -0.856
SRAM macros                           mW    33.635     33.636     +0.001
internal                              mW    80.829     68.965     -11.864
switching                             mW    23.899     20.962     -2.937
leakage                               mW    0.017      0.015      -0.002
*Timing*
setup slack, func, slow               ns    0.503      0.066      -0.436
hold slack, func, slow                ns    0.076      0.168      +0.092
setup slack, func, typ                ns    2.358      2.866      +0.508
hold slack, func, typ                 ns    0.068      0.098      +0.030
setup slack, func, fast               ns    3.128      3.461      +0.333
hold slack, func, fast                ns    0.042      0.005      -0.037
setup slack, shift, slow              ns    20.032     20.454     +0.423
hold slack, shift, slow               ns    0.076      0.168      +0.092
setup slack, shift, typ               ns    21.468     21.763     +0.295
hold slack, shift, typ                ns    0.068      0.098      +0.030
setup slack, shift, fast              ns    22.293     22.440     +0.147
hold slack, shift, fast               ns    0.042      0.050      +0.009
*Clocks*
clk insertion delay, slow             ns    3.006      2.754      -0.252
clk insertion delay, fast             ns    1.320      1.223      -0.097
aclk insertion delay, slow            ns    3.168      2.770      -0.397
aclk insertion delay, fast            ns    1.423      1.243      -0.180
clock skew                            ns    0.869      0.869      +0.000
port register spread                  ns    0.365      0.352      -0.013
largest clock slew                    ps    87.7       80.1       -7.6
*Layout*
placed cells                                60,273     58,918     -1,355
standard cell area                    um2   940,890    885,380    -55,510
utilization as the command counts it  %     69.12      67.49      -1.63
wire length                           um    3,846,928  3,794,919  -52,009
vias                                        413,367    403,300    -10,067
static IR drop                        %     0.227      0.184      -0.043
DRC violations                              0          1          +1
====================================  ====  =========  =========  =======

Final revision:

====================================  ====  =========  =========  ========
figure                                unit  R24 (1.3)  R28 (2.0)  change
====================================  ====  =========  =========  ========
*Power*
block power                           mW    104.927    89.870     -15.057
clock network                         mW    30.676     16.444     -14.231
sequential                            mW    25.948     25.990     +0.041
combinational                         mW    14.657     13.797     -0.860
SRAM macros                           mW    33.646     33.639     -0.008
internal                              mW    80.990     69.119     -11.871
switching                             mW    23.920     20.735     -3.184
leakage                               mW    0.017      0.015      -0.002
*Timing*
setup slack, func, slow               ns    0.249      0.801      +0.552
hold slack, func, slow                ns    0.066      0.116      +0.049
setup slack, func, typ                ns    2.261      2.279      +0.018
hold slack, func, typ                 ns    0.074      0.082      +0.009
setup slack, func, fast               ns    3.070      3.073      +0.003
hold slack, func, fast                ns    0.043      0.052      +0.009
setup slack, shift, slow              ns    20.008     20.080     +0.072
hold slack, shift, slow               ns    0.066      0.116      +0.049
setup slack, shift, typ               ns    21.466     21.484     +0.018
hold slack, shift, typ                ns    0.074      0.082      +0.009
setup slack, shift, fast              ns    22.275     22.278     +0.003
hold slack, shift, fast               ns    0.043      0.052      +0.009
*Clocks*
clk insertion delay, slow             ns    3.395      2.767      -0.628
clk insertion delay, fast             ns    1.493      1.229      -0.265
aclk insertion delay, slow            ns    3.344      2.657      -0.688
aclk insertion delay, fast            ns    1.492      1.180      -0.312
clock skew                            ns    1.026      0.735      -0.291
port register spread                  ns    0.409      0.341      -0.068
largest clock slew                    ps    99.6       78.1       -21.5
*Layout*
placed cells                                63,039     61,174     -1,865
standard cell area                    um2   990,461    926,151    -64,310
utilization as the command counts it  %     70.57      68.68      -1.88
wire length                           um    4,030,796  3,888,830  -141,967
vias                                        432,987    419,057    -13,930
static IR drop                        %     0.237      0.221      -0.016
DRC violations                              0          1          +1
====================================  ====  =========  =========  ========

Clock power by part, from ``make clock-power`` on the sign-off folders (typical corner,
the sign-off's workload; release 1.3 from run C2):

.. list-table:: clock cells by kind, internal plus switching power, mW
   :header-rows: 1

   * - kind
     - base 1.3
     - base R28
     - final 1.3
     - final R28
   * - ``clk`` trunk buffers from the pin
     - none
     - 0.129 (4)
     - none
     - 0.134 (4)
   * - tree buffers
     - 11.001 (463)
     - 8.708 (377)
     - 11.134 (524)
     - 8.522 (407)
   * - leaf buffers
     - 14.270 (942)
     - 6.262 (977)
     - 14.071 (1,001)
     - 6.310 (1,035)
   * - dummy loads
     - 1.915 (505)
     - none
     - 1.731 (578)
     - none
   * - delay buffers
     - 2.241 (89)
     - 0.276 (11)
     - 2.546 (108)
     - 0.204 (8)
   * - SRAM lead, far-sink and ``aclk`` balance buffers, clock gates and other clock cells
     - 1.132
     - 1.178
     - 1.189
     - 1.274
   * - total
     - 30.563
     - 16.555
     - 30.676
     - 16.444

The ``clk`` trees of release 1.3 and 2.0 side by side, each driver coloured by its level
from the port:

.. image:: img/clock_tree_base_r24_r28.png
   :alt: the clk trees of the base of release 1.3 and of run R28

.. image:: img/clock_tree_final_r24_r28.png
   :alt: the clk trees of the final revision of release 1.3 and of run R28

The routed layouts of R28:

.. image:: img/base_v2_r28_route.png
   :alt: the routed base of run R28

.. image:: img/final_v2_r28_route.png
   :alt: the routed final revision of run R28

The project's checks
~~~~~~~~~~~~~~~~~~~~

Each check below ran on both R28 layouts, and each planted fault (routed outline,
spare faults, density slab, scan shift, four-state, views) was found.

.. list-table::
   :header-rows: 1

   * - check
     - base, R28
     - final, R28
     - release 1.3 (R24)
   * - routed check
     - pass; 48.4%; 152 clusters, reach 123.7 um of 140; every spare flop on a leaf, none
       on a port register's (116 ``clk``, 36 gated)
     - pass; 50.6%; reach 129.2 um; 128 ``clk``, 24 gated
     - pass
   * - free spares with no free Metal2 track into a pin
     - 615 of 2,280
     - 582 of 2,280
     - 631 and 642
   * - ``aclk`` minus ``clk`` at the crossing registers, slow and fast, ns
     - +0.035, +0.026
     - +0.024, +0.018
     - +0.028, +0.055 and +0.000, +0.051
   * - port registers from their clock's mean, largest, slow, ns
     - west 0.153, east 0.031, AXI 0.125
     - west 0.226, east 0.139, AXI 0.009
     - within 0.13 and 0.18
   * - scan chain ends from their clock's mean, slow, ns (limit 0.5)
     - 0.372
     - 0.361
     - 0.39 and 0.43
   * - SRAM clock pins against their registers, slow and fast, ns
     - -0.477 to -0.980, -0.191 to -0.383
     - -0.584 to -1.053, -0.200 to -0.425
     -
   * - scan shift at 25 MHz
     - pass; six chains of 830, one of 829, ``aclk`` chain 127; no spare flop in a chain
     - pass; six of 878, one of 876, ``aclk`` 127
     - pass
   * - four-state after each reset
     - pass
     - pass
     - pass

Timing models
~~~~~~~~~~~~~

Each LEF is release 1.3's byte for byte. ``scripts/compare_models.py`` lists the largest
changes of the Liberty models against release 1.3's, at the smallest load or slew of each
table. The clocks arrive earlier, so every output's clock to output falls and every
input's setup requirement rises by about the change of its clock's insertion delay, with
the spread of the port registers on top.

.. list-table:: largest changes at the slow corner, ns (fast corner in parentheses)
   :header-rows: 1

   * - arc
     - base
     - final
   * - AXI ready outputs, clock to output
     - ``s_axi_arready`` -0.639 (-0.251), ``s_axi_wready`` -0.511 (-0.209), ``s_axi_awready`` -0.305 (-0.166)
     - ``s_axi_wready`` -1.463 (-0.594), ``s_axi_arready`` -0.970 (-0.408), ``s_axi_awready`` -0.953 (-0.403)
   * - largest input setup rise
     - ``s_axi_arvalid`` +0.994 (+0.412), while ``pk_ready``'s falls by 1.025
     - ``s_axi_awaddr`` +1.248 (+0.543)
   * - ``aclk`` and ``clk`` longest clock tree path
     - ``aclk`` -0.441 (-0.193), ``clk`` +0.315 (+0.043)
     - ``aclk`` -0.760 (-0.349), ``clk`` -0.348 (-0.173)

Release 1.3's AXI ready outputs were up to 0.154 ns later than release 1.2's, because the
metal fix tapped the AXI side's registered reset. In release 2.0 the EMPTY logic is
synthesized and placed with the rest, so the long buffered stubs of the metal fix (up to
683 um) are gone, and the ready outputs come 0.3 to 1.5 ns earlier than in 1.3.

Release 1.3 byte for byte
~~~~~~~~~~~~~~~~~~~~~~~~~

The changed scripts (``flow/spare_plan.tcl``, ``flow/eco.tcl``) are shared with the
layouts of release 1.3. At ``6f0c46b``, in a separate work tree holding a copy of run
R24's build, every stage from the ECO rounds on rebuilt R24's ``6_final.odb``,
``6_final.v`` and ``6_final.def`` byte for byte (the SPEF files differ in their date line
alone): the ECO rounds of both revisions, the velocity ECO, both spare stages and both
metal-only EMPTY fixes. The stages up to the route were not run again. The later commits change only paths that release 1.3 does not take (the
sizing-only rounds and the fanout split run where the flow of release 2.0 sets
``ECO_SIZING_ONLY`` and ``CLOCK_FANOUT_SPLIT``); that is reasoning, not a run.

What was not run
----------------

The release run, one ``make signoff`` of a clean checkout for all nine configurations,
and ``signoff run --release`` have not been run for release 2.0. R28's layouts were built
stage by stage over several commits (the final's clock tree at ``f366895``, the ECO
rounds and checks at ``98455ae``), not by one ``make`` from a clean checkout.
