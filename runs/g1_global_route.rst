G1 to G3: global routing overflow and the outline at 51%
========================================================

G1 took the C3 databases of the trial outline (2,400 x 1,500 um core, 47.0% utilization
after the tree in the base) into global routing with the stock layer adjustments of the
project (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). After the first pass
the router ran its extra iterations without converging, and the congestion reports of
iterations 5, 10 and 15 stayed at about 10,300 congested cells:

.. code-block:: text

   Metal2     Vertical       499743        165646          66.85%
   Metal4     Vertical       510798        409720          19.79%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   10333 gcells, overflow 28426 (vertical 27941, horizontal 485)      (iteration 15)

The run was stopped there. Nearly all overflow was on the vertical layers, spread over
both streets, with one cell block of 3,256 at the row gap between twiddle table 1 and
correction table 2, where the wires between the streets crowd.

G2 then set the outline for 51% with the base netlist (R1). After the tree the base held
0.941 mm2 of cells. Tie sharing (``flow/share_ties.tcl``, up to eight tied pins a tie
cell within 40 um) took about 6,700 of the 8,000 tie cells out, 0.044 mm2, so the core
became 2,316 x 1,440 um (``CORE_HEIGHT`` 1443). The same run gave the vertical layers
more room (0.45 on Metal2, 0.35 on Metal3, 0.1 above) and widened the row gaps to 60 um.
Its overflow after five extra iterations was as large as G1's (29,594), and the report
showed where it came from:

.. code-block:: text

   x band (um)   overflow   capacity of the congested cells
   0 - 600       675 - 928  0   (over working banks 1 and 2)
   720 (gap)     46         0
   2200 - 2400   2,311      south edge, AXI pins past row A

The congested cells had no vertical capacity at all: the router took the crossbar's
select and write-row wires straight over the 2P macros of rows B and C, because the
nearest gap lay 400 to 700 um east of the lanes that drive working banks 2 and 3, whose
pins face the table street. The gaps themselves were far from full.

A third run (G3) also started rows B and C 100 um east of the core's west edge, so that a
channel there could take the wires to working banks 2 and 3, and set the gaps of rows A and
D, which lie on the core's edges, back to 40 um. Its overflow grew to 34,033, and most of
the new excess lay in one band at the south edge's east end:

.. code-block:: text

   bbox = (2260.8000, 72.0000) - (2268.0000, 79.2000) capacity:0 usage:20 overflow:20
   bbox = (2210.4000, 64.8000) - (2217.6000, 72.0000) capacity:0 usage:14 overflow:14
   ... 28 cells in a row at y = 65 to 79 um, x = 2,203 to 2,326 um

No cell, blockage or obstruction lay there. The band is the first Metal5 supply strap of
the standard-cell grid. Each strap lay on a Metal1 rail of its own net and was joined to it
along its whole length, so pdngen placed via stacks from Metal1 to Metal5 all the way
across the core, and Metal2 to Metal4 could not cross the strap anywhere. The grid had
such a wall every 151 um, ten across the core. Every vertical wire between the rows of
walls had to cross them, which the global router could only do by overflowing, so the
congestion was spread over the whole core and looked like a shortage of vertical tracks.
The routes over the working banks were the same effect.

Fix
---

The standard-cell grid now has no Metal5 straps: Metal1 rails join the TopMetal1 straps
(75.6 um apart) through via stacks at each crossing, which block a few tracks under each
strap and no more. Metal5 stays in the grid over the SRAMs, where it crosses their Metal4
supply bars. A strap placed halfway between two rails and joined only to TopMetal1 was
tried first, and pdngen could not repair the rails beside it (PDN-0179), because the
Metal5 landing of each TopMetal1 via stack overlaps a strap 1.9 um away. The west channel
and the 60 um gaps in rows B and C stay, since the traffic between the streets needs them
once the walls are gone. The result is run G4.

G4: the grid without core Metal5 straps
---------------------------------------

G4 ran both revisions from synthesis at f37693b with the grid above, the 2,316 x 1,440 um
core, tie sharing, and the aclk balance step measured from its second buffer. Global routing
converged within five extra iterations with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          261620        123567           47.23%             0 /  0 /  0
   Metal3          375079        210213           56.04%             0 /  0 /  0
   Metal4          423697         72508           17.11%             0 /  0 /  0
   Metal5          526644        131941           25.05%             0 /  0 /  0
   Total          1587040        538229           33.91%             0 /  0 /  0     (base)
   Total          1587040        553368           34.87%             0 /  0 /  0     (final)

.. list-table::
   :header-rows: 1

   * - figure at global route
     - base
     - final
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS (ns)
     - 0.00 / 0.00
     - -0.03 / -0.03 (one endpoint)
   * - hold, endpoints below 0 at the fast corner
     - 9 (worst -0.13 ns, a lane's valid flag)
     - 0
   * - utilization (project's check)
     - 51.8%
     - 54.3%
   * - wirelength (um)
     - 4,945,269
     - 5,099,572
   * - antenna violations after repair
     - 0
     - 0

The floorplan check traced no chain at first on the routed database, because hold repair
puts ``sg13g2_dlygate`` cells on scan paths and the check followed only buffers. It now
follows delay cells too, and both revisions pass it with eight chains. Both revisions
went on to detailed routing from these databases.
