KATAHDIN-BSP integration notes
==============================

KATAHDIN-BSP is one flat hard block for one fiber channel of the receiver, and the
receiver SoC carries two copies. Both revisions, ``base`` and ``final``, have the same
outline, pins and supply straps, so either revision can be placed in either copy's place
without a change to the chip's floorplan, grid or routing. Their only visible difference
is the PAIR field of the peak word and the ID register (KATAHDIN-BSP interface, sections
Peak stream and Registers).

Release 2.0, the next mask set's layouts, lays out both revisions again with the pairing
and AXI reset fixes (section Release 2.0). Release 1.3, the current mask set's fix, ships
the base revision and the final revision with the ``velocity`` ECO, each with the EMPTY
interrupt made in metal alone on its spare layout of release 1.2 (section Changes in
release 1.3). Release 1.2 added spare cells to the signed layouts of
release 1.1 (section Changes in release 1.2). Release 1.1 shipped the base revision of
release 1.0 unchanged and the final revision with the ``velocity`` ECO, which changes the
pairing field's format and the ID register on the final revision's signed layout of
release 1.0 (section Changes in release 1.1). Section Release history gives the status of
each release. Figures of the base and of release 1.0's final revision come from run R15,
the ``make signoff`` of a clean checkout at commit ``b7c7888``, figures of the ECO from
run R16, figures of the spare layouts from runs R19 and R20, and figures of the layouts
with the EMPTY fix from runs R23 and R24, and figures of release 2.0 from run R30, except
where another run is named.

Changes in release 1.1
----------------------

For the chip, release 1.1 changes views and software, and nothing in the floorplan.

- Take the final revision's views from the ECO's layout: ``make REV=final ECO=velocity
  views`` writes them into ``build/final/velocity/views/``, and the LEF and Liberty
  files are kept under ``views/final_velocity/``. The abstract is the same file as
  release 1.0's final abstract, because the ECO keeps the pins, outline and
  obstructions (section Views). The GDS, netlists, parasitics and timing models are new.
- Software reads ID 0x4B420003 from the final revision and decodes bits 63:48 of the
  peak word in the new format: PAIR_RANGE in whole bins in bits 62:54 and PAIR_VELOCITY
  from -32 to 31 half bins in bits 53:48 (section Peak word of the final revision).
  Release 1.0's final revision reads ID 0x4B420002 and has the old format.
- Scan chain 6 of the final revision is one flop shorter (874 flops), because the ECO
  removed a register that the new format no longer reads. Generate test patterns from
  the ECO's netlist (section Scan).
- The base revision, its views and its ID (0x4B420001) are those of release 1.0.

Changes in release 1.2
----------------------

Release 1.2 adds spare cells to both shipped layouts, so that a later fix can be made in
metal alone (specification, section Spare cells). Nothing else of release 1.1 changes,
and for the chip it changes the following.

- Take the views of the spare layouts: ``make REV=base SPARES=1 views`` and ``make
  REV=final ECO=velocity SPARES=1 views`` write them into ``build/base/spares/views/`` and
  ``build/final/velocity/spares/views/``, and the LEF and Liberty files are kept under
  ``views/base_spares/`` and ``views/final_velocity_spares/``. Each LEF is the same file
  as release 1.1's, because the spares keep the outline, pins, pin order and
  obstructions.
- The GDS, netlists and parasitics are new. Each netlist holds 152 clusters of 15 spare
  cells and 5 tie cells (``spare_rNN_cNN_*``), whose outputs are unconnected, and a few
  antenna diodes (``spares_antenna_N``). No other cell is added, removed, moved or
  resized.
- The timing models move by a few picoseconds, because the spare flops load some clock
  leaves and the router moved some neighbouring wires. The largest change of an arc or
  constraint is given in the run record of R19. The spare flops sit on no leaf that
  clocks a port register.
- Power rises by about 0.9 mW at the workload, from the clock pins and internal power of
  the 152 spare flops, which are clocked. Their leakage and that of the other spares is
  0.45 uW.
- The scan chains, their lengths and the test ports are those of release 1.1. The spare
  flops are in no chain.

Changes in release 1.3
----------------------

Release 1.3 adds the EMPTY interrupt (IRQ_STATUS and IRQ_ENABLE bit 2) to both shipped
layouts in metal alone, on the spare layouts of release 1.2 (the specification, section
EMPTY interrupt). Run R23 made both layouts, and the release run R24 rebuilt them byte for
byte. For the chip it changes the following.

- Software reads ID 0x4B420005 from the base and 0x4B420007 from the final revision, bit 2
  set in both, and finds EMPTY in IRQ_STATUS and IRQ_ENABLE bit 2. EMPTY is set whatever
  IRQ_ENABLE holds, so software of an earlier release that waits for IRQ_STATUS to read
  0 must mask the bits it does not know (interface specification, section Registers).
- The views come from ``views/base_empty_irq/`` and ``views/final_velocity_empty_irq/``
  (``make REV=base ECO=empty_irq views`` and ``make REV=final ECO=empty_irq views``).
  Each LEF is the same file as release 1.2's, with the same size, pins and pin order. The
  GDS, netlists and parasitics are new, with 34 spares in use in the base and 31 in the
  final revision, and no cell added, removed, moved or resized. Every wire outside the
  fix's own nets is release 1.2's.
- The spare flops taken into use join the scan chains: both join chain 6 of the base (827
  to 829 flops) and chain 5 of the final revision (878 to 880). The other chains keep
  their lengths. Generate test patterns from the new netlists.
- The largest changes in the timing models are the clock to output of the AXI ready
  outputs. In the base, ``s_axi_awready`` is 0.132 ns later at the slow corner and
  ``s_axi_arready`` 0.043 ns at the fast corner. In the final revision ``s_axi_arready``,
  ``s_axi_awready`` and ``s_axi_wready`` are 0.154 ns later at the slow corner and 0.053
  ns at the fast corner. The fix taps the AXI side's registered reset for the next state
  of the ``irq`` register, and the ready outputs follow that net through one gate.

Release 2.0
-----------

Release 2.0 is the next mask set's layouts of both revisions: the function of release 1.3
with the pairing and AXI reset fixes (``eco/pairing_axi_reset/README.rst``), laid out
again with a clock tree of about half the power (the specification, sections Clock trees
and Power), in the same outline, pins and pin order, with the IDs of release 1.3. Run
R30 made both layouts, and ``signoff run`` passed every check on both but the kit's
TopMetal2 density (below), so its verdict is SIGNOFF OPEN, not PASS. The chip's next mask
set takes the views under ``views/base_v2/`` and ``views/final_v2/``, and release 1.3's
views stay the current mask set's fix. For the chip and its software release 2.0 changes
the following.

- The final revision pairs a list only with the list of the record of the start just
  before its own, received to its 1,024th sample. In release 1.3 a list could pair with
  a list from 64 starts earlier, when a multiple of 64 dropped or abandoned starts came
  between them (specification, section Up/down-chirp pairing).
- Both revisions hold ``s_axi_bvalid`` and ``s_axi_rvalid`` low from the ``aclk`` edge
  that samples ``aresetn`` low, as the readies. In release 1.3 a response could still
  complete a handshake at the next edge (interface specification, section Resets).
- The functional constraints time ``scan_in[7]`` on ``aclk``, like ``scan_out[7]``, with
  3.9 ns each way. In release 1.3 they timed it on ``clk``.
- The IDs stay 0x4B420005 and 0x4B420007, so software can't tell release 2.0 from 1.3 by
  the ID. The fixes change only outcomes that release 1.3 got wrong.
- Each LEF is release 1.3's byte for byte.
- The clocks arrive earlier. The mean insertion delay of ``clk`` at the slow corner falls
  from 3.006 to 2.758 ns in the base and from 3.395 to 2.882 ns in the final revision, and
  that of ``aclk`` from 3.168 to 2.630 ns and from 3.344 to 2.756 ns (fast corner: ``clk``
  1.236 and 1.285 ns, ``aclk`` 1.170 and 1.226 ns). Every output's clock to output falls and
  every input's setup requirement rises by about as much. The largest changes in the
  timing models are at the AXI port: in the base ``s_axi_awvalid`` needs 1.646 ns more
  setup at the slow corner, and in the final revision ``s_axi_wdata`` 1.145 ns more while
  ``s_axi_wready`` comes 1.111 ns earlier. In the final revision ``scan_in[5]`` needs
  0.706 ns more hold at the slow corner than in run R29's model. The AXI ready outputs that release 1.3's metal
  fix made up to 0.154 ns later are now earlier than in releases 1.2 and 1.3.
- The ``clk`` pin drives a root buffer beside it instead of a 1.8 mm wire, so its load is
  one buffer input.
- Power over the workload falls to 89.83 mW for the base and 90.18 mW for the final
  revision (release 1.3: 104.75 and 104.93 mW), of which the clock network draws 16.50 and
  16.60 mW.
- The scan chains keep their ports, with new lengths: in the base six
  chains of 830 flops and one of 829, in the final revision six of 877 and one of 876, and
  the ``aclk`` chain 127 in both. Generate test patterns from the new netlists.
- The 152 spare clusters keep their grid. They are placed before the clock tree, so every
  spare flop sits on a leaf of the tree as built, none on a port register's leaf. A fix
  in metal can reach a spare from any standard cell within 127.0 um (base) and 128.7 um
  (final) against the plan's 140 um. 600 and 623 of the 2,280 free spares have a pin
  whose every Metal2 track another net takes (release 1.3: 631 and 642).
- Every SRAM input and every gate on an SRAM output has an antenna diode
  (``sg13g2_antennanp``) of its own, 3,456 in the base and 3,450 in the final revision
  (run R30), because the SRAMs' own wire and drivers left SRAM input nets over the kit's
  antenna ratio in run R29's layouts, which the sign-off's antenna check does not see
  (specification, section Antenna protection at the SRAMs). The diodes are in the GDS
  and both netlists and change no port or timing arc.
- The GDS carries a fill of the project's own on Activ, Metal1 to Metal5 and TopMetal1,
  which meets the kit's density rules inside the block. TopMetal2, the chip's layer,
  carries none, so the kit's global TopMetal2 minimum (TM2.c, 25%) fails on the block
  alone, and the chip's own TopMetal2 over the block must meet it.

Release history
---------------

Release 1.0 is commit ``b105813``. In run R15, ``make -j2 signoff NUM_CORES=6`` from a
clean checkout at ``b7c7888``, ``signoff run`` gave SIGNOFF PASS for ``bsp_base`` and
``bsp_final``, and ``signoff run --release`` passed on both at the release commit. The
requirements count a design as signed off when one such run gives SIGNOFF PASS at every
level and the project's scripts pass. In R15 the routed check failed on the base, so
release 1.0 was not signed off in that sense. The check held the base to a utilization
window of 50 to 52%, which misread the requirement. The 51% with the base netlist fixed
the outline at RTL freeze (50.9% routed, run R5), and a smaller netlist of the same RTL
in that outline is an outcome, not a miss. The routed check now holds each revision to
the frozen outline, a global route without overflow and a 56% ceiling, and it passes on
both of R15's databases (49.4% and 52.1%). Every other sign-off check and project check
of R15 passed on both revisions.

Release 1.0's final revision reached 52.1% because the pairing unit adds 5.4% of cell
area to the base, not the 8% of logic that the plan expected. It held 55,451 cells at
detailed placement and 59,024 after the clock tree (run R9).

Release 1.1 is commit ``0e9e8ec``, and it is signed off in the requirements' sense. In
run R18, ``make -j3 signoff NUM_CORES=6`` from a clean checkout at ``a5e4cce``,
``signoff run --record`` gave SIGNOFF PASS for ``bsp_base``, ``bsp_final`` and
``bsp_final_velocity``, every project script passed with its planted faults found, and
make ended with status 0. The release commit adds only that run's record, and
``signoff run --release`` passed on all three configurations there. R18 rebuilt the base
and final revision of run R15 and the ECO of run R16 byte for byte, and its figures equal
theirs. The velocity ECO leaves the frozen RTL, testbench and flow scripts as they are,
so make still rebuilds release 1.0's databases exactly. Run R16 built the ECO from
release 1.0's signed final layout, and every check passed on it, the corrected routed
check and the frozen comparison with that layout included.

Release 1.2 is commit ``078a321``, and it is signed off in the requirements' sense. In run
R20, ``make -j4 signoff NUM_CORES=6`` from a clean checkout at ``aa30ce4`` with the locked
limits beside it, ``signoff run --record`` gave SIGNOFF PASS for all five configurations
(``bsp_base``, ``bsp_final``, ``bsp_final_velocity``, ``bsp_base_spares`` and
``bsp_final_velocity_spares``) with the lock check passing, every project script passed
with its planted faults found, and make ended with status 0. The release commit adds only
that run's record, and ``signoff run --release`` passed on all five configurations there.
R20 rebuilt the layouts of release 1.1 byte for byte and the spare layouts of run R19 byte
for byte, and its figures equal theirs.

Release 1.3 is commit ``ad5a8ec``, and it is signed off in the requirements' sense. In run
R24, ``make -j4 signoff NUM_CORES=6`` from a clean checkout at that commit with the locked
limits beside it, ``signoff run --record`` gave SIGNOFF PASS for all seven configurations
(the five of release 1.2, ``bsp_base_empty_irq`` and ``bsp_final_velocity_empty_irq``)
with the lock check passing, every project script passed with its planted faults found,
and make ended with status 0. ``signoff run --release`` then passed on all seven
configurations at the same commit. R24 rebuilt the five layouts of release 1.2 byte for
byte as R20 and the two layouts with the EMPTY fix byte for byte as R23, and its figures
equal theirs.

Views
-----

You write the hand-off views of one revision with ``make REV=base views`` or
``make REV=final views``. They are taken from the revision's repaired layout (the
``REV_eco`` variant of the build) and written into ``build/base/views/`` or
``build/final/views/``. For release 1.1's final revision you write them with
``make REV=final ECO=velocity views`` from the ECO's layout (the variant
``final_velocity_eco``) into ``build/final/velocity/views/``. For release 1.2 you add
``SPARES=1`` to the base's or the ECO's command, which writes the views of the spare
layout into ``build/base/spares/views/`` or ``build/final/velocity/spares/views/``
(section Changes in release 1.2). For release 1.3 you give ``ECO=empty_irq`` instead, with
``REV=base`` or ``REV=final``, which writes the views of the layout with the EMPTY fix into
``build/base/empty_irq/views/`` or ``build/final/empty_irq/views/`` (section Changes in
release 1.3). For release 2.0 you give ``V2=1``, which writes them into
``build/base/v2/views/`` or ``build/final/v2/views/`` (section Release 2.0). The run takes about 4.5 minutes with at most four sessions at a
time (262 s for the base and 259 s for the final revision on the R10 layouts, with
no other run beside them).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``katahdin_bsp.gds``
     - full layout with the SRAMs
   * - abstract
     - ``katahdin_bsp.lef``
     - outline, signal pins, TopMetal1 supply pins, obstructions (see Abstract)
   * - timing models
     - ``katahdin_bsp_slow_1p08V_125C.lib``, ``katahdin_bsp_typ_1p20V_25C.lib``,
       ``katahdin_bsp_fast_1p32V_m40C.lib``
     - functional mode, one corner each, each written in a session that loads only
       that corner
   * - netlists
     - ``katahdin_bsp.v``, ``katahdin_bsp_lvs.v``
     - routed netlist with scan and clock tree, and the same with fill, decap and
       supply connections for LVS
   * - parasitics
     - ``katahdin_bsp_slow_1p08V_125C.spef``, ``katahdin_bsp_typ_1p20V_25C.spef``,
       ``katahdin_bsp_fast_1p32V_m40C.spef``
     - the routed extraction with capacitance scaled by 1.12, 1.0 and 0.88, as the
       block's sign-off scales it
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - one per mode, with port delays resolved on the routed layout

The LEF and the three Liberty files of each revision are also kept in the repository
under ``views/base/``, ``views/final/`` (release 1.0's final revision),
``views/final_velocity/`` (release 1.1's), ``views/base_spares/`` and
``views/final_velocity_spares/`` (release 1.2's), ``views/base_empty_irq/`` and
``views/final_velocity_empty_irq/`` (release 1.3's), ``views/base_v2/`` and
``views/final_v2/`` (release 2.0's). Their first line names the command that
generated them. The files hold no date or path, so a rebuild from the same commit gives
identical files, and the sign-off compares the kept copies with the rebuilt ones.

The constraints name the block's own register clock pins as reference pins
(``-reference_pin``), because the port budgets count from each clock's mean arrival
inside the block. They apply to a flat run with the block's netlist and parasitics. At
the chip level you time the block by its Liberty model and check the neighbours against
the budgets in the pin table below.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends by checking what it wrote, and fails on any miss:

- Each constraint file is read back on the routed layout in a fresh session and must
  give the same worst slack at every corner and no new warning.
- The abstract must have every port of the routed database with the same direction,
  layer and rectangle, and every signal pin on the edge, within the span and in the
  order that the pin order gives. Supply pins must be on TopMetal1, nothing may lie in
  the keep-out or above TopMetal1, and each layer from Metal1 to TopMetal1 must be at
  least 85% covered.
- Each timing model is compared with a timing run of the routed netlist and that
  corner's parasitics, with zero port delays, no derate and no uncertainty. Setup and
  hold of every input must agree within 1 ps. Clock to output is compared at loads of
  5, 20 and 80 fF. The model may lie at most 1 ps above the timed path and at most
  100 ps below it, for the reason given in the next section. Every port with a timed
  path must have an arc.

``make views-bad`` plants faults in a copy (a missing netlist, an empty GDS, constraints
that source a file of the sign-off command or name an unknown cell, a pin moved by 20 um and a setup
value raised by 0.2 ns) and fails unless the check reports each of them.

.. list-table:: Worst difference between the models and the routed netlist (run R15)
   :header-rows: 1

   * - revision
     - corner
     - setup and hold
     - clock to output
   * - base
     - slow / typ / fast
     - 0.0 / 0.0 / 0.0 ps
     - 39.5 / 22.0 / 13.2 ps
   * - final
     - slow / typ / fast
     - 0.0 / 0.0 / 0.0 ps
     - 34.5 / 19.5 / 11.9 ps

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models describe the ports only. You should know these limits before you time the
chip with them:

- Paths between ``clk`` and ``aclk`` inside the block are not in the models. Only the
  block's own sign-off times them, with the 0.10 ns pin skew of section Clocks added to
  their uncertainty.
- The models carry no on-chip variation derate and no clock uncertainty. Apply the
  chip's own to the block's arcs.
- Clock to output leaves out the resistance of the wire from each output buffer to its
  pin. Every output's buffer stands at its pin, a ``sg13g2_buf_4`` at least, so the
  functional outputs differ less than the scan outputs. The scan outputs' buffers stand
  about 175 um from their pins, and the worst difference in the table above is on
  ``scan_out[0]``. Keep
  40 ps of margin on the block's outputs at the slow corner, or time the block flat.
- Only the functional mode is modelled. Shift mode is timed by the block's own
  sign-off.

Abstract
--------

The abstract is 2,366.40 x 1,479.24 um. Signal pins lie on Metal2 (south edge) and
Metal3 (west and east edges). Obstructions cover Metal1 to TopMetal1 everywhere outside
the keep-out, with a gap of the layer's minimum spacing around each pin. TopMetal2 is
left to the chip over the whole block.

The northeast keep-out, 473.28 x 371.70 um from (1,893.12, 1,107.54) to the block's
corner, is left free on every layer for the chip's fuse bank and its programming
supply. It holds no cell, wire, strap, pin or obstruction of the block. The abstract
declares no symmetry, so the block is placed unrotated (R0) in both copies.

Clocks
------

The block has two clock pins and no internal clock source.

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 25 MHz shift clock (40 ns)
   * - ``aclk``
     - ``clk`` divided by two (57.5 MHz), rising edges aligned with ``clk``
     - the same 25 MHz shift clock
   * - ``scan_en``
     - 0
     - 1

You make ``aclk`` outside the block by dividing ``clk`` by two, with its rising edges
aligned to those of ``clk``. The block times every path between the two clocks as an
ordinary synchronous path, with no synchronizer. The skew between the ``clk`` and
``aclk`` pins must stay within 0.10 ns in every corner and mode. This is a chip-level
check that you must run, because the block's constraints assume it and a larger skew can
break hold on the paths between the clocks.

In shift mode you bypass the divider and drive both clock pins from one 25 MHz shift
clock, so that ``aclk`` is not slowed to 80 ns. The same 0.10 ns skew limit applies.

Inside the block, the ``aclk`` tree is balanced to the ``clk`` tree at the registers
that exchange data, and the balance is trimmed on the extracted layout. In run R15,
``aclk`` arrives 0.023 ns (slow) and 0.050 ns (fast) after ``clk`` at those registers in
the base, and 0.004 and 0.052 ns after it in the final revision.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - active
     - stages
     - resets
   * - ``rst_n``
     - ``clk``
     - low
     - 3 ``clk`` registers, the first at the pin
     - the core registers on ``clk``
   * - ``aresetn``
     - ``aclk``
     - low
     - 1 ``aclk`` register at the pin
     - the AXI registers on ``aclk``

Both resets are synchronous. Assert and release each one in step with its own clock,
with both clocks running. One cycle low is enough for either. The two resets can be
asserted and released in either order, and either domain can be reset alone. While the
core is in reset the AXI side holds its ready outputs low, so no access reaches a core
in reset, and software can start as soon as both resets are released. The outcome of
each case is given in the interface (KATAHDIN-BSP interface, section Resets). SRAM
contents are kept through both resets, so software loads the tables after power-up.

Pins
----

Both revisions are placed from one pin order, ``flow/pin_order.txt``, so their pins are
identical. Each group below lies between the two objects given, listed from south to
north on the west and east edges and from west to east on the south edge. The abstract
gives every position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span
     - pins, in order
     - clock
     - external delay (setup budget)
   * - west
     - Metal3
     - from working bank 2 up to working bank 3 (table street)
     - ``smp_q[0:11]``, ``smp_i[0:11]``, ``smp_down``, ``smp_first``, ``smp_valid``,
       ``rst_n``, ``clk``
     - ``clk``
     - 3.5 ns input
   * - east
     - Metal3
     - from correction table 1 up to record bank 3 (engine street), below the keep-out
     - ``pk_ready``, ``pk_valid``, ``pk_last``, ``pk_data[0:63]``
     - ``clk``
     - 3.9 ns output, 3.9 ns on ``pk_ready``
   * - south
     - Metal2
     - between twiddle table 0 and correction table 0
     - ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - shift clock; in functional mode ``clk`` for chains 0 to 6 and ``aclk`` for chain 7
     - 16 ns each way in shift mode; in functional mode, where the ports are idle, 3.5 ns
       input and 3.9 ns output for chains 0 to 6 and 3.9 ns each way for chain 7
   * - south
     - Metal2
     - from correction table 1 to the core's east end
     - ``aclk``, ``aresetn``, ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``, ``irq``, in the order of the pin order
     - ``aclk``
     - 9.6 ns each way

Budgets count from the clock's mean arrival at the block's registers, and every minimum
delay is 0 ns. The west edge is meant to abut the decimator and the east edge the
point-cloud packer.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 31 for ``VDD`` and 31 for
``VSS``. Each strap is 2.2 um wide, straps of one net are 75.6 um apart, and each
``VDD`` strap lies 4.0 um east of a ``VSS`` strap. The first ``VSS`` strap spans x =
22.58 to 24.78 um and the first ``VDD`` strap x = 28.78 to 30.98 um. Straps run from
about y = 11 um to 1,466.86 um, and those below the keep-out stop at 1,105.90 um. Join them
from your TopMetal2 grid. The block uses no TopMetal2.

The static IR drop limit of the specification, 3% per rail, covers the block and the
chip grid together, because their drops add. The block takes 1.5%, measured from its
TopMetal1 pins, and leaves 1.5% to the chip grid up to those pins.

.. list-table:: Power and static drop (run R15)
   :header-rows: 1

   * - revision
     - total power
     - of which clock
     - of which SRAMs
     - leakage
     - worst static drop
   * - base
     - 103.8 mW
     - 30.2 mW
     - 33.6 mW
     - 0.016 mW
     - 2.7 mV (0.23%)
   * - final
     - 104.1 mW
     - 30.4 mW
     - 33.6 mW
     - 0.017 mW
     - 2.8 mV (0.24%)

Power is the sign-off's figure at the typical corner (1.20 V, 25 C) with the routed
parasitics and the activity of the testbench's sustained workload run, between 276,359
and 601,868 ns of that run. The drop is the sign-off's figure at the same power.

Scan
----

Every flop is on one of eight scan chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and no chain mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - the core's flops, balanced over the seven chains
   * - 7
     - ``aclk``
     - the AXI side's flops

The base holds 5,934 scan flops and release 1.0's final revision 6,270 (runs R7 and
R15). The velocity ECO takes one flop out of chain 6, so release 1.1's final revision
holds 6,269, with 878 flops on chains 0 to 5, 874 on chain 6 and 127 on chain 7 (run
R16). Release 1.3's EMPTY fix stitches its two spare flops into chain 6 of the base (829
flops) and chain 5 of the final revision (880 flops), which gives 5,936 and 6,271 scan
flops (run R24). ``scan_en`` opens
every clock gate and selects the scan path. Hold it at 1 while shifting and at 0 in
functional use. ``make REV=final scan-shift`` shifts through all eight chains of the
routed netlist at 25 MHz.

Peak word of the final revision
-------------------------------

In the final revision, bits 63:48 of the peak word carry the up/down-chirp pairing
result. Release 1.1 gives them as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - contents
   * - 63
     - PAIRED
     - 1 for a matched word of the later list of a pair
   * - 62:54
     - PAIR_RANGE
     - range of the pair, in whole bins, 0 to 511
   * - 53:48
     - PAIR_VELOCITY
     - radial velocity of the pair, in half bins, two's complement, -32 to 31

Release 1.0's final revision (ID 0x4B420002) had PAIR_RANGE in half bins in bits 62:53
and PAIR_VELOCITY from -16 to 15 in bits 52:48. Read the ID register at start-up to
choose the decoding. The interface gives the arithmetic and the span near bin 512 in
which the fields describe a target (KATAHDIN-BSP interface, section Peak stream). In the
base revision bits 63:48 are always 0, so software that ignores them works with either
revision.
