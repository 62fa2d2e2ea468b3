R12 and R13: the ECO step's antenna repair
==========================================

R12: a clean make signoff that stopped in the ECO step
------------------------------------------------------

Run R12 is ``make -j2 signoff NUM_CORES=6`` from a fresh clone at ``186f355`` with an
empty build folder, started at 19:18 on a machine that had none of the earlier builds.
The flow up to the ECO step had the same inputs as run R9's (``640c974``); ``186f355``
changed only the ECO step, which now routed every net that the antenna checker names
again from scratch with its diodes, and buffered the failing gates of a net that still
failed.

.. list-table::
   :header-rows: 1

   * - stage (log written)
     - base
     - final
   * - detailed placement
     - 19:24
     - 19:24
   * - clock tree, global route
     - 19:27, 19:36
     - 19:28, 19:35
   * - detailed route, final report
     - 20:22, 20:25
     - 20:21, 20:24
   * - ECO step, round 1
     - stopped at 20:47
     - stopped at 20:47

The rebuild repeated run R9's layouts. The ECO step's first reading of the routed
layouts gave the same figures to the picosecond in both revisions:

.. code-block:: text

   R9 and R12, base:   slow corner: setup 0.538 ns, hold -0.085 ns;  fast corner: setup 3.148 ns, hold -0.156 ns
   R9 and R12, final:  slow corner: setup 0.341 ns, hold -0.107 ns;  fast corner: setup 3.144 ns, hold -0.145 ns

So at 6 threads the flow up to routing gave the same result from a clean checkout on
another machine, at least in these figures and in the nets that the checkers named.

Round 1 of the ECO step routed clean and then met the antenna nets of run R10:

.. code-block:: text

   base:  ECO: u_engine/net23725 breaks an antenna rule at {u_engine/u_xbar/bank_write_row\[10\]$_DFF_P_/D},
          routing it again (attempt 1)
          ECO: u_engine/net23725 breaks an antenna rule at ... (attempt 2)
          ECO:   u_engine/u_xbar/bank_write_row\[10\]$_DFF_P_/D buffered beside the pin
          [ERROR DRT-0073] No access point for u_engine/u_xbar/eco_antenna_024081/A (sg13g2_buf_8).
   final: ECO: u_engine/u_lane0/prepared_passed_real\[12\] breaks an antenna rule at u_engine/u_lane0/_10359_/A,
          routing it again (attempt 1)
          then u_engine/u_lane0/net21677 at fanout24716/A as well (attempt 2), both buffered
          [ERROR DRT-0073] No access point for u_engine/u_lane0/eco_antenna_124856/A (sg13g2_buf_8).

Both revisions aborted in the global router's incremental update, which asks the
detailed router for the new buffers' pin access.

Cause and fix
~~~~~~~~~~~~~

- A new route of the failing net from scratch, with its diodes, left each one failing
  (base: the same net; final: the same net and one more, ``net21677``, that the new
  route made). Routing the net again is therefore not a repair, and the step no longer
  tries it.
- The buffers that aborted were never legalized. ``insert_buffer`` puts a buffer into
  the module of its load and numbers its name (``u_engine/u_xbar/eco_antenna_024081``
  for the name ``eco_antenna_0``), and the step picked the cells to legalize by the name
  pattern ``eco_antenna_*``. The placer then legalized no cell in the base
  (``Total cells: 0``) and only the top-level buffer at ``fanout24716`` in the final, and
  the buffers left at their pins' centres, off the site grid, had no pin access.

Since ``e6ac520`` the step buffers each failing gate pin at once, legalizes every cell
that was not in the design before the buffers, stops if that count differs from the
number of pins, marks the buffers do-not-touch so that the second round's repair does not
resize or remove them, and routes the nets again.

R13: the buffers on R12's layouts
---------------------------------

Run R13 is ``make -j2 signoff NUM_CORES=6`` in run R12's clone, pulled to ``e6ac520`` at
20:52. The flow found every stage up to ``finish`` built and ran the ECO step again from
round 1. Its first round repaired, routed clean, and then buffered the antenna pins:

.. code-block:: text

   base:  ECO: u_engine/net23725 breaks an antenna rule at {u_engine/u_xbar/bank_write_row\[10\]$_DFF_P_/D}
          ECO:   u_engine/u_xbar/eco_antenna_024081 at 88320 498960 MX
   final: ECO: u_engine/u_lane0/net21677 breaks an antenna rule at fanout24716/A
          ECO: u_engine/u_lane0/prepared_passed_real\[12\] breaks an antenna rule at u_engine/u_lane0/_10359_/A
          ECO:   u_engine/u_lane0/eco_antenna_124856 at 29760 483840 MX
          ECO:   eco_antenna_024855 at 784320 223020 R0
   both:  ECO: detailed route clean
          [INFO ANT-0002] Found 0 net violations.

After the first round, on the old wires of the changed nets, the base read +0.538 ns of
setup and +0.075 ns of hold at the slow corner (+3.148 and +0.051 ns fast), the final
+0.341 and +0.057 ns (+3.144 and +0.050 ns fast): the buffers cost no setup margin that
the step reports.

The same log showed why R13 could not be kept:

.. code-block:: text

   [WARNING ODB-0383] u_engine/u_xbar/eco_antenna_024081 is marked do not touch and will be skipped in global connections.

The step had marked the buffers do-not-touch before ``global_connect``, so their supply
pins were never joined to ``VDD`` and ``VSS``. The run was stopped by hand at 21:14, in
the second round. A clean ``make signoff`` at ``e6ac520``, started at 20:52 beside it,
was stopped at the same time, in global routing. Since ``b7c7888`` the step connects the
buffers' supply pins first, stops if one is left open, and then marks them.

R14: the ECO step at b7c7888 and every check, on R12's layouts
--------------------------------------------------------------

Run R14 is ``make -j2 signoff NUM_CORES=6`` in run R12's clone again, pulled to
``b7c7888`` at 21:16, from round 1 of the ECO step. It buffered the same three pins as
R13, with the same places, and this time joined their supply pins (no ``ECO: supply pin``
error, no open pin in LVS). The checker found no antenna net after round 1 or round 2 in
either revision. Round 2 of the final mended a hold miss on the new wires with 13 cells
and routed 26 nets again.

The project's checks all passed with their planted faults found, except the base's
routed utilization, 49.4% against 50 to 52%, as in R10. The clock report gave R10's
figures to the picosecond (aclk minus clk at the crossing +0.023 and +0.050 ns in the
base, +0.004 and +0.052 ns in the final; scan chain ends 0.388 and 0.433 ns from the
mean at the slow corner).

.. code-block:: text

   bsp_final  FAIL  antenna  pending/*: nothing fails under the pending row bsp_*:antenna: remove the row
              SIGNOFF FAIL bsp_final (not signed off): 28 passed; failed: antenna
   bsp_base   FAIL  rebuilt  views/base/katahdin_bsp_slow_1p08V_125C.lib: 2 entries differ from build/base/views/...:
                             s_axi_wdata[29] rise_constraint (1.95733 against 1.97869), (-1.87171 against -1.89328)
              FAIL  antenna  pending/*: nothing fails under the pending row bsp_*:antenna: remove the row
              SIGNOFF FAIL bsp_base (not signed off): 27 passed; failed: antenna, rebuilt

Every other group passed in both revisions: DRC, LVS, routing, the antenna nets
themselves, equivalence, gate simulation, timing at every corner in both modes, and the
rest. The only misses were the pending row, which had nothing left under it, and the
base's slow-corner model, which moved by 21 ps (1.1%) on one AXI data input's setup and
hold against the comparison's 1%. Both were mended in ``46270a4``: R14's Liberty models
are kept under ``views/`` and the antenna row is gone.

Sign-off figures of R14 (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - base R10
     - base R14
     - final R10
     - final R14
   * - setup, worst (ns)
     - +0.533
     - +0.533
     - +0.328
     - +0.256
   * - hold, worst (ns)
     - +0.048
     - +0.048
     - +0.050
     - +0.050
   * - cell area (mm2)
     - 0.903
     - 0.903
     - 0.952
     - 0.952
   * - power, typical (mW)
     - 103.8
     - 103.8
     - 104.1
     - 104.1

The final's setup margin fell by 0.07 ns. Its worst path in R14 runs from
``u_engine/u_lane0/factor[0][10]`` through the lane's fanout buffer
``u_engine/u_lane0/fanout21678`` (``sg13g2_buf_1``), whose net ``net21677`` is one of
the two antenna nets of the final: it carries 146 fF, now including the 8 fF input of
the 8x antenna buffer ``eco_antenna_024855`` in place of a 2 fF buffer input, and the
``sg13g2_buf_1`` takes 0.92 ns to drive it. The path ends on
``u_engine/u_lane0/product_sum[123]`` with +0.256 ns at the slow corner. R10's worst
path of the final was not read, so the share of the 0.07 ns that the buffer's input and
the net's new route take is not measured. The margin is met, and the step does not size
the driver of a net that it buffers.
