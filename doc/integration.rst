KATAHDIN-BSP integration notes
==============================

KATAHDIN-BSP is one flat hard block for one fiber channel of the receiver, so you place
two copies. Both revisions, ``base`` and ``final``, have the same outline, pins and
supply straps, and either can be dropped into the same place. Their only visible
difference is the PAIR field of the peak word and the ID register, as the interface
specification describes (KATAHDIN-BSP interface, sections Peak stream and AXI4-Lite).

Views
-----

``make views`` writes the hand-off views of the revision chosen by ``REV`` (``base`` by
default, or ``final``) from its routed database into ``build/base/views/`` or
``build/final/views/``. It then reads each constraint file back in a fresh session on
the routed layout and fails unless the slack and warnings match those of the session
that wrote it. The README gives the state of each revision, so check there whether the
views come from a signed-off layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents and source
   * - layout
     - ``katahdin_bsp.gds``
     - full layout with the SRAMs, as streamed by the flow
   * - abstract
     - ``katahdin_bsp.lef``
     - outline, pins and supply straps; every routing layer that the block uses is
       blocked whole, so that only TopMetal2 is free above it
   * - timing models
     - ``katahdin_bsp_slow_1p08V_125C.lib``, ``katahdin_bsp_typ_1p20V_25C.lib``,
       ``katahdin_bsp_fast_1p32V_m40C.lib``
     - one per corner, each written in a session that loads only that corner, with the
       routed clock tree and parasitics
   * - netlists
     - ``katahdin_bsp.v``, ``katahdin_bsp_lvs.v``
     - routed netlist with scan and clock tree; the second keeps fill, tap and supply
       connections for LVS
   * - parasitics
     - ``katahdin_bsp.spef``
     - extracted from the routed layout by the flow (nominal RC)
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - one per mode, resolved on the routed layout: port delays count from a register
       clock pin near each clock's mean arrival

A timing model written with several corners loaded takes the slow corner's
clock-to-output for the fast corner too, which hides hold misses at the chip level, so
each corner's model comes from its own session.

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

You make ``aclk`` outside the block by dividing ``clk`` by two. The block times every
path between the two clocks as an ordinary synchronous path, with no synchronizer. The
pin-to-pin skew between ``clk`` and ``aclk`` must stay within 0.10 ns in every corner and
mode. This is a required chip-level check, because the block's constraints assume it
and a larger skew can break hold on the paths between the clocks.

In shift mode you bypass the divider and drive both clock pins with the 25 MHz shift
clock, so that ``aclk`` is not slowed to 80 ns.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI side. Both are active low and
synchronous to their own clock. Your reset controller must assert and release each one
in step with its clock, and both clocks must run while a reset is asserted. Each reset
is registered at its pin. You can reset either domain alone, and the outcome of each
case is given in the interface specification (KATAHDIN-BSP interface, section Resets).
SRAM contents are kept through both resets, so software loads the tables after power-up.

Pins
----

Both revisions are placed from one committed pin order (``flow/pin_order.txt``), so
their pins are identical. The abstract gives each pin's position.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - clock
     - external delay assumed
   * - west
     - ``clk``, ``rst_n``, ``smp_valid``, ``smp_first``, ``smp_down``, ``smp_i[11:0]``,
       ``smp_q[11:0]``
     - ``clk``
     - 3.5 ns input
   * - east, below the keep-out
     - ``pk_valid``, ``pk_ready``, ``pk_last``, ``pk_data[63:0]``
     - ``clk``
     - 3.9 ns output, 3.9 ns on ``pk_ready``
   * - south, east end
     - ``aclk``, ``aresetn``, ``s_axi_*``, ``irq``
     - ``aclk``
     - 9.6 ns each way
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - shift clock
     - 16 ns each way in shift mode

The west edge is meant to abut the decimator, and the east edge the point-cloud packer.
Signal pins are on Metal1 to Metal5.

Power
-----

The supply pins are the block's vertical TopMetal1 straps (``VDD`` and ``VSS``). Join
them from your TopMetal2 grid, which runs over the block. The block uses no TopMetal2.

The specification's static IR drop of 3% per rail is shared between the block and the
chip grid, because the two drops add. The block takes at most 1.5%, measured from its
TopMetal1 pins, and leaves 1.5% to the chip grid up to those pins.

The northeast corner keep-out, one fifth of the width by one quarter of the height, is
reserved for the chip's fuse bank and its programming supply. It holds no cell, wire,
supply strap or pin of the block on any layer.

Scan
----

Every flop is on one of eight scan chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 hold the ``clk`` flops, chain 7 holds the ``aclk`` flops,
and no chain mixes the two clocks. ``scan_en`` opens every clock gate and selects the
scan path. Hold it at 1 while shifting and at 0 in functional use.

Sign-off status
---------------

The README gives the sign-off status of each revision, with every target against its
measured figure. Until it shows both revisions signed off, treat the views as
preliminary and check them against that table.
