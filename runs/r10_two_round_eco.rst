R10: the two-round ECO step and every check on R9's layouts
===========================================================

Run R10 is ``make -j2 signoff NUM_CORES=6`` started again at 15:35 in run R9's clone,
pulled to ``ebeb99c``. The flow up to routing did not change between the two commits, so
OpenROAD-flow-scripts found every stage up to ``finish`` built (it merged the pre-ECO GDS
again), and the run went on from R9's routed layouts: both ECO rounds, the project's
checks and ``signoff run --record`` on each revision. Since the first stages come from
R9's clone, R10 is not one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - ECO step, both rounds with their reports and GDS
     - 15:35 to 16:10
     - 15:35 to 16:11
   * - project checks (routed check, clock report, scan shift, four-state, views)
     - to about 16:21
     - to about 16:22
   * - sign-off run (drc 25 minutes of it)
     - to 16:47
     - 16:47 to 17:11

The second round showed why it is needed. On the extraction of the first round's
result, hold was negative again at the fast corner, and the round mended it:

.. code-block:: text

   round 1, base:  after the ECO, new wires not extracted ... fast corner: setup 3.148 ns, hold 0.051 ns
   round 2, base:  routed design as read ...                  fast corner: setup 3.147 ns, hold -0.021 ns
   round 2, final: routed design as read ...                  fast corner: setup 3.143 ns, hold -0.012 ns
   round 2, both:  ECO: detailed route clean

Verdicts
--------

.. code-block:: text

   bsp_base   FAIL  rebuilt  views/base/katahdin_bsp_*.lib: 1402 to 1411 entries differ from build/base/views
              FAIL  antenna  nets: 1 nets break an antenna rule: u_engine/net23725 on Metal2 at
                             u_engine/u_xbar/bank_write_row[10]$_DFF_P_/D (ratio 415.08, at most 200.00)
              FAIL  slack, routing, lvs  pending/*: nothing fails under the pending row ...: remove the row
              SIGNOFF FAIL bsp_base (not signed off): 25 passed; failed: routing, antenna, lvs, slack, rebuilt
   bsp_final  FAIL  rebuilt  views/final/katahdin_bsp_*.lib: 1257 to 1302 entries differ
              FAIL  antenna  nets: 1 nets break an antenna rule: u_engine/u_lane0/prepared_passed_real[12]
                             on Metal2 at u_engine/u_lane0/_10359_/A (ratio 411.70, at most 200.00)
              FAIL  slack    pending/*: nothing fails under the pending row bsp_*:slack: remove the row
              SIGNOFF FAIL bsp_final (not signed off): 27 passed; failed: antenna, slack, rebuilt

Hold, the Metal5 short, LVS and the base's Liberty clock to output, each open after R8,
now pass, and their pending rows failed only because nothing failed under them. The
``rebuilt`` failures are expected: the committed Liberty models are R8's, and the output
buffers moved. The LEF files compared equal, since the pins did not move.

.. list-table::
   :header-rows: 1

   * - figure
     - base R8
     - base R10
     - final R8
     - final R10
   * - setup, worst (ns)
     - +0.899
     - +0.533
     - +0.359
     - +0.328
   * - hold, worst, fast (ns)
     - -0.036
     - +0.048
     - -0.041
     - +0.050
   * - cell area (mm2), routed utilization
     - 0.900, 49.2%
     - 0.903, 49.4%
     - 0.951, 52.0%
     - 0.952, 52.1%
   * - aclk minus clk at the crossing, slow / fast (ns)
     - +0.018 / +0.041
     - +0.023 / +0.050
     - +0.010 / +0.053
     - +0.004 / +0.052
   * - port registers other than scan, largest distance, slow (ns)
     - 0.14
     - 0.129 (AXI)
     - 0.17
     - 0.176 (samples)
   * - scan chain ends, largest distance, slow / fast (ns)
     - 0.396 / 0.191
     - 0.388 / 0.191
     - 0.415 / 0.164
     - 0.433 / 0.174
   * - Liberty clock to output below the routed netlist, slow / typ / fast (ps)
     - 114.6 (miss) / - / -
     - 39.5 / 22.0 / 13.2
     - within 100
     - 34.4 / 19.5 / 11.9
   * - power (mW, typical)
     - 103.7
     - 103.8
     - 104.1
     - 104.1

The worst clock to output in both revisions is now on ``scan_out[0]``, whose buffer
stands 175 um from its pin (plan, section Floorplan). DRC, the register comparison,
equivalence, gate simulation, crossings, electrical, clocks, port skew, IR, power and the
goals passed in both revisions. The project's checks passed in both, with their planted
faults found, except the base's routed utilization: 49.4% against 50 to 52%.

Cause and fix
-------------

The antenna misses come from the routing stage, not from the ECO step. The checker
names the same net on R9's routed layout before the ECO step, and the flow's own
antenna repair after detailed routing ended there in both revisions with one net left
after five rounds of one diode each (``GRT-0015 Inserted 1 diodes`` then
``ANT-0002 Found 1 net violations``, in ``5_2_route.log``). The ECO step never routed
that net again, and its own ``check_antennas`` reported it without stopping. The step
now stops with an error while the checker names a net (``8a0c464``).

Run R11 repeated the ECO step at ``8a0c464`` on R9's routed layouts, from 17:10. Its
extra repair rounds added nothing for the net, since ``repair_antennas`` judges the
global route, and the checker still named it after three rounds
(``ECO: antenna violations left on the routed wires, repair round 3``). Both revisions
were stopped at 17:31, so R11 wrote no layout. A diode beside each gate of the named
net, placed by the step and routed again, was then tried on R10's base layout and was
not kept: the checker still named ``u_engine/net23725`` after the route. The routing
stage's own diodes had not cleared it either.

The base's net was read on R9's routed layout. It runs from a hold delay cell
(``u_engine/hold23726``, at 86, 971 um) down the west channel to
``u_engine/u_xbar/bank_write_row[10]`` (85, 503 um), about 470 um, and on to a scan
input at 146, 1047 um. The routing stage's five diodes (``ANTENNA_202`` to
``ANTENNA_222``) stand beside the crossbar register, yet the checker finds a Metal2
ratio of 415 at its D pin with no diode credit, so the diodes are not on the Metal2
piece that reaches the gate. That piece is one straight Metal2 wire of 464 um, from
(87.36, 509.88) to (87.36, 973.56) um, with 68 um of Metal3 and 2.5 um of Metal4 in the
rest of the net (read from the net's wire on R9's layout). Why the router joins the
diodes elsewhere was not read.

So at ``8a0c464`` and later, ``make signoff`` stops in the ECO step of a revision whose
route leaves an antenna miss. The next work is to read that net's wires, and to shorten
or split its Metal2 at the gate in the routing stage (a layer jumper, a diode joined on
Metal2, or the hold cell placed nearer the register that it protects).

The Liberty models of R10, which passed the views check in both revisions, are kept
under ``views/``. ``runs/signoff.csv`` holds R10's figures of both revisions, written by
``signoff run --record``.
