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
