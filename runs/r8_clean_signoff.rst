R8: make signoff from a clean checkout
======================================

Run R8 is the first ``make signoff`` of both revisions from a fresh clone with an empty
build folder, at commit ``9bcd35e``, started with ``make -j2 signoff NUM_CORES=6`` so that
the revisions ran side by side at 6 threads each. It took in the changes since R7: the
packed candidate list of the peak unit (register comparison), the AXI readies gated by
the registered reset, timing-driven placement (run P5), the row under the keep-out cut,
the ``aclk`` balance legalized before each measurement and trimmed in the ECO step on the
extraction, and scan chain starts moved near the clock mean like the ends.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - synthesis, floorplan and placement (done)
     - 09:26
     - 09:27
   * - clock tree, global route
     - 09:29, 09:36
     - 09:30, 09:39
   * - detailed route and finish
     - 10:16
     - 10:20
   * - ECO step with its report and GDS
     - 10:35
     - 10:35
   * - sign-off run
     - 11:50 to 12:33 (by hand, see below)
     - 10:43 to 11:08

``make signoff`` stopped after 1 hour 47 minutes with exit status 2. The base's routed
check failed on utilization (below), which stopped the base's make. The final ran all of
its steps and its sign-off failed on hold. The base's remaining steps (clock report, scan
shift, four-state, views, and ``signoff run --record`` at 12 threads) were then run by
hand in the same clone, with the same commands as ``make signoff``. So R8 is not one
passing ``make signoff``.

Verdicts
--------

.. code-block:: text

   bsp_final  FAIL  slack  hold/func/fast_1p32V_m40C: -0.041039 ns, u_engine/u_lane0/scaled[2][5]$_DFF_P_/Q
                           to u_engine/u_xbar/bank_write_data[5]$_DFF_P_/D; 2 of 13467 endpoints miss
              SIGNOFF FAIL bsp_final (not signed off): 28 passed; failed: slack
   bsp_base   FAIL  slack  hold/func/fast_1p32V_m40C: -0.035638 ns, u_engine/u_lane0/scaled[0][3]$_DFF_P_/Q
                           to u_engine/u_xbar/bank_write_data[3]$_DFF_P_/D; 3 of 12795 endpoints miss
              FAIL  routing  shorts: 1 shorts: VDD to u_peak/u_select/weaker[20] on Metal5 at 1296.500 149.340 um
              FAIL  lvs    shorts: 1 shorts: VDD [...] with u_peak/u_select/weaker[20]
              SIGNOFF FAIL bsp_base (not signed off): 26 passed; failed: routing, lvs, slack

Everything else passed in both revisions, the register comparison (``rtl``) among it:
DRC, antenna, electrical, corners, setup in every mode and corner, port skew, clocks,
gate simulation, equivalence, power, IR and the goals, the die area goal too.

.. list-table::
   :header-rows: 1

   * - figure
     - base R7
     - base R8
     - final R7
     - final R8
   * - setup, worst (ns)
     - +0.101
     - +0.899
     - +0.259
     - +0.359
   * - hold, worst, fast (ns)
     - +0.020
     - -0.036
     - +0.009
     - -0.041
   * - cell area (mm2), routed utilization
     - 0.931, 50.9%
     - 0.900, 49.2%
     - 0.974, 53.3%
     - 0.951, 52.0%
   * - aclk minus clk at the crossing, slow / fast (ns, ``make clock-report``)
     - +0.254 / +0.141 (scaled as the sign-off)
     - +0.018 / +0.041
     - +0.071 / +0.063 (scaled)
     - +0.010 / +0.053
   * - port registers, largest distance from the mean, slow / fast (ns)
     - 0.522 / 0.258 (scan chain start, scaled)
     - 0.396 / 0.191 (scan chains)
     - not read
     - 0.415 / 0.164 (scan chains)
   * - power (mW, typical)
     - 106.3
     - 103.7
     - 106.2
     - 104.1
   * - register comparison (``rtl``)
     - 128 registers differ
     - pass
     - 224 differ
     - pass

The ECO step took 3 balance buffers off in the base and 2 in the final (``ECO: -3 aclk
balance buffers of 0.105 ns slow and 0.042 ns fast each``), and the crossing is now
within 0.10 ns at both corners in both revisions. Other port registers are within
0.17 ns of their clock's mean. Two scan chain ends stay near 0.4 ns at the slow corner,
where no flop of the 64 at that end was within 0.3 ns.

Project checks: ``check-routed`` passed on the final (52.0% in its 50 to 56% window, no
overflow) and failed on the base's utilization, 49.2% against 50 to 52%. Scan shift and
four-state passed with their planted faults on both revisions. ``make views`` passed on
the final, and ``views-bad`` found every planted fault there. On the base the views
check failed: ``FAIL: liberty slow: s_axi_rresp[0] rising_edge aclk rise at 0.005 pF:
model 3.4760 ns, timed 3.5905 ns, 114.6 ps apart``, beyond its 100 ps.

Causes and next steps
---------------------

- Hold: each failing path runs from a lane register behind the lane's clock gate to a
  crossbar register whose clock comes about 0.44 ns later, with 0.34 ns of logic. The
  ECO step's own view, on the final report's extraction with the rerouted nets' wires
  stale or missing, read +0.050 ns at the fast corner, so its hold repair (0.05 ns
  margin) left them. A second repair on a fresh extraction, or a larger hold margin
  in the ECO step for paths whose nets it reroutes, is the next attempt.
- Short: the ECO step's detailed route on the touched nets left
  ``u_peak/u_select/weaker[20]`` across the VDD and VSS straps on Metal5 in four places,
  listed in its own DRC report (``6_2_eco_drc.rpt``). The step does not yet stop on
  that report.
- Utilization: the outline was set from R4's 0.934 mm2 of routed base cells. With
  timing-driven placement the routed base holds 0.900 mm2, so it comes to 49.2%. The
  die area goal is a ceiling, so the outline can shrink to 51% again, but that changes
  the outline fixed at RTL freeze and needs a full rebuild.
- The base's Liberty clock to output on ``s_axi_rresp[0]`` is 114.6 ps optimistic. The
  model leaves out the wire from the output's last buffer to its pin.

The bench runs added after ``9bcd35e`` (``axi_reset`` and the exact reset outcomes) were
not part of R8's sign-off. ``runs/signoff.csv`` holds R8's figures of both revisions,
written by ``signoff run --record``.
