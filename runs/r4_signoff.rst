R4: the BIST clocks tied again
==============================

R4 ran both revisions from the placed databases of R3 through the clock tree, routing and
GDS at cb5fb20, which moves only the SRAMs' ``A_CLK`` and ``B_CLK`` pins onto their lead
buffers and leaves the BIST clock pins on their tie cells. Then ``signoff run --record``
ran on each, every group, and the project's own checks on the routed databases.

.. code-block:: text

   SIGNOFF FAIL bsp_base (not signed off): 25 passed; failed: equiv; open: rtl, slack, electrical
   SIGNOFF FAIL bsp_final (not signed off): 24 passed; failed: equiv, antenna; open: rtl, slack,
   electrical

Equivalence now passes in both: its "failed" is the pending row from R3, with nothing left
under it, and the row was removed. The final revision has one new antenna miss, which the
router's own check did not report:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: u_engine/u_bank0/net13813 on Metal2 at
   u_engine/u_bank0/wire13813/A (ratio 310.34, at most 200.00)

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - R3 base
     - R4 base
     - R3 final
     - R4 final
   * - setup, slow corner (ns)
     - +0.022
     - +0.254
     - +0.337
     - +0.157
   * - hold, fast corner (ns)
     - -0.201 (51)
     - -0.208 (90)
     - -0.198 (79)
     - -0.210 (67)
   * - aclk minus clk at the crossing, slow / fast (ns, ``make clock-report``)
     - +0.418 / +0.169
     - +0.426 / +0.171
     - +0.385 / +0.115
     - +0.450 / +0.150
   * - pins over the slew / capacitance limit
     - 6 / 1
     - 10 / 0
     - 2 / 1
     - 3 / 1
   * - static IR drop (%)
     - 0.27
     - 0.28
     - 0.45
     - 0.45
   * - routed utilization (project's check)
     - 53.4%
     - 53.5%
     - 56.4%
     - 55.9%
   * - placed cells
     - 58,733
     - 58,833
     - 61,644
     - 61,183

DRC is clean and LVS matches in both. The scan shift and four-state simulations pass on
the routed netlists of both revisions, and ``make views`` wrote and read back the ten
views of the final revision.

The hold misses at the crossing stay as diagnosed in R3: the balance of ``aclk`` to
``clk`` is made on placement estimates and is 0.43 to 0.45 ns off once routed. The slew
misses moved between nets from run to run, which points to the estimate's spread on
single long nets rather than to one path. Both are for an ECO stage on the routed
database, which the flow does not have yet.
