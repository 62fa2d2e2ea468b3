KATAHDIN-BSP design review
==========================

Before design work began, the requirements and the plan were worked through by reviewers
who had no part in the plan. They looked only for cases in which the design fails, worked
each case step by step and recomputed the budgets. The plan was then fixed. The tables
below keep each failing case with its severity, the fix or the reason for none, and the
test or run that covers it. Any later change to the architecture gets the same review,
and its cases are added here.

Testbench runs are named by the ``+test`` argument that you give the simulator. A cover
marked planned does not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Utilization was counted with the macros in it. The final revision's 8% more logic
       then moved it from 51% to only about 52% instead of 55%, and the outline came out
       near 2,600 x 1,625 um, far too large.
     - high
     - Utilization is the standard-cell area over the core less the macros and the
       keep-out. The outline estimate became about 2,160 x 1,350 um, with four macro rows
       around two streets.
     - the floorplan check (``make check-floorplan``) in CI; runs P3 and P4 (placed
       42.2% and 44.2% in one outline); run R7: the routed base at 50.9% and the final
       revision at 53.3% in the base's outline (``make check-routed``), the final below
       55% because its logic adds 4.7% of cell area, not 8%
   * - R2
     - A synchronous reset never reaches flops behind a closed clock gate. With the
       register file's gate closed, 16 cycles of ``rst_n`` low leave ENABLE and THRESHOLD
       at their old values.
     - high
     - The core reset is ORed into the enable of every clock gate.
     - ``+test=idle_reset``
   * - R3
     - Keeping outputs 64 to 255 is right only for a causal correction. A dispersion
       correction centred on zero delay has taps on both sides, so the last kept outputs
       held wrapped input and gave spurs near -40 dBc every 5.3 bins.
     - high
     - Segment ``k`` starts at sample ``192k - 32`` and keeps outputs 32 to 223 (32 to 95
       for segment 5). The reference model refuses a correction whose impulse response
       leaves taps -32 to +32.
     - ``tests/test_model.py`` (a centred table against linear convolution, a 40-tap
       delay refused), and ``+test=cases`` with the centred table
   * - R4
     - With an engine budget equal to the record time, a backlog never drains. Of two
       records starting one record time apart, the first at one sample per 8 cycles and
       the second at full rate, the second reached about 15,600 cycles of latency.
     - high
     - The engine takes at most 9,100 cycles, leaving 116 a record to drain a backlog.
       The latency bound holds for records whose last samples are at least a record time
       apart, and the specification states the other cases.
     - ``model/schedule.py`` (engine cycle count) and ``+test=backpressure`` (uneven record
       spacing, a long ``pk_ready`` stall and recovery)
   * - R5
     - A fixed latency goal of 9,984 cycles does not follow the measured record time.
     - medium
     - A second goal bounds the latency less the record time at 768 cycles.
     - ``+test=workload`` figures in every sign-off run
   * - R6
     - In shift mode, ``aclk`` divided from ``clk`` would run at 80 ns against the 40 ns
       shift clock.
     - medium
     - The chip bypasses its divider in shift mode and drives both clock pins with the
       25 MHz shift clock. The shift-mode SDC defines both at 40 ns.
     - sign-off timing in shift mode and the scan shift simulation at 25 MHz on both clocks
   * - R7
     - A reset of one domain during an AXI access had no outcome. A write handed over
       just before ``aresetn`` falls was performed with no response, and a table read
       accepted just before ``rst_n`` falls never returned data.
     - medium
     - The AXI side owns every response. An access commits at the first ``clk`` edge
       after its handshakes. During a core reset, held accesses get SLVERR and nothing
       new is accepted. During an AXI reset the readies and both valids are low from the
       edge that samples it. Counters are not cleared by reading.
     - ``+test=resets``, and ``+test=axi_reset_responses`` (both responses waiting across
       a one-cycle ``aresetn``)
   * - R8
     - Tables could be written while records were captured, so a record could mix old
       and new phasors, and an AXI write could meet a de-ramp read on one single-port
       macro.
     - medium
     - Tables can be accessed only while the block is disabled and idle. Any other table
       access gets SLVERR.
     - ``+test=reload``
   * - R9
     - SRAM inputs need about 1 ns of hold at the slow corner. A register next to the
       macro leaves about -0.8 ns on some 920 inputs, or about 1,800 delay cells.
     - medium
     - SRAM clock pins are taken from the tree about 0.8 ns early. Where that is not
       done, the delay cells are counted in the size and area figures.
     - placed hold is -0.68 ns on SRAM inputs with ideal clocks (run P3); clock-tree
       run C1; ``make clock-report`` on the routed layouts of run R7: the SRAM clocks come
       0.73 to 1.11 ns ahead of their registers at the slow corner, and hold at the SRAM
       inputs is met at both corners
   * - R10
     - The first stage of each transform had no source for its shift. A quiet segment
       followed by a full-scale one overflows (2.83 x 23,170 > 32,767), and the range
       transform's first stage adds segments of different exponents.
     - medium
     - A segment's first stage uses the record's largest de-ramp magnitude. The range
       transform's first stage uses the largest kept output after exponent alignment.
     - ``tests/test_model.py`` and ``+test=cases`` (a quiet segment next to a full-scale
       one, full-scale records)
   * - R11
     - Bins 0 and 512 stream in the first cycle and their neighbours 1023 and 511 in the
       last, so peaks at the seams were lost or refined without a neighbour.
     - medium
     - The spectrum wraps. Bins 0, 511, 512 and 1023 are decided after the last cycle,
       and the range field wraps modulo 1,024.
     - ``+test=cases`` (peaks at bins 0, 511, 512 and 1023)
   * - R12
     - With complex samples a down-chirp target shows at a negative bin. Pairing unsigned
       bins turned a static target at bin 100 (up) and 924 (down) into a false velocity.
     - medium
     - Pairing uses signed bins, and the correction tables hold both halves of each
       segment's bins.
     - ``+test=pairing`` (a static target gives zero velocity, a moving one its own)
   * - R13
     - The size plan counted only the units. Ties (about 2,000), hold cells and clock-tree
       and repair buffers add 4,000 to 7,000 placed instances.
     - medium
     - These cells are counted apart from the units, and ties are shared.
     - cell count by class in runs P1 to P4 (7,970 tie cells and 5,920 repair buffers in
       the placed base); tie sharing in the flow removes 6,394 of the base's 7,970 tie
       cells (run G4)
   * - R14
     - An allowance of 54 bubble cycles is not a bound, because a 74-cycle first stage
       can meet 10 record-buffer writes.
     - low
     - The budget allows 60.
     - ``model/schedule.py`` (worst case)
   * - R15
     - A full-scale sample at 45 degrees reaches 2,896 input steps per part, so the
       de-ramp output has room for only 3 fraction bits. Negating a sine of -1.0 wraps.
     - low
     - The output has 3 fraction bits, every phasor has |c| + |s| at most 65,534 (any
       parts within plus or minus 32767 meet it), and conjugation saturates.
     - ``+test=cases`` (full-scale samples at 45 degrees, down-chirp)
   * - R16
     - The record half was chosen by record number, so after a short record was dropped
       the next record went to the busy half.
     - low
     - A record takes the next free half. Its direction, sequence number and largest
       magnitude travel with the half.
     - ``+test=overrun`` (a short record followed by two full ones)
   * - R17
     - A one-cycle ``clk`` event on an odd edge was missed by ``aclk`` logic, and a
       one-cycle ``aclk`` command was seen twice by the core. AXI requests meeting on one
       resource had no stated order.
     - low
     - Events are held as levels until taken, commands act once, and the interface
       specification states the order.
     - ``+test=axi`` (interrupt sources at both ``clk`` phases, a read and a write
       together)
   * - R18
     - Which up and down records are paired was not stated.
     - low
     - A record is paired with the record of the start just before its own when their
       directions differ and that record was received whole, so a dropped or abandoned
       record breaks the pair however many starts come between. The format stays
       provisional.
     - ``+test=pairing`` (up, down, up, down with one record dropped) and
       ``+test=pairing_gaps`` (64 dropped starts, 64 abandoned records, 64 starts
       dropped on busy halves behind a ``pk_ready`` stall)
   * - R19
     - The cell ceiling of twice the estimate, with the sign-off command's ratio of 1.5,
       admits three times the planned size.
     - low
     - None. The ceiling is wide on purpose, because synthesis settings alone move the
       count by half. The count at first synthesis was far above 30,000 with two lanes,
       and one lane would miss the record time, so the planned size was corrected to the
       measured count (specification, section Size).
     - cell counts in runs P1 and P3
   * - R20
     - A rule that no bank stands more than 400 um from a lane cannot hold for a crossbar,
       whose far bank is about 1,270 um away.
     - low
     - The rule is removed. Each leg between a lane and a bank is a full cycle, so the
       loop does not depend on distance.
     - runs P2 and P3 (SRAM inputs +1.09 ns placed)

The same review found a constraint on the working-bank map. With the range transform's
last-stage order (``k, k+1, k+512, k+513``), no XOR bank map lets the inverse transform's
last stage put adjacent butterflies on the two lanes, while pairing butterfly ``j`` with
``j+2`` works. The schedule model's exhaustive check includes these orders.

Second review
-------------

A second reading of the plan, done the same way, found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Nothing limited the skew between the ``clk`` and ``aclk`` pins. A crossing that
       signs off with zero hold slack fails in silicon when ``aclk`` arrives 0.2 ns late.
     - high
     - The integration notes set a limit of 0.10 ns on the pin-to-pin skew between
       ``clk`` and ``aclk`` in every corner and mode, as a required chip-level check. The
       block's constraints add it to the setup and hold uncertainty of every crossing
       between the two clocks.
     - the functional-mode SDC and sign-off timing
   * - S2
     - After a reset of the AXI side alone, the response of an older access could answer
       a new one.
     - high
     - When ``aresetn`` ends, the readies stay low until the core has no earlier access
       in progress, and that access's response is discarded.
     - ``+test=resets``
   * - S3
     - A record cut off before the block was disabled kept it busy for good, so the
       tables could never be loaded.
     - medium
     - Clearing ENABLE abandons a partly received record, frees its half and counts it as
       short.
     - ``+test=overrun``
   * - S4
     - The engine street is too small for its units and leaves no room for pairing
       (0.43 mm2 of logic in a street of 0.475 mm2).
     - high
     - The outline was set from the measured cell area before freeze, so the engine
       street is 282.44 um and the table street 278.66 um tall (about 1.25 mm2 together
       outside the keep-out, for 0.86 mm2 of cells). The
       unfenced placer put the peak and pairing units at the engine street's east end
       next to the peak pins.
     - runs P3 and P4: the final revision places in the base outline at 44.2%
   * - S5
     - AXI could accept a request after the core had entered reset. With a single port
       register on ``rst_n``, the core entered reset one cycle later, while the ``aclk``
       side could drop its readies only at its next edge.
     - high
     - The core reset is applied two ``clk`` cycles after the port register, and the
       readies come from ``aclk`` registers that see the first reset stage.
     - ``+test=resets`` (each reset at 0 to 3 ``clk`` cycles from a handshake)

Velocity ECO review
-------------------

The change of the final revision's pairing field to whole-bin range and a six-bit
velocity, and the plan to make it as an ECO on the signed layout of release 1.0, were
reviewed the same way by one reader who had only the requirements, the specification's
pairing section and the ECO plan. Testbench runs and model tests named below run on the
patched copy (``make REV=final ECO=velocity eco-source``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - V1
     - ``S`` is signed, so a target whose peaks cross bin 512 pairs with values that do
       not describe it. An up-chirp peak at bin 513 (RANGE 0x8040, ``S_up`` = -32704) and
       a down-chirp peak at bin 527 (RANGE 0x83C0, ``S_down`` = -31808) give PAIR_RANGE 0
       and PAIR_VELOCITY -32 for a target near 505 bins moving at +16 half bins.
     - high
     - No change to the format, which the customer approved with "S_up below S_down
       gives 0" as one of its cases; modulo arithmetic would contradict that case. The
       interface states the span in which the fields describe a target and gives this
       case, and software near bin 512 checks the two RANGE fields.
     - the model test ``test_pair_field`` (this case, and ``S_up`` below ``S_down``); the
       ``velocity`` case of ``+test=pairing`` (a pair with ``S_up`` below ``S_down``)
   * - V2
     - Nothing that software can read tells release 1.0's word format from 1.1's. A 1.1
       velocity of 24 read with the 1.0 layout decodes as -8, and a 1.0 word at 100.5 bins
       read with the 1.1 layout gives a velocity of -32.
     - high
     - The ECO also changes the final revision's ID register from 0x4B420002 to
       0x4B420003. The interface gives both formats under their ID values.
     - ``+test=axi`` and every ID read of the bench on the patched copy; the four-state
       simulation of the ECO's netlist, which reads ID after each reset
   * - V3
     - If the new clamp were combinational logic between unchanged registers and a
       module output, a comparison of registers alone would find nothing to copy, and
       removing ``range_difference[6]`` would leave the old clamp with an undriven input.
     - medium
     - ``scripts/eco_cones.py`` compares module outputs as well as register inputs and
       stops on a changed output. ``flow/eco_patch.tcl`` removes a register only when
       nothing but its scan chain reads it in the patched database, and stops otherwise.
       Here the clamp feeds the field registers inside the pairing unit, so 24 field
       register inputs and one ID read register input change.
     - the ECO's report (``eco_cones.txt``) and log; sign-off ``equiv`` and ``rtl`` on the
       ECO's netlist
   * - V4
     - Filler placed back after the patch would leave the repair rounds no free sites,
       and a resized cell between locked neighbours can only grow by moving.
     - medium
     - Each repair round of the ``eco`` step removes filler before it repairs and places
       it again after its route, as for release 1.0. Resized cells are legalized and may
       move; the frozen comparison counts them (``cells_moved``).
     - sign-off ``frozen`` and ``placement`` on the ECO's layout, in its run record
   * - V5
     - Chain 6 loses ``range_difference[6]`` and becomes one flop shorter, so patterns
       built from release 1.0's chains shift one bit out of step. The closed link is a
       new short scan path.
     - medium
     - The integration notes give the chain lengths of release 1.1. The hold of the new
       link is repaired with the rest of the design (the flow's constraints leave
       ``scan_en`` free) and timed in shift mode at sign-off.
     - the scan shift simulation of the ECO's netlist (``make REV=final ECO=velocity
       scan-shift``), which traces every chain; sign-off ``slack`` in shift mode at the
       fast corner

Spare-cell review
-----------------

The specification's Spare cells section was reviewed the same way by one reader who had
only the requirements and that section. The reader worked four fixes through it: a sticky
status bit that an event of the core clock sets and a write of one clears, a comparison
changed from ``>`` to ``>=`` in the peak unit, one bit of an output field inverted, and a
register's reset value changed from 0x0010 to 0x0020. The section was then fixed, and the
covers below ran on both spare layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - The reach was measured to a cluster's centre, while its cells spread over a window
       of up to 120 um with the widest cell, the flop, nearest the grid point. A logic
       cell 140 um from the centre and a spare gate 20 um beyond it make legs of 180 um,
       which need 0.582 ns against the 0.516 ns that the section left.
     - high
     - Buffers and gates are placed first, nearest the grid point, and the flop and ties
       after them. The reach is measured to the farthest gate or buffer of the nearest
       complete cluster, and the pricing includes 40 um of wire from the spare gate to
       the cluster's buffer.
     - the routed check's distance line (``make SPARES=1 check-routed``); the removed
       cluster of ``check-spares-bad``
   * - S2
     - The pricing used a gate as fast as ``sg13g2_nand2_1``, no derate, and the slack of
       the layouts before spares. A ``>=`` fix through ``sg13g2_or2_1`` or
       ``sg13g2_mux2_1`` needs 0.59 to 0.70 ns at 140 um, more than the peak unit's worst
       path has.
     - high
     - The pricing takes the slowest spare gate and the sign-off's 5% derate, which gives
       0.956 ns for a fix at 140 um. The worst paths (0.716 ns) take no multiplexer fix at
       any distance, so the section sets the pitch by area and states what a fix on a
       path below the needed slack does. ``make spare-budget`` counts those inputs on the
       spare layouts.
     - ``make SPARES=1 spare-budget`` on both spare layouts
   * - S3
     - Changing ``a0 & ~b0`` to ``a0 | ~b0`` needs ``~b0``, which the netlist rarely has,
       so ``sg13g2_or2_1`` needs an inverter beside it.
     - medium
     - ``sg13g2_and2_1`` and ``sg13g2_or2_1`` are replaced by ``sg13g2_nor2b_1`` and
       ``sg13g2_nand2b_1``, which have the same area and invert one input.
     - the routed check's mix line
   * - S4
     - The section said that a metal-only fix cannot stitch a spare flop into a chain. It
       can, by rewiring one ``Q`` to ``SCD`` link, and a flop left out is uncontrolled in
       capture.
     - medium
     - The section gives that rewiring. The spare flops stay out of the chains in this
       release, as the release asks, so the spare layouts' chains equal the signed ones.
     - the scan shift simulation and the routed check's chain lines on both spare
       layouts
   * - S5
     - Spare flops took the nearest leaf of any clock. A flop on an AXI-clock leaf misses
       a one-cycle event of the core clock, and one on a gated leaf misses a clear while
       the unit is idle.
     - medium
     - Core-clock leaves come first (200 um is added to an AXI leaf's distance). Gated
       leaves are not set back, because that left one base flop with no leaf within 450
       um. A fix that needs a free-running clock moves the clock pin to an ungated leaf,
       and the routed check reports how many flops hang on each kind of leaf.
     - the stage's log and the routed check's leaf line
   * - S6
     - The section called ``(bit | event) & ~clear`` one AOI or OAI, but the flop has only
       ``Q`` and it takes two gates, and it did not say which of a set and a clear in the
       same cycle wins.
     - low
     - Corrected. The section's example lets the event win, with ``sg13g2_nand2_1``,
       ``sg13g2_a21oi_1`` and ``sg13g2_inv_1``.
     - none needed
   * - S7
     - A fix that joins two units more than twice the reach apart has wires longer than
       the pricing's, driven by the logic's own cells.
     - low
     - Such a fix is timed on its own, and the buffers of clusters along its route can
       serve as repeaters.
     - none needed
   * - S8
     - A cluster had one buffer, while a fix with two wires back, or a tap on a net that is
       at its fanout limit, needs two.
     - low
     - Two ``sg13g2_buf_4`` a cluster.
     - the routed check's mix line
   * - S9
     - The cluster's area was 234.02 um2, not 234.07, and the section gave no totals.
     - low
     - The section gives the new cluster's area as the stage prints it and the totals.
       The run record gives the utilization and cell counts with and without spares.
     - the stage's log and the routed check's utilization line

The fixes of an output bit and of a reset value showed no fault, and two constraints that
such a fix must keep. An inverter on an output bit goes on the ``D`` side of its port
register, since at ``Q`` it would change the bit's reset value, and on the new-data leg
where the register holds its value through a multiplexer. A reset value changed by
inverters at ``D`` and ``Q`` leaves the chain carrying the inverted value, so test patterns
are generated again, and the fix's equivalence proof compares a register that holds the
inverse of its RTL value.

EMPTY interrupt review
----------------------

The interface and specification text of the EMPTY interrupt and the new ID values
(interface specification, sections Registers, Requests that meet and Resets; this
specification, sections AXI and register file, Spare cells and EMPTY interrupt) was
reviewed once by one reader who had only the requirements and those sections. The reader
worked cases through the text by hand: an empty list's event at the edge of an
IRQ_STATUS read and of a clear, each reset alone with an empty list in flight, the first
access after each reset, software that reads an old ID, the clock leaf of a spare flop
for the new bits, and the event's source. Cases E1, E2, E5 and E10 showed no fault: a
read or a clear one edge before, at or after the set edge has one sound outcome, the
first access after either reset behaves as usual, and the register behind
``pk_data[42]`` still holds the taken list's flag at the set edge, also for a list right
after another. The text was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - E3
     - A core reset with an empty list whose word is taken at ``t + 1``. EMPTY, LIST and
       RECORDS are set at ``t + 2`` and cleared at ``t + 3``, and with IRQ_ENABLE bit 2
       set ``irq`` can be high for one ``aclk`` cycle, which the text did not give.
     - low
     - The core reset's ``irq`` row says that ``irq`` follows the bits until ``t + 3``,
       so one short pulse can come.
     - bench run ``empty_irq``, core reset with an empty list in flight
   * - E4
     - With an AXI reset alone, the text did not say whether ``irq`` is among the AXI
       outputs held low during the reset.
     - low
     - The row says ``irq`` is low from the first ``aclk`` edge after ``t`` and follows
       the bits again after ``v``.
     - bench run ``empty_irq``, AXI reset with an empty list in flight
   * - E6
     - The text said that software for an earlier release never sees EMPTY, but the bit
       is set whatever IRQ_ENABLE holds, as LIST and DROP are. A handler that waits for
       IRQ_STATUS to read 0 and clears only bits 1:0 loops without end after an empty
       list.
     - high
     - The bit keeps the rule of LIST, as the change asks. The claim is removed, and the
       Registers section tells such software to mask unknown bits or to write back the
       value it read. The integration notes repeat it.
     - bench run ``empty_irq``, an empty record with IRQ_ENABLE bit 2 clear
   * - E7
     - Software for an earlier release that writes 0xFFFFFFFF to IRQ_ENABLE enables
       EMPTY and reads 0x7 back.
     - medium
     - Stated in the Registers section.
     - bench run ``empty_irq``, IRQ_ENABLE read-back
   * - E8
     - The text said that the ID tells every release apart, while releases 1.1 and 1.2
       share their values.
     - low
     - The text says which releases share a value.
     - none needed
   * - E9
     - A spare flop's clock pin was to move to "the nearest leaf with fewer than 8
       sinks", which could be an SRAM's own clock net, about 0.8 ns early. The Spare
       cells section also sent a sticky bit to an ungated leaf only.
     - medium
     - The new leaf follows the Spare cells rules for a spare flop's leaf, and a leaf of
       a gate that is open at every edge at which the bit changes is allowed. The stage
       proves that property for each added register before it accepts the leaf.
     - the ``metal-eco`` stage's leaf report and the clock report on both layouts
   * - E11
     - The Spare cells section rewired ``RESET_B`` to the unit's reset, while the
       design's resets are synchronous and enter through ``D``.
     - low
     - ``RESET_B`` stays tied high and the reset goes into ``D``. The sticky-bit example
       gains the reset gate.
     - bench run ``empty_irq``, core reset; gate simulation of the fixed layouts
   * - E12
     - The events table had two rows that both match an empty list's word and both name
       RECORDS, so a reader could count it twice.
     - low
     - One row, with EMPTY set as well when the word has ``EMPTY`` set.
     - bench run ``cases``: RECORDS and IRQ_STATUS after each case, ``no_peak`` among them
   * - E13
     - No section gives the edge at which ``s_axi_bvalid`` or ``s_axi_rvalid`` rises
       after the commit edge, while the ``irq`` row and the core reset's response row
       depend on it.
     - low
     - Not changed in release 1.3, because it concerns every register and not the
       EMPTY bit. It stays open.
     - none

Release 2.0 clock review
------------------------

The plan of release 2.0 (this specification's sections Clock trees and Power, as they
stood before the first layouts of run R25) was reviewed once by one reader who had only
the requirements and the plan, and the kit's Liberty and SRAM views for the figures. The
reader worked the budgets through it with a ramp-driver model of each buffer and a
distributed RC line for each wire, checked against the plan's own figures (126 ps for a
600 um branch to eight ``sg13g2_buf_4`` inputs, 97 ps for a 44 fF leaf). Found sound: the
leaf size (``sg13g2_buf_2`` reaches the limit at 43 fF, ``sg13g2_buf_4`` at 83 fF), a
trunk segment of 600 um (112 ps slow), setup between registers with the slower leaf edge
(19 ps), the SRAM read path at the slow corner with 5% OCV (about +1.8 ns), fast-corner
hold without dummy loads (0.18 ns of tolerance against about 0.15 ns of new skew sources
before repair), scan shift, the static IR drop (about 7% less current), utilization (the
final near 51% with spares, against the 56% ceiling) and the power arithmetic. The
plan was then fixed where the text was at fault. The cases that the first layouts had
to settle are covered by run R25's measurements, and the fixes that followed are in
``f5878ba``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - A spare flop may take a leaf up to 450 um from its sinks. On a ``sg13g2_buf_4``
       leaf with seven flops, a stub of 150 um gives 141 ps of slew at the slow corner,
       211 um gives 161 ps and 450 um gives 253 ps, and the leaf's own flops move 71 ps
       later. The ``sg13g2_buf_16`` leaves of release 1.3 took 415 um at 89 ps.
     - high
     - The spare flops stay on the clock while the tree is built, so that the builder
       clusters them like any flop, and only those that land on a port register's leaf
       move, to the nearest leaf with room (``f5878ba``). A load rule for a clock pin that
       a metal fix moves is planned.
     - run R25, whose spares took leaves after the tree: the farthest 156.7 um (base) and
       91.9 um (final) from its leaf's sinks, and a sign-off clock slew of 79.5 ps in the
       final; run R28, where spares off a leaf move too (``6f0c46b``): 42 and 29 moved, the
       farthest 118.9 um (base) and 80.8 um (final), sign-off clock slew 80.1 and 78.1 ps
   * - C2
     - The SRAM clock could be tapped from a net behind a clock gate, whose clock stops
       while the unit is idle, and then the tables, written while the block is idle, would
       lose their writes.
     - high
     - The flow takes only nets whose path to the ``clk`` port holds no gate, and the plan
       says so.
     - the sign-off's ``equiv`` on both layouts, which compares each register's and
       macro's clock with the RTL; the SRAM clock step's log in run R25
   * - C3
     - The SRAM tap has no distance bound and no slew check, and its window of 0.3 ns is
       set on the tapped net, not on the macro pin behind its own buffer. A tap of 300 um
       on a 600 um branch raises that branch's slew to 224 ps and delays its subtree by
       46 ps, and a macro that ends 0.6 ns early instead of 0.8 ns has -0.15 ns of input
       hold at the slow corner before repair.
     - medium
     - The step measures the macro's clock pin after each tap and moves the tap by the
       miss until the pin lands within 0.15 ns of its lead, and it taps only nets with
       fewer than 8 loads (``f5878ba``). A distance bound is not set.
     - run R25: 0.47 to 1.42 ns ahead in the base without the measurement; run R28 after
       the ECO rounds: 0.48 to 0.98 ns (base) and 0.58 to 1.05 ns (final) ahead at the slow
       corner, ``make clock-report``
   * - C4
     - A repeater every 600 um holds the slew limit only for light loads: eight
       ``sg13g2_buf_16`` inputs at the end of 600 um give 247 ps at the slow corner.
     - medium
     - No clock pin broke the slew limit in run R25, but the spacing broke the fanout
       limit: the builder hung 32 branches on two roots. The repeater distance is 200 um
       (``f5878ba``), and any clock net still over 8 loads is split after the tree
       (``f366895``; the final's flat ``aclk`` root in run R27).
     - the sign-off's slew and fanout items on both layouts of runs R25, R27 and R28; both
       pass in R28
   * - C5
     - Without dummy loads, and with buffers of 4x at the leaves, the port registers and
       the scan chain ends spread further around their clock's mean (a lone port register
       on a light leaf arrives 100 ps before one on a full leaf), and nothing but the
       ``eco`` step's move of chain ends holds them to 0.5 ns.
     - medium
     - None needed so far: the sign-off's port-register skew was 0.352 ns (base) and
       0.341 ns (final) in run R28, against 0.365 and 0.409 ns in release 1.3 and the limit
       of 0.5 ns.
     - the sign-off's port-register skew item on both layouts of each run
   * - C6
     - The insertion delay of ``clk`` changes, about 0.3 ns shorter at the slow corner by
       the plan's figures, and the ``clk`` pin's load falls from about 360 fF of wire to
       one buffer input. A chip that keeps the balance of release 1.3 loses setup on the
       sample inputs and hold at the peak outputs.
     - medium
     - Planned for the release: the integration notes give the new insertion delay of each
       clock at each corner, and the timing models carry it, so that the chip balances to
       the new views. Run R28 measured 2.754 and 2.767 ns for ``clk`` at the slow corner,
       against 3.006 and 3.395 ns.
     - the views of run R28 (``views/base_v2``, ``views/final_v2``) and the integration
       notes, section Release 2.0
   * - C7
     - The plan did not say which sources the new layouts take. A rebuild of the tree's
       RTL would ship release 1.0's ID and lack the EMPTY bit.
     - medium
     - The plan names the sources (the base RTL with ``empty_irq``, the final RTL with
       ``velocity`` and ``empty_irq``, patched in a copy) and the IDs.
     - the bench on the patched copies in ``make test``; the sign-off's ``equiv`` and
       ``rtl`` against the patched RTL
   * - C8
     - The table of steps read as if each step had been tried alone, which would add up
       to 159%. With a clock at 42% of release 1.3's, the other logic could grow by
       10 mW and still pass the block's goal, so the goal does not stop a saving being
       spent elsewhere. The plan also said that slower leaf edges raise the flops' own
       clock power, which the kit's tables contradict.
     - low
     - The table says that the steps were added one at a time, and the claim about the
       flops is corrected. The power of the rest of the block is compared with release
       1.3's in the run record of each layout.
     - the run records of runs R25 and R28: in R28 the rest of the block drew 73.387 mW
       (base) and 73.426 mW (final) against 74.182 and 74.251 mW
