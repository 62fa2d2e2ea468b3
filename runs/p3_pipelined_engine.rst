P3 and P4: pipelined lanes and address path, both revisions placed
===================================================================

After P2 every failing endpoint was in the engine. A placement of an intermediate RTL
showed the second cause behind the lane's multiply: the sequencer's next-slot address
logic, with the record buffer's combinational grant on it, at -9.20 ns:

.. code-block:: text

   Startpoint: u_engine/u_sequencer/next_range$_SDFFE_PP0P_
   Endpoint: u_engine/u_sequencer/bank_read_row[14]$_DFFE_PN_
     3.19 ^ u_engine/u_sequencer/fanout11997/X (sg13g2_buf_1)
     5.68 ^ u_engine/u_sequencer/u_next_slot/_318_/X (sg13g2_a21o_1)
    ...
    -9.20   slack (VIOLATED)

Fix
---

The RTL was changed at the causes, bit-exact with the specification (0c71608):

- Each lane forms radix-4 Booth rows of its 17 x 16 products with the sign bits inverted
  and one bias constant, reduces them in carry-save form over two register stages and
  makes the carry-propagate add and the rounding in a third.
- The sequencer prepares the crossbar's one-hot write selects and rows a cycle earlier,
  and the record buffer sends its grant a cycle ahead so that the engine registers it.
- Read to write-back grew from 9 to 10 cycles. The schedule model still passes, with
  8,818 engine cycles a record against the planned 9,100.

Both revisions were then placed from a clean build on 7 threads (``make REV=... place
NUM_CORES=7``; the Makefile pins 8, so a rerun at 8 can differ slightly).

.. list-table::
   :header-rows: 1

   * - figure
     - P2 (base)
     - P3 (base)
     - P4 (final)
   * - WNS, slow, func (ns)
     - -0.48
     - +0.03
     - +0.03
   * - TNS (ns)
     - -2.53
     - 0.00
     - 0.00
   * - hold, fast, ideal clocks (ns)
     - -0.67
     - -0.68
     - -0.67
   * - placed utilization
     - 42.9%
     - 42.2%
     - 44.2%
   * - cell area (mm2)
     - 0.858
     - 0.845
     - 0.885
   * - placed instances
     - 64,637
     - 60,079
     - 62,658
   * - tie cells, repair buffers
     - 7,190, 6,131
     - 7,970, 5,920
     - 8,290, 6,280

Worst placed path of each class in P3 (``make timing``, slow corner):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
   * - butterfly lanes (``digit_one`` to ``product_sum``)
     - +0.040
   * - SRAM read (macro output to its pin register)
     - +0.343
   * - SRAM inputs
     - +1.086
   * - input ports
     - +3.578
   * - output ports
     - +6.711
   * - aclk to clk
     - +1.142
   * - clk to aclk
     - +3.011

Placed instances by unit in P3: engine 27,057, peak 12,215, de-ramp 4,832, register
file 849, AXI slave 540, record buffer 380, phasor tables 291, and apart from the units
7,970 tie cells and 5,920 repair buffers. The final revision adds 1,665 cells in the peak
unit (pairing), and 0.040 mm2, which moves the placed utilization from 42.2% to 44.2%.
The specification's 8% is 4.7% of cell area here.

.. image:: img/base_place.png
   :width: 600

Reading the picture: the placer, which is not fenced, put one lane in each street, so
each lane reaches two working banks across the macro rows. The peak unit lies mostly at
the engine street's east end next to its pins, with a part beside the west lane. The
de-ramp unit lies at the table street's east end under the keep-out, away from the
sample pins on the west edge; the input ports still have +3.58 ns of slack.
The streets' free space east of row D and around the keep-out is where the final
revision's pairing unit went (P4 picture, ``img/final_place.png``).

Both placed databases pass the floorplan check (keep-out empty of cells, rows, pins,
supply and signal shapes; macro orientations; pin sides; eight stitched chains with no
chain mixing clocks; routing layers). ``signoff run --early`` on P3 passes lock,
exceptions, constrained and sdc in both modes.

Unchecked
---------

Hold (-0.68 ns with ideal clocks, on SRAM inputs) waits for the clock tree, which is to
take the SRAM clocks about 0.8 ns early (review finding R9). No routing, parasitics or
IR drop yet.
