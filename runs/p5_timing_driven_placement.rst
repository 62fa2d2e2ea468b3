P5: timing-driven global placement
==================================

The flow had global placement without timing (``GPL_TIMING_DRIVEN = 0``) and no written
reason. Run P5 placed the base twice from one floorplan of the RTL with the packed
candidate list (03f992b), once with each setting, on 4 threads, and read both with
``make timing``. Every class of path gained except the port paths, which the pins fix:

.. code-block:: text

   Timing: summary                      without     with
   worst slack max                      0.09        0.70
   Timing: SRAM read, from the macro clocks   0.091   0.700
   Timing: SRAM inputs                        2.525   3.644
   Timing: butterfly lanes                    0.586   1.982
   Timing: AXI clock to core clock            3.101   3.627

The placer's timing weights pull the SRAM output registers and the lane registers
towards their macros, so the repair after placement needs fewer and smaller buffers:
the placed cell area fell from 0.858 to 0.839 mm2. Global placement took 2 minutes 29
seconds instead of 47 seconds. The setting is now on.

Both revisions were then taken with it through the clock tree and global routing, with
the row under the keep-out cut (e968c7e), to judge routability before the next full
build:

.. list-table::
   :header-rows: 1

   * - figure
     - base, R7 flow
     - base, P5
     - final, R7 flow
     - final, P5
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - global-route wirelength (m)
     - 5.02
     - 4.77
     - 5.20
     - 4.94
   * - setup at global route, slow (ns)
     - +0.06
     - +0.48
     - +0.28
     - +0.31
   * - cell area at global route (mm2)
     - 0.926
     - 0.897
     - 0.973
     - 0.948

The R7 columns come from that run's own global route, with the unpacked candidate list.
P5 was not routed in detail and has no sign-off figures. The floorplan check passed on
the P5 base, including the new supply check.
