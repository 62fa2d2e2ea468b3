Velocity ECO
============

The velocity ECO changes the final revision's pairing field (peak word bits 63:48) to
whole-bin range and a six-bit velocity, and the ID register of the final revision to
0x4B420003, so that software can tell the two formats apart. It is made on the signed
layout of release 1.0, so the frozen RTL, testbench and flow scripts are not edited and
``make`` still rebuilds release 1.0's database exactly. The interface specification
gives the new format and names the old one.

``velocity.patch`` holds every source change: the pairing unit's clamp and field widths
and the ID value (RTL), the reference model's pairing field, the test-case generator's
checks and its ``velocity`` case, the model tests, and the testbench's pairing run and
ID. Apply it with ``patch -p1`` to a copy of ``rtl``, ``tb``, ``model`` and ``tests``.

Building
--------

``make REV=final ECO=velocity eco-source`` copies the sources into ``build/velocity``,
applies the patch there, regenerates the test cases with the patched model and runs the
model tests. The sign-off configuration ``signoff/bsp_final_velocity.toml`` reads the
RTL, testbench and cases from that copy.

``make REV=final ECO=velocity eco-layout`` then builds the layout from the final
revision's signed database (``build/final/results/ihp-sg13g2/katahdin_bsp/final_eco``),
which must exist:

1. The patched RTL is synthesized with the frozen synthesis settings as the flow variant
   ``final_velocity``. Synthesis is hierarchical, so only the changed units' modules
   differ.
2. ``scripts/eco_cones.py`` compares the signed and the patched synthesized netlists
   module by module. A register input whose logic has the same structure back to
   registers and module inputs is unchanged. One whose values differ in a random
   simulation of 4,096 patterns is changed, and z3 decides every other one. For each
   changed register input it copies the new logic into the database, reusing every net
   of the signed database whose logic has the same structure, and it lists registers
   that the patched netlist no longer has.
3. ``flow/eco_patch.tcl`` applies those edits to the signed database. It removes every
   gate that is left without a load, removes a dropped register only when nothing but
   its scan chain reads it and closes the chain around it, places each new cell at the
   mean of the cells that it connects to and legalizes the new cells with every other
   cell locked. It routes the changed nets incrementally and stops on any router
   violation, then fills the rows again.
4. The result is extracted, and the ``eco`` step's two repair rounds run on it as on
   the final revision (timing and electrical repair, antenna buffers, a stop on any
   router or antenna violation), into the variant ``final_velocity_eco``.

At release 1.3's commit ``ad5a8ec``, ``make signoff`` runs all of this after the final
revision's layout, followed by the project's checks and the sign-off command on
``bsp_final_velocity``. Release 2.0's ``make signoff`` no longer does, because its layouts
synthesize the patched RTL through the whole flow. With ``ECO=velocity``
the check targets (``check-routed``, ``scan-shift``, ``four-state``, ``views`` and their
planted faults) read the ECO's layout and write to ``build/final/velocity``.
