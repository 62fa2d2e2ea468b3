C1 to C3: clock trees in the trial outline
==========================================

The first tree was built on the placed P3 and P4 databases (2,400 x 1,500 um core) with the
stock settings of the flow (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100 um, buffer
``sg13g2_buf_16``). Timing repair after the tree then reported:

.. code-block:: text

   [INFO CTS-0010]  Clock net "aclk" has 127 sinks.
   [INFO CTS-0102]  Path depth 12 - 13          (clk_regs)
   [INFO CTS-0102]  Path depth 3 - 3            (aclk)
   Iteration | ... |   WNS   |   TNS    | Endpoint
           0 | ... |  -2.559 | -661.841 | u_regfile/tbl_wdata[15]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Cause
-----

The tree builder treats ``aclk`` as a clock of its own, because it enters on its own port.
Its tree was three buffers deep and reached its registers at 0.55 ns (slow corner), while
``clk`` reached the registers that exchange data with it at 3.75 ns. The 3.2 ns offset
broke setup from ``clk`` to ``aclk`` and hold from ``aclk`` to ``clk``. The SRAMs sat on
the tree's macro branch and were clocked up to 0.59 ns after the registers around them,
which cost the read path its margin (bank 0 read data at -0.165 ns in the final revision)
and needed hold buffers on the macro inputs.

Fix
---

Two steps now run after the tree and before timing repair (``flow/post_cts.tcl``):

- ``flow/sram_clocks.tcl`` gives each SRAM a ``sg13g2_buf_16`` beside its clock pins, fed
  from the tree net that arrives early enough for the macro to be clocked 0.8 ns before
  the registers that feed it and take its data.
- ``flow/clock_balance.tcl`` adds buffers at the ``aclk`` root until the mean arrivals at
  the crossing registers (108 on ``clk``, 95 on ``aclk``) agree at the slow corner.

``make clock-report`` gives the figures below for any stage.

.. list-table::
   :header-rows: 1

   * - figure (after the tree, before routing)
     - C1, base, stock tree
     - C2, final, aclk balanced
     - C3, base, both steps
     - C3, final, both steps
   * - setup WNS after repair (ns)
     - -0.010
     - -0.165
     - 0.000
     - -0.001
   * - hold WNS after repair (ns)
     - -0.125
     - +0.030
     - +0.020
     - +0.020
   * - hold buffers
     - 121 (repair stopped)
     - 1,848
     - 838
     - 1,151
   * - aclk minus clk at the crossing, slow / fast (ns)
     - -3.09 / n/a
     - +0.10 / -0.15
     - about 0 / n/a
     - -0.00 / n/a
   * - buffers added at the aclk root
     - 0
     - 33
     - 32
     - 35
   * - SRAM clock against its registers, slow (ns)
     - n/a
     - -0.11 to +0.59
     - -0.36 to -0.84
     - -0.22 to -0.83

The clock insertion delay of ``clk`` is large (mean 3.69 ns slow, 1.76 ns fast in C2)
because the tree is buffered every 100 um across a 2.4 mm core; its spread over all
registers is 0.98 ns slow. Port budgets count from the mean arrival, and the port
registers lay within 0.30 ns of it (west inputs 0.24, east ports 0.30, AXI 0.01 ns).

What was not checked: the SRAM offsets of the record buffer banks stayed at 0.2 to 0.5 ns,
short of 0.8 ns, because no tree net arrives between their neighbours' arrival and the
target; their inputs take hold buffers instead. The fast-corner crossing figure of C3 was
not recorded; it is measured again on the routed design.
