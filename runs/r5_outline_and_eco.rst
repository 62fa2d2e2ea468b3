R5 to R7: the 51% outline, the clock tree without a rule, and the routed ECO
============================================================================

R5 built both revisions from synthesis to GDS at 850533b: ``CORE_HEIGHT`` 1460 for the
51% outline (core 2,346 x 1,459 um, die 2,366 x 1,479 um), and the clock tree without a
non-default rule. Each routed revision then went through the first version of
``make eco`` (7dc3578 without the hand repairs of SRAM inputs and loads) and a whole
``signoff run``. R6 ran ``make eco`` at 7dc3578 on the same routed databases and a whole
``signoff run`` on each again, and R7 did the same at 360588d, whose ECO step also moves
the scan chains' ends. Global routing had no overflow in either revision, and
setup was +0.06 ns (base) and +0.28 ns (final) on the flow's estimate at global route.

Outline
-------

``make check-routed`` on the routed base after the ECO:

.. code-block:: text

   check: utilization: 50.9% (cells 930633 um2 over 3414483 um2 of core less 1419057 um2
   of SRAMs and 166335 um2 of keep-out), routed window 50.0 to 52.0%

The final revision in the same outline is at 53.3% (974,061 um2 of cells), which the
check's window of 54 to 56% fails. The pairing unit and its repairs add 4.7% of cell
area to the base, not the 8% that the specification expects, so the final lands below
55% in an outline that the base fixes. The miss stays listed (``routed_utilization``).

Clock tree without a rule
-------------------------

In R4 the ``aclk`` balance was right on placement estimates and 0.43 to 0.45 ns late once
routed. Timing the routed final of R4 on its placement estimate and on the sign-off's
extraction, stage by stage, put the whole difference on one net:

.. code-block:: text

   est  clkbuf_0_clk/X      1.026      spef  clkbuf_0_clk/X      0.672
   est  delaybuf_57_clk/X   2.597      spef  delaybuf_57_clk/X   2.286
   est  u_axi/s_axi_rdata[0]$_SDFFE_PP0P_/CLK   3.755    spef  ...   3.739

The ``clk`` input wire runs 1.85 mm from the west pin to the tree's root buffer at the
centre, and it had the tree builder's non-default rule (double width and spacing). The
estimate knows no rule: it gave the wire 0.36 pF and 1.9 kohm, where extraction found
0.24 pF and 1.1 kohm. ``CTS_ARGS`` now builds the tree with ``-apply_ndr none``.
``make clock-report`` on the routed layouts:

.. list-table::
   :header-rows: 1

   * - aclk minus clk at the crossing registers (ns)
     - R4 base
     - R5 base
     - R4 final
     - R5 final
   * - slow corner
     - +0.426
     - +0.349
     - +0.450
     - +0.178
   * - fast corner
     - +0.171
     - +0.091
     - +0.150
     - +0.007

The base still arrives 0.35 ns late at the slow corner. Its balance step stopped at
+0.03 ns on the estimate, so 0.32 ns of estimate error is left elsewhere in the two
trees. It was not traced further, because the ECO below repairs the hold paths that it
affects.

Routed ECO
----------

Read on the final report's extraction, scaled as the sign-off scales it, the routed
databases showed what the estimates had missed:

.. code-block:: text

   ECO: routed design as read                                        (base)
   ECO:   slow corner: setup 0.106 ns, hold -0.084 ns
   ECO:   fast corner: setup 3.210 ns, hold -0.139 ns
   ECO:   3 slew and 3 capacitance violations
   ECO: routed design as read                                        (final)
   ECO:   slow corner: setup -0.211 ns, hold -0.041 ns
   ECO:   fast corner: setup 3.172 ns, hold -0.207 ns
   ECO:   5 slew and 0 capacitance violations

The first attempt read the design from its DEF and extracted it in the same session. The
detailed router then stopped at once on 80 nets at SRAM and port pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2315.04, 0.84) end=(2312.16, 87.78),
   layer Metal2 on net s_axi_rdata[30]

The stored wire of that net is two orthogonal segments meeting at (2315.04, 87.78).
Sessions on the same DEF followed by a detailed routing ran without the error after
reading the DEF and the route guides alone, after an incremental global route with the
wires of five nets taken off, and after placement status changes and filler removal.
The whole step with an extraction stopped on DRT-1010, as R1's had from the database,
and the whole step without one ran, from the DEF and from the database alike. The
extraction is therefore taken as the cause. A session with only the extraction before
the router was not run as far as the router's first iteration. The step reads the final
report's extraction instead of extracting, and it reads the database, not the DEF, which
keeps the hierarchy that the final report's parasitics are written in. The router then
converged to no violations in both revisions.

In R5 the resizer repaired slew and capacitance on the new nets without their wires and
reported nothing left, but the sign-off still found 1 slew and 3 capacitance pins over in
the base and 3 SRAM address and data pins in the final (all on the record buffer's bank
1). R6 adds the hand repairs before the resizer:

.. code-block:: text

   ECO: u_recbuf/u_bank1/u_macro/A_DIN[26], over its slew limit, buffered beside the pin
   ECO: u_recbuf/u_bank1/rdata[25]$_DFF_P_/Q, over its capacitance limit, given a buffer for its loads
   ECO: u_engine/u_tables/u_corr1/u_macro/A_DOUT[9], over its capacitance limit, given a buffer for its loads
   ECO: u_phasor/u_table1/u_macro/A_DOUT[13], over its capacitance limit, given a buffer for its loads

Chain ends
----------

After R6 the base had one miss left besides the register comparison, at a scan chain's
last flop, which is a port register (``scan_out``):

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.51625 ns (at most 0.5),
   u_engine/u_xbar/bank_write_data[15]$_DFF_P_/CLK at 3.533, mean 3.017; 1 of 98 port registers over

Chains end on their southernmost flop, and this one's leaf buffer hangs on a long branch
of the register tree (``clkbuf_6_3_0_clk_regs`` drives 0.48 pF, and the far leaf buffer
takes 0.60 ns at the slow corner). The ECO step of R7 moves the flop of a chain's last
16 that is nearest the mean to the end, when the last one is more than 0.3 ns away:

.. code-block:: text

   ECO: scan_out[0] ends on u_engine/u_lane0/cross_level_one\[127\]$_DFF_P_, -0.160 ns from the
   mean, where u_engine/u_xbar/bank_write_data\[15\]$_DFF_P_ was +0.543 ns
   ECO: scan_out[3] ends on u_engine/u_tables/u_corr0/rdata\[4\]$_DFF_P_, +0.307 ns from the
   mean, with no flop within 0.3 ns near the end

Three base chains and two final chains were reordered. ``make check-routed`` traces all
eight chains complete in both revisions, and ``make scan-shift`` passes on the routed
netlists and fails on its planted fault.

Results
-------

Sign-off figures unless noted.

.. list-table::
   :header-rows: 1

   * - figure
     - R4 base
     - R7 base
     - R4 final
     - R7 final
   * - setup, slow corner (ns)
     - +0.254
     - +0.101
     - +0.157
     - +0.259
   * - hold, fast corner (ns)
     - -0.208 (90)
     - +0.020
     - -0.210 (67)
     - +0.009
   * - aclk minus clk at the crossing, slow / fast (ns, ``make clock-report``)
     - +0.426 / +0.171
     - +0.349 / +0.091
     - +0.450 / +0.150
     - +0.178 / +0.007
   * - pins over the slew / capacitance limit
     - 10 / 0
     - 0 / 0
     - 3 / 1
     - 0 / 0
   * - nets over the antenna ratio
     - 0
     - 0
     - 1
     - 0
   * - port registers, largest distance from the mean (ns, limit 0.5)
     - within
     - 0.495
     - within
     - 0.379
   * - clock slew at register pins (ps, limit 150)
     - 102
     - 69
     - 109
     - 68
   * - static IR drop (%)
     - 0.28
     - 0.25
     - 0.45
     - 0.28
   * - routed utilization (project's check)
     - 53.5%
     - 50.9%
     - 55.9%
     - 53.3%
   * - placed cells
     - 58,833
     - 58,666
     - 61,183
     - 60,987

The verdicts of R7, recorded in ``runs/signoff.csv`` (``--record``):

.. code-block:: text

   SIGNOFF OPEN bsp_base (not signed off): 28 passed; open: rtl; not applicable: frozen,
   rebuilt, levels, faults, record
   SIGNOFF OPEN bsp_final (not signed off): 28 passed; open: rtl; not applicable: frozen,
   rebuilt, levels, faults, record

R6's figures lie within 2 ps of slack and one cell of R7's, except the base's port
registers (0.516 ns, one register over the limit).
Both revisions pass ``make check-routed`` apart from the final's utilization,
``make scan-shift`` and ``make four-state`` with their planted faults, and the final's
``make views`` and ``make views-bad``. The base's views were not written in this run.

What is left
------------

- The register comparison (``rtl``) in both revisions. The flow's synthesis names the
  peak unit's ``logic [63:0] entry [8]`` as two 256-bit words (``entry[0][0]`` to
  ``entry[1][255]``), so the command pairs 128 (base) and 224 (final) registers with the
  wrong RTL bits and leaves the rest without a partner. Gatesim and the netlist-to-layout
  equivalence pass.
- The final revision's routed utilization, 53.3% against its window of 54 to 56%.
- The base's chain 0 starts on a register 0.495 ns from the mean, 5 ps inside the port
  registers' limit. The ECO step moves chain ends, not chain starts.
- ``aclk`` is still 0.35 ns late at the crossing in the routed base at the slow corner,
  where the balance step saw +0.03 ns. The cause was not traced; the ECO's hold repair
  covers it.
- The ECO step's own timing after its changes reads the old parasitics on changed nets
  and none on new ones, so its closing figures are not a measurement; the sign-off run is.
- ``make signoff`` has still not been run as one command.
