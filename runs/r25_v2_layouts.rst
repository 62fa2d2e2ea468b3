Run R25: first layouts of release 2.0
=====================================

Run R25 laid out the RTL of release 1.3 again for both revisions with the tree of
release 2.0 (specification, sections Clock trees and Power), as ``make REV=base V2=1`` and
``make REV=final V2=1`` from synthesis through the ECO rounds and the density fill, at
``NUM_CORES`` of 4 to 7 while other work ran, and signed both off with ``signoff run
signoff/bsp_base_v2.toml`` and ``signoff/bsp_final_v2.toml``. The flow changed during the
run, commit by commit from ``bc5541d`` to ``2f7e170``: the stages before the clock tree ran
at ``bc5541d``, the tree at that commit with a repeater every 600 um, the routes at
``0d72374`` and the ECO rounds at ``2f7e170``. The final revision's layout is complete.
The base's second ECO round stopped (below), so its sign-off read the first round's
database. This is a development run, and the release run rebuilds both from one commit.

What it measured
----------------

The final revision meets both power goals by a wide margin. Its sign-off power run gives
87.112 mW for the block and 13.881 mW for the clock network (the sum of the sign-off's
``power/instances.tsv`` over its clock group), against 104.927 and 30.676 mW in run R24
and the goals of 97.427 and 23.007 mW. The clock power is 45% of release 1.3's, and the
rest of the block draws 73.231 mW against 74.251 mW, so no saving went elsewhere.

.. list-table:: final revision, release 1.3 (run R24) against run R25
   :header-rows: 1

   * - figure
     - 1.3
     - R25
   * - block power, mW
     - 104.927
     - 87.112
   * - clock network, mW
     - 30.676
     - 13.881
   * - clock internal, switching, mW
     - 20.139, 10.533
     - 6.612, 7.269
   * - rest of the block, mW
     - 74.251
     - 73.231
   * - setup slack at the slow corner after the ECO rounds, ns (the rounds' own report)
     - +0.249 (sign-off)
     - +0.873
   * - hold slack at the fast corner after the ECO rounds, ns
     - +0.043 (sign-off)
     - +0.051
   * - hold buffers at the clock tree and global route stages
     - 1,194 and 350
     - 548 and 119
   * - global route wire length, mm
     - 4.975
     - 4.894

The sign-off of the final revision passed every check that it ran before DRC except
``electrical``, which failed on fanout: ``clkbuf_0_aclk/X`` and
``clkbuf_0_u_regfile/gated_clk/X`` drive 32 loads each, against the kit's limit of 8,
four branch buffers of the peak unit's tree drive 16 and ``clkbuf_0_clk_regs/X`` 10. The
tree builder fans a level out by the repeater spacing: at 600 um it hung 32 branches on the
roots of the ``aclk`` tree (127 sinks) and of the register file's gated tree (183 sinks).
The root of the register tree took 10 loads, four branches and six SRAM lead buffers,
because the SRAM clock step tapped it without regard to its fanout. Timing
(``slack``, 30 of 30 items), ``clocks``, ``power``, ``ir``, ``equiv``, ``rtl``, ``frozen``
(ports, pins, pin order and outline of release 1.3), ``lvs``, ``routing`` and ``antenna``
passed.

The base's second ECO round stopped on RSZ-3006: ``repair_design`` could not buffer the net
into an antenna buffer of the first round, because that buffer is kept from repair. The
first round's database fails ``slack`` by -0.437 ns at the slow corner on the clock-gating
check of the lane 0 gate, whose enable comes from the core reset through a fanout tree of
``sg13g2_buf_1`` cells with 1.3 to 1.7 ns of slew, which the first round's slew and fanout
repair had inserted. It also fails ``electrical`` on the same fanout and on three pins of
one lane net with 3.391 ns of slew (limit 2.507 ns), both of which the second round
repairs in the other revision.

The SRAM clock step left the macros 0.47 to 1.42 ns ahead of their registers in the base
(0.48 to 1.42 ns in the final revision), against the plan's 0.8 ns, because it chose the
tapped net by the net's arrival and not by the macro pin's. The spare flops took leaves
after the tree was built, the farthest 156.7 um (base) and 91.9 um (final) from its leaf's
sinks.

What stopped and what followed
------------------------------

- The detailed route of the base with Metal2 guards over every open spare output (8,056
  obstructions) kept 5,938 violations after four iterations, where release 1.3's base had 68
  after three. The routes were stopped, the guards removed (``0d72374``), and both routes
  then converged as usual.
- Both first ECO rounds stopped when the ``aclk`` trim added a buffer, which no round of
  release 1.3 had done: the final on DRT-0206 (the pin's old wire went to the new net and
  reached no pin) and then on an unaligned buffer, because the new buffer counted as an
  old cell and was neither legalized nor routed again. Both second rounds then stopped
  because the balance chain began with a trim buffer. ``aa8c4bb`` and ``2f7e170`` fixed
  both.
- The fixes that this run's figures and the review of release 2.0 (design review, section
  Release 2.0 clock review) ask for went into ``f5878ba`` and were tried on the base up to
  the clock tree only: a repeater every 200 um, SRAM taps on nets with fewer than 8 loads,
  moved until the macro pin lands within 0.15 ns of its lead, spare flops clustered by the
  tree builder, and ECO rounds that may buffer into earlier antenna buffers. At the clock
  tree stage of the base, no clock net has more than 8 loads and no register clock pin
  exceeds 150 ps on the flow's estimates, the macros stand 0.67 to 0.99 ns ahead, and 7
  spare flops moved off port registers' leaves, the farthest 67 um from its new leaf's
  sinks. The clock power estimate at that stage rose by 24% against R25's, from the closer
  repeaters and the spare flops on the tree.

The density fill
----------------

The project's fill (``make density-fill``, ``scripts/density_fill.py``) was added to the
GDS of both layouts after the ECO rounds. In the final revision it brought Activ from
31.6% to 38.3% and Metal1 to Metal5 from 11.7 to 28.4% to between 36.2 and 45.8%, with
every 800 um window at 25% or more, and TopMetal1 from 5.4% to 37.9%, by its own count.
TopMetal2 gets none, because it belongs to the chip. The fill's own check, which fails when
a layer ends outside the kit's limits, failed as it must on a copy of the final's GDS under
one Metal2 slab (``make REV=final V2=1 density-fill-bad``). The kit's density rules had failed on
both layouts of release 1.3 (``make density-check``, about 52 minutes each): Activ at 31.86%
against 35%, Metal1 to Metal5 at 11.7 to 28.7% against 35%, TopMetal1 at 5.4% against 25%
and TopMetal2 at 0%, with 14 of the 17 items failing in the base.

With the fill the sign-off's DRC, the kit's extra rules and density rules included, failed
on one item in each layout, TM2.c (TopMetal2 at 0% against a global 25%), in 1,733 s
(final) and 1,690 s (base). TopMetal2 is the chip's, so that item stays open with a
``tool:`` reason in ``signoff/pending``.

The sign-off in figures
-----------------------

.. list-table:: final revision, sign-off of run R24 against run R25
   :header-rows: 1

   * - figure
     - 1.3 (R24)
     - 2.0 (R25)
   * - setup slack, slow / fast corner, ``func``, ns
     - +0.249 / +3.070
     - +0.873 / +3.132
   * - hold slack, fast / slow corner, ns
     - +0.043 / +0.066
     - +0.051 / +0.137
   * - mean ``clk`` arrival at the registers, slow / fast, ns
     - 3.395 / 1.493
     - 2.652 / 1.202
   * - mean ``aclk`` arrival, slow / fast, ns
     - 3.344 / 1.492
     - 2.509 / 1.125
   * - clock skew and slew (sign-off's figures), ns / ps
     - 1.026 / 99.6
     - 0.855 / 79.5
   * - port register skew, ns
     - 0.409
     - 0.369
   * - registers, other logic, SRAMs, mW
     - 25.948, 14.657, 33.646
     - 25.700, 13.889, 33.643
   * - placed cells, cell area
     - 63,039, 0.990 mm2
     - 60,838, 0.916 mm2
   * - utilization (routed check)
     - 54.2%
     - 50.1%
   * - wire length, vias
     - 4.031 m, 432,987
     - 3.894 m, 417,354
   * - static IR drop
     - 0.237% (2.84 mV)
     - 0.163% (1.96 mV)

.. list-table:: clock cells of the final revision by kind (make clock-power), mW
   :header-rows: 1

   * - kind
     - 1.3 (R24): cells, internal, switching
     - 2.0 (R25): cells, internal, switching
   * - leaf buffers
     - 1,001 ``sg13g2_buf_16``, 10.33, 3.75
     - 996 (933 ``sg13g2_buf_4``, 63 ``sg13g2_buf_16``), 2.84, 3.30
   * - tree buffers
     - 524, 5.42, 5.72
     - 260, 2.82, 3.65
   * - dummy loads
     - 578, 1.73, 0
     - none
   * - delay buffers
     - 108, 1.81, 0.74
     - 7, 0.12, 0.12
   * - trunk from the ``clk`` pin
     - none
     - 4, 0.07, 0.07
   * - SRAM lead, far-sink and ``aclk`` balance buffers
     - 109, 0.85, 0.32
     - 74, 0.73, 0.09
   * - depth of the free-running ``clk`` tree
     - 23
     - 13

.. image:: img/clock_tree_final_r24_r25.png
   :alt: the clk trees of the final revision in release 1.3 and in run R25, buffers coloured by level

.. image:: img/final_v2_r25_route.png
   :alt: the routed final revision of run R25 with its spare clusters

The base's first-round database read 13.790 mW for the clock and 86.892 mW for the block
against 30.563 and 104.745 mW, and its mean ``clk`` arrival at the slow corner fell from
3.006 to 2.519 ns. The chip must balance to the new insertion delay (review case C6).

The project's routed check on the final revision (``make REV=final V2=1 check-routed``)
found the utilization at 50.1%, all 152 clusters complete with a reach of 122.6 um against
140 um, and 617 of the 2,280 free spares with a pin whose every Metal2 track another net
takes (release 1.3: 631 and 642). It failed on one spare flop, ``spare_r02_c04_sdfrbpq_1_0``,
whose leaf clocks a port register: the ECO step's move of a scan chain end made a flop of
that leaf a chain end after the spare had taken it.

On the final revision the clock report (``make REV=final V2=1 clock-report
CLOCK_STAGE=6_final``) gave ``aclk`` +0.044 ns after ``clk`` at the crossing registers at
the slow corner and -0.011 ns at the fast corner (release 1.3: +0.000 and +0.051 ns), and
scan chain ends within 0.391 ns of their clock's mean. The scan shift simulation passed on
all eight chains, six of 878 flops, one of 876 and the ``aclk`` chain of 127, with none of
the 152 spare flops in a chain. The four-state simulation passed after each reset, and the
scan shift, the four-state simulation and the routed check (``check-spares-bad``) each
found their planted faults on this layout.

What was not run
----------------

No views were written, so the sign-off's ``rebuilt`` items had nothing to compare, and
no project check ran on the base. The base
has no finished layout. The fixes of ``f5878ba`` have been run up to the clock tree of the
base only.

Run R26, begun
--------------

Run R26 started the whole flow of both layouts again at ``ba03403`` (the fixes of
``f5878ba`` and the ECO fixes), ``make REV=base V2=1 v2-layout`` and ``make REV=final V2=1
v2-layout`` at ``NUM_CORES=6``, so that the release run finds the flow tried end to end.
The session ended while it ran. What it reached:

- Both clock tree stages repeated the base's trial exactly (base: SRAMs 0.67 to 0.99 ns
  ahead, 7 spare flops moved; final: 0.66 to 0.92 ns, 5 moved, the farthest 53.2 um), with
  454 and 411 hold buffers, and both global routes ended without overflow.
- Both detailed routes converged (base 19,429, 6,307, then 0 violations).
- The base's two ECO rounds ended cleanly, the second with 3 new or resized cells and 6
  nets routed again, at +0.618 ns of setup at the slow corner and +0.052 ns of hold at the
  fast corner by the rounds' own timing, with no slew or capacitance violation, where R25's
  second round had stopped. The final's first round read +0.876 ns and -0.006 ns.
- ``signoff run signoff/bsp_base_v2.toml --only electrical,slack`` on the base of R26
  passed both: no clock net over 8 loads, no slew or capacitance miss, setup +0.618 ns and
  hold +0.052 ns, so the base's pending rows for fanout, slew and setup were removed. The
  final was routed and in its ECO rounds when the session ended, and the rest of the
  sign-off ran on neither layout.
