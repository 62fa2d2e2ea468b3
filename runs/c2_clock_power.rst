Run C2: clock power of release 1.3
==================================

This run reads the sign-off folders of run R24 (release 1.3, commit ``ad5a8ec``) for the two
layouts that the chip takes, ``base_empty_irq`` and ``final_velocity_empty_irq``, and breaks
their clock power down with ``make clock-power CLOCK_SIGNOFF=...`` (``scripts/clock_tree.tcl``
traces the clock network on the signed database, with the slow and typical extraction and the
workload's activity, and ``scripts/clock_power.py`` joins it with the sign-off's
``power/instances.tsv``). The sign-off counts as clock power every cell with a clock on an
output pin. The script's sum of those cells equals the sign-off's figure to 0.001 mW, its
switching power per net equals the sign-off's switching total, and its mean clock arrivals
equal the sign-off's, so the tables below divide the signed figure and add nothing to it.
Power is at the typical corner over the workload's steady records, arrivals at the slow
corner without the 5% derate.

Where the clock power goes
--------------------------

.. list-table:: clock power by tree, base (final), mW
   :header-rows: 1

   * - tree
     - clock enabled
     - buffers
     - depth
     - flop arrival, ns
     - skew, ns
     - power
   * - ``clk``, free-running
     - 100%
     - 812 (815)
     - 19 (23)
     - 2.91 to 3.40 (3.36 to 3.87)
     - 0.49 (0.52)
     - 17.26 (17.27)
   * - lane 0
     - 94.3%
     - 331 (343)
     - 9 (11)
     - 2.53 to 2.98
     - 0.45 (0.46)
     - 5.88 (6.02)
   * - lane 1
     - 94.3%
     - 293 (284)
     - 9 (10)
     - 2.87 to 3.27
     - 0.41 (0.31)
     - 5.47 (5.47)
   * - de-ramp unit
     - 21.9%
     - 164 (168)
     - 9
     - 2.84 to 3.11
     - 0.27 (0.28)
     - 0.77 (0.80)
   * - peak unit
     - 3.4%
     - 338 (552)
     - 10 (12)
     - 2.84 to 3.03
     - 0.19 (0.22)
     - 0.26 (0.38)
   * - register file
     - 0.1%
     - 69 (91)
     - 6 (7)
     - 3.14 to 3.31
     - 0.17 (0.20)
     - 0.003
   * - ``aclk``
     - 100%
     - 90 (67)
     - 31 (32)
     - 3.14 to 3.29
     - 0.15 (0.04)
     - 0.92 (0.73)

The free-running tree and the two lanes take 94% of the clock power. Depth counts the
``aclk`` balance buffers, which is why ``aclk`` reads 31.

.. list-table:: clock power by kind of cell, base (final), mW
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
   * - leaf buffers, ``sg13g2_buf_16`` driving at most 8 sinks
     - 942 (1001)
     - 10.42 (10.33)
     - 3.85 (3.75)
   * - tree buffers, ``sg13g2_buf_16``, a repeater every 100 um
     - 463 (524)
     - 5.34 (5.42)
     - 5.67 (5.72)
   * - dummy loads added by the tree builder
     - 505 (578)
     - 1.92 (1.73)
     - 0
   * - delay buffers balancing the SRAM clock pins
     - 89 (108)
     - 1.49 (1.81)
     - 0.75 (0.74)
   * - far-sink buffers, ``sg13g2_buf_8``
     - 58 (65)
     - 0.34 (0.36)
     - 0.24 (0.25)
   * - SRAM lead buffers
     - 15
     - 0.25
     - 0.02
   * - ``aclk`` balance buffers
     - 25 (29)
     - 0.21 (0.24)
     - 0.05 (0.06)
   * - clock gates
     - 5
     - 0.01
     - 0.01

Internal power of the buffers is two thirds of the clock power (19.98 of 30.56 mW in the
base), and the leaf buffers take half of it: a ``sg13g2_buf_16`` spends about 0.078 pJ a
transition inside (typical Liberty), four times a ``sg13g2_buf_4``, to drive eight flop
clock pins and a short wire that a ``sg13g2_buf_4`` drives within the slew limit. The
dummy loads drive nothing, and they cost a further 0.65 mW of switching in the buffers
that drive them. The delay buffers balance the SRAM clock pins with the registers during
the tree build, and the SRAM clock step afterwards feeds each macro from an earlier net
anyway.

The switching power (10.59 mW in the base) divides into 4.95 mW of wire, 3.07 mW of
buffer inputs, 1.90 mW of flop clock pins, 0.65 mW of dummy-load inputs and 0.02 mW of
SRAM and gate clock pins. A floor for the clock network, the flop, SRAM and gate clock
pins plus a rectilinear minimum spanning tree of wire to them at 0.171 fF/um, is
3.63 mW (3.64 mW), so the tree spends eight times what its sinks and shortest wire need.
The floor is an estimate and no bound, since the spanning tree ignores blockages and the
slew limit.

The 152 spare flops cost 0.32 mW (0.28 mW) in their leaf buffers, for their pins and the
wire to them, and 0.61 mW (0.53 mW) of their own clock-pin power, which the sign-off counts
as sequential.

The rest of the block
---------------------

.. list-table:: power by group, base (final), mW
   :header-rows: 1

   * - group
     - power
   * - clock network
     - 30.56 (30.68)
   * - SRAMs
     - 33.64 (33.65)
   * - registers
     - 25.79 (25.95)
   * - other logic
     - 14.76 (14.66)
   * - total
     - 104.745 (104.927)

The registers' own clock pins take 15.88 mW (15.87 mW) of the register group, from the
Liberty tables of each flop's CLK pin. Those tables are almost flat in the input slew
(0.0111 pJ at 19 ps, 0.0107 pJ at 97 ps, 0.0110 pJ at 329 ps for ``sg13g2_sdfrbpq_1``), so
slower leaf edges will not raise them.

The cells that repair added to the base beyond the synthesized netlist with scan are
mostly hold buffers. Setup repair at the 0.3 ns margin resized two cells at global route
and one after the clock tree, and found nothing to do at placement. The clock tree stage
added 868 hold buffers and global route 515 more, and repair for slew and capacitance at
global route 168 buffers. The margin therefore costs almost no power, and it stays.

What was not run
----------------

The split of switching power by load is exact, but the buffers' internal power is not
split by what they drive. The SRAMs' own clock-pin power inside the macro group is not
separated. The floor and the spare flops' share of wire are estimates, as stated above.
