EMPTY interrupt ECO
===================

The ``empty_irq`` ECO adds the EMPTY interrupt, IRQ_STATUS and IRQ_ENABLE bit 2, to both
shipped layouts, and sets bit 2 of the ID register (0x4B420005 for the base, 0x4B420007
for the final revision). The interface specification gives the bit's edges and its
behaviour across each reset, and the specification's section EMPTY interrupt gives the
logic. It is made in metal alone on the spare layouts of release 1.2, so the frozen
RTL, testbench and flow scripts are not edited and ``make`` still rebuilds the layouts of
releases 1.0 to 1.2 exactly.

``empty_irq.patch`` holds every source change: the register file and the top level
(RTL), a test case with empty lists in the test-case generator, and the testbench's new
run ``empty_irq`` with the ID, read-back and interrupt checks of the other runs brought
up to date. The same patch applies to the base sources and to the final sources after
the velocity patch.

Building
--------

``make REV=base ECO=empty_irq eco-source`` copies the sources into
``build/base_empty_irq`` and applies the patch there. ``make REV=final ECO=empty_irq
eco-source`` copies them into ``build/final_velocity_empty_irq`` and applies the velocity
patch and then this one. Both renew the test cases with the patched model and run the
model tests. The sign-off configurations ``signoff/bsp_base_empty_irq.toml`` and
``signoff/bsp_final_velocity_empty_irq.toml`` read the RTL, testbench and cases from
these copies.

The sign-off's mutant draw over all modules seldom falls in a change this small, so
``mutants_base.toml`` and ``mutants_final.toml`` draw the mutants of the register file
and the top level alone, keeping every other module as written. ``make test`` runs
their ``mutants`` item on both copies.

``make REV=base ECO=empty_irq metal-eco`` (or ``REV=final``) then makes the layout from
the spare layout ``base_spares`` (or ``final_velocity_spares``), which must exist:

1. The patched RTL is synthesized with the frozen synthesis settings as the flow variant
   ``base_empty_irq`` (or ``final_velocity_empty_irq``), and ``scripts/tap_slack.tcl``
   lists the spare layout's driver pins with less setup slack than a fix at the reach
   needs.
2. ``scripts/metal_cones.py`` compares the flattened synthesized netlists of the spare
   layout's design and of the patched RTL. It finds the registers that the change adds
   and the register inputs whose function changes, builds their new logic from nets of
   the signed netlist wherever z3 shows an equal or inverse function (a listed pin only
   where no other net gives the function), and keeps of a
   changed input's new logic only what the change adds to its old net, through one OR,
   AND or XOR gate. ABC maps that patch onto the spare gates, and z3 shows for each added
   register whether it keeps its value while its clock gate is closed.
3. ``flow/metal_eco.tcl`` leaves out the spares with a pin whose preferred access point
   lies under another net's Metal2, takes spares near the nets that each gate joins,
   pulled harder towards nets with less slack than a fix at the clusters' reach needs,
   taps far or tight nets through a spare buffer near them, rewires the spares, gives
   each used flop a clock leaf that carries its register's clock and stitches it into a
   core-clock scan chain. It routes only the nets that it changed with every other wire
   held, checks that no other wire moved and that no cell was added, removed, resized
   or moved, stops on any router or antenna violation, and reports every spare in use.
   A violation refuses the spares near it, and make tries again, four times at most.
4. The final report extracts and reports the result, and the GDS is written.

At release 1.3's commit ``ad5a8ec``, ``make signoff`` runs all of this after the spare
stage, followed by the project's checks and the sign-off command on both configurations.
Release 2.0's ``make signoff`` no longer does, because its layouts synthesize the
patched RTL through the whole flow. With ``ECO=empty_irq`` the check targets
read the fixed layout and write to ``build/REV/empty_irq``.
