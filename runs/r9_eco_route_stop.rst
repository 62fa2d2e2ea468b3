R9: make signoff stopped by the ECO step's route check
======================================================

Run R9 is ``make -j2 signoff NUM_CORES=6`` from a fresh clone at ``640c974``. It took in
three changes made after run R8: the ECO step runs in two rounds, the second on the
extraction of the first round's result, and stops when its detailed route leaves a
violation; each output's buffer is placed at its pin; and ``make signoff`` runs every
check after a revision's layout is built, then fails if one failed.

A first start at ``8e58948`` lost the final revision at once: both sub-makes found no
``build/`` and the final's ``mkdir`` failed. The Makefile now uses ``mkdir -p``
(``640c974``), and the run was started again at 13:56.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - placement done
     - 14:01
     - 14:02
   * - clock tree, global route
     - 14:04, 14:10
     - 14:04, 14:10
   * - detailed route and finish
     - 14:47
     - 14:47
   * - ECO round 1, detailed route of the changed nets
     - 6 violations, then 12 after a second route
     - 6 violations, then 12 after a second route

Both revisions routed without violations and without global-route overflow. Output
buffers stood within 25 um of their pins in both placements, apart from the eight scan
outputs (173 to 179 um). The ECO step's first round read, on the routed layouts:

.. code-block:: text

   base:  slow corner: setup 0.538 ns, hold -0.085 ns;  fast corner: setup 3.148 ns, hold -0.156 ns
   final: slow corner: setup 0.341 ns, hold -0.107 ns;  fast corner: setup 3.144 ns, hold -0.145 ns
   base:  scan_out[0]: ... last u_engine/u_bank0/rdata\[15\]$_DFF_P_ +0.378 ns from the mean
          ends on u_engine/u_sequencer/write_row\[6\]$_DFF_P_ now, +0.267 ns from the mean
   final: scan_out[0]: ... last u_engine/u_bank0/rdata\[16\]$_DFF_P_ +0.419 ns from the mean
          ends on u_engine/u_sequencer/write_row\[8\]$_DFF_P_ now, +0.285 ns from the mean

Its route check then found, in both revisions, six Metal5 shorts between the supply
straps over working bank 0 and the net of the new chain end:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:u_engine/write_row\[6\]
           bbox = (352.4800, 173.5400) - (352.6800, 175.5400) on Layer Metal5

Routing that net once more gave 12 violations, so the step would have stopped with its
error. The run was stopped by hand at 15:08, during the second route.

Cause and fix
-------------

The chain-end move connects the new end flop's output net to the port's path, about
900 um away at the south edge. The step's incremental route gave that net a way across
bank 0, where only Metal5 between the straps is free, and the detailed router climbed it
across the straps. A global-route region adjustment of 1.0 on Metal2 to Metal5 over each
SRAM (10 um inside its edges) was tried on R9's routed base and final and gave the same
six shorts, so it was not kept. Run R8's short had the same cause (a move of chain 3's
end, 0.68 ns away, to ``u_peak/u_select/weaker[20]``, 200 um from the old end).

Every chain end in R9 lies within 0.45 ns of its clock's mean at the slow corner, against
the sign-off's 0.5 ns. The step now moves an end only beyond 0.45 ns (``ebeb99c``). Round
one of the step on R9's routed layouts then routed clean in both revisions:
``ECO: detailed route clean`` (base 360 nets, final 295 nets routed again).

Not checked in R9: everything after the ECO step. The same clone continued as run R10.
