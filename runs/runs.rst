KATAHDIN-BSP runs
=================

Every run that decided something, newest last. Timing is setup at the slow corner in
``func`` mode with scan flops, clock gates, 5% OCV and 0.26 ns uncertainty; hold is at
the fast corner. Before the clock tree both use ideal clocks. Overflow and DRC count
come with global and detailed routing, which no run has reached yet. Area is the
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

Function runs (``signoff run --only``) are in :doc:`b1_bench_and_mutants`.
