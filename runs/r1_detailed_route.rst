R1: first detailed routing and the layer parasitics
===================================================

R1 took both G4 databases through detailed routing at f37693b (7 threads each). Both
converged to no violations, the base in 32 minutes and the final in 33, with two rounds
of antenna repair each:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   5_2_route                       1905           4068      (base, seconds and MB)
   5_2_route                       1953           4097      (final)

Timed on the extracted parasitics of the routed base (OpenRCX with the flow's rules,
both corners on the same nominal values), setup was far from the 0.00 ns of global
routing:

.. code-block:: text

   ECO: routed: setup -1.443 ns, hold -0.181 ns, 60 setup and 59 hold endpoints below 0
   u_engine/u_lane0/prepared_passed_imag[11]$_DFF_P_/D   10.29   11.73   -1.44 (VIOLATED)
   1    0.306    4.109    3.166   11.586 v u_engine/u_lane0/_11366_/Y (sg13g2_nand3_1)

The worst paths end in one-load nets that run between the two streets, 440 to 750 um
apart in y, with 0.1 to 0.3 pF on a small driver. The router put them on Metal4 and
Metal5, for example ``u_engine/u_lane0/_00467_``:

.. code-block:: text

   Net u_engine/u_lane0/_00467_ detailed route wire length: 1303.25um
   Layer Metal4: 508.99um
   Layer Metal5: 792.78um

The platform's estimate gives Metal5 0.086 fF/um, and the repair at global route sized
these nets on that. A fit of the extracted wire capacitance of 55,642 signal nets to
their routed length on each layer (``make correlate-rc``, which writes
``flow/set_rc.tcl``) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - platform (fF/um)
     - extracted (fF/um)
     - platform (ohm/um)
     - extracted (ohm/um)
   * - Metal2
     - 0.169
     - 0.149
     - 2.54
     - 0.92
   * - Metal3
     - 0.183
     - 0.183
     - 1.54
     - 1.32
   * - Metal4
     - 0.166
     - 0.190
     - 0.63
     - 0.70
   * - Metal5
     - 0.086
     - 0.184
     - 0.68
     - 0.78

The fit predicts the capacitance of the 4,752 nets over 200 um within 9.5% (median) and
29% (90th percentile). Metal5 carries twice the capacitance that the estimate gave it.

Two smaller findings came with it. The parasitics reader did not find the SRAM clock
lead buffers (``pin u_engine/u_bank0/u_macro_clock_lead:10 not found``), because their
names held '/', so those nets went unannotated; they are now named with '_'. A detailed
route in a new session on the routed database stopped with DRT-1010 (non-orthogonal
wires) on 84 nets at SRAM pins, whose off-grid access wires do not read back.

Fix
---

Every estimate of the flow now uses the fitted values: the resize step, the clock tree
step and the hooks at placement, after the tree and at global routing source
``flow/set_rc.tcl``. Both revisions were run again from placement (run R2).

A timing ECO on the routed base in a new session was tried before that (extraction,
``repair_design`` and ``repair_timing`` with 0.05 ns margins, legalization of the
changed cells only, and new wires for their nets). Its repair reported EST-0027 (no
estimated parasitics) for the changed nets, and once the nets on SRAM pins and ports
were routed again as well, to get past DRT-1010, the detailed router started its first
iteration at 590,925 violations, so it was routing the whole design again. It was
stopped, and the ECO is not part of the flow.
