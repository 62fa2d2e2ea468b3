KATAHDIN-BSP interface
======================

This is what you see at the block's ports and registers. The arithmetic behind the peak
words is in the specification (KATAHDIN-BSP specification). Every rule here is one the
testbench can check.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low, synchronous to ``clk``
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - a sample is present; at most every second cycle
   * - ``smp_first``
     - in
     - 1
     - clk
     - west
     - with ``smp_valid``: this sample is sample 0 of a record
   * - ``smp_down``
     - in
     - 1
     - clk
     - west
     - with ``smp_first``: the record is a down-chirp
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - clk
     - west
     - sample, two's complement
   * - ``pk_valid``, ``pk_ready``
     - out, in
     - 1 each
     - clk
     - east
     - peak stream handshake; a word moves when both are high at a ``clk`` edge
   * - ``pk_last``
     - out
     - 1
     - clk
     - east
     - the word is the last of its record's list
   * - ``pk_data``
     - out
     - 64
     - clk
     - east
     - peak word
   * - ``aclk``
     - in
     - 1
     - 
     - south
     - AXI clock, ``clk`` divided by two outside the block, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     - aclk
     - south
     - AXI reset, active low, synchronous to ``aclk``
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - aclk
     - south
     - AXI4-Lite slave: ``awaddr``/``araddr`` 16 bits, ``wdata``/``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp``/``rresp`` 2 bits; no ``prot``
   * - ``irq``
     - out
     - 1
     - aclk
     - south
     - interrupt, a level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - both
     - south
     - scan shift; ``scan_en`` is 0 in functional use; chains are stitched in layout

Sample stream
-------------

A record is 1,024 samples. ``smp_valid`` with ``smp_first`` starts a record; the next
1,023 samples with ``smp_valid`` and without ``smp_first`` complete it. The stream has
no ready. The block numbers every record start with a 6-bit sequence number that counts
from 0 after reset and wraps, whether the record is kept or dropped.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start while ``CTRL.ENABLE`` = 1 and a record half is free
     - accepted; the record takes the free half (the one not taken last, when both are free)
   * - start while ``CTRL.ENABLE`` = 0 or both halves are busy
     - dropped; ``DROPPED`` counts it; its remaining samples are discarded and not counted
   * - start before the current record has 1,024 samples
     - the current record is abandoned, its half freed, ``SHORT`` counts it; the new start is then treated as above
   * - ``CTRL.ENABLE`` cleared while a record is being received
     - the record is abandoned, its half freed, ``SHORT`` counts it; its remaining samples are discarded and not counted
   * - sample without ``smp_first`` when no record is being received or discarded
     - ``STRAY`` counts it
   * - ``smp_valid`` in two consecutive cycles
     - outside the contract; the outcome is undefined

Records already complete when ``CTRL.ENABLE`` is cleared are still processed and their
lists sent. The block is idle once its lists have been taken.

Peak stream
-----------

Each accepted record gives one list: its surviving peaks strongest first (at most eight
words), or one word with ``EMPTY`` set. ``pk_last`` is high on the list's last word.
``pk_valid``, once high, stays high with ``pk_data`` and ``pk_last`` unchanged until the
word is taken. The block holds one finished list. If the list has not been taken by the
time the next record's list is due, processing waits; later records may then be dropped
at the input.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - RANGE
     - refined range bin, 10 integer and 6 fraction bits, modulo 1,024 bins
   * - 31:16
     - MAG
     - magnitude of the peak bin
   * - 37:32
     - EXP
     - the record's block exponent
   * - 38
     - DOWN
     - the record was a down-chirp
   * - 41:39
     - RANK
     - 0 for the strongest peak
   * - 42
     - EMPTY
     - the record has no peak; RANGE, MAG and RANK are 0
   * - 47:43
     - SEQ
     - low five bits of the record's sequence number
   * - 63:48
     - PAIR
     - 0 in the base revision; pairing fields in the final revision (provisional)

Latency from a record's last sample to the acceptance of its last peak word is at most
the record time (9,216 cycles) plus 768 cycles, when ``pk_ready`` is high and each
record's last sample comes at least one record time after the previous record's.

AXI4-Lite
---------

One write and one read can be outstanding. ``AW`` and ``W`` can arrive in either order or
together; the write is performed once both are accepted. The core takes one access at a
time. An access reaches its commit point at the first ``clk`` edge after both its
handshakes (the address handshake for a read), or, for a read accepted together with a
write, at the first ``clk`` edge after the write has been answered by the core. While a
read is open, ``s_axi_awready`` and ``s_axi_wready`` stay low. Responses come in order per
channel.

.. list-table::
   :header-rows: 1

   * - address
     - window
     - access
   * - 0x0000 .. 0x0027
     - registers
     - any time
   * - 0x1000 .. 0x1FFF
     - phasor table, entry ``i`` at ``0x1000 + 4i``
     - only while disabled and idle
   * - 0x2000 .. 0x37FF
     - correction table, segment ``k`` bin ``b`` at ``0x2000 + 4 (256k + b)``
     - only while disabled and idle
   * - 0x4000 .. 0x43FF
     - twiddle table, entry ``m`` at ``0x4000 + 4m``; a write goes to both lane copies, a read returns lane 0's
     - only while disabled and idle
   * - anything else
     - none
     - DECERR, nothing changes, read data 0

Address bits 1:0 are ignored. Disabled and idle means ``CTRL.ENABLE`` = 0 and
``STATUS.IDLE`` = 1. A table access at any other time gets SLVERR and changes nothing.
Byte strobes apply to tables (as bit masks) and registers alike. Read data is 0 with any
error response.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4B420001 (base), 0x4B420002 (final)
     - revision identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x08
     - STATUS
     - RO
     - 0x1
     - bit 0 IDLE, bit 1 CAPTURE (a record being received), bit 2 ENGINE (a record in the engine), bit 3 PEAK (a list being formed, held or sent), bits 5:4 HALF_BUSY (record halves 0 and 1 in use)
   * - 0x0C
     - THRESHOLD
     - RW
     - 0x040
     - bits 11:0, noise-floor factor with 4 fraction bits (0x040 is 4.0)
   * - 0x10
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 LIST (a list's last word was taken), bit 1 DROP (a record dropped or cut short, or a stray sample)
   * - 0x14
     - IRQ_ENABLE
     - RW
     - 0
     - bits 1:0
   * - 0x18
     - RECORDS
     - RO
     - 0
     - bits 15:0, lists whose last word was taken
   * - 0x1C
     - DROPPED
     - RO
     - 0
     - bits 15:0, record starts dropped
   * - 0x20
     - SHORT
     - RO
     - 0
     - bits 15:0, records cut short or abandoned
   * - 0x24
     - STRAY
     - RO
     - 0
     - bits 15:0, samples outside a record

Counters wrap at 16 bits, are not cleared by reading and ignore writes. Writes to RO
registers are ignored and answered OKAY. An IRQ_STATUS bit that is set by an event in
the same cycle as a write clears it stays set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write reach the core together
     - the write is performed first; the read returns the written value
   * - a table access while enabled or busy
     - SLVERR, nothing changes
   * - a record start while both halves are busy
     - dropped and counted (sample stream table)
   * - ``pk_ready`` held low across the next record's list
     - processing of that record waits; later starts may be dropped
   * - a stray or dropping event in the same cycle as an IRQ_STATUS clear
     - the bit stays set

Resets
------

Each reset is synchronous to its own clock and is registered at the port. A reset of one
domain leaves the other domain's registers unchanged. SRAM contents are kept by both.

.. list-table::
   :header-rows: 1

   * - event
     - core (``clk``)
     - AXI (``aclk``)
   * - ``rst_n`` sampled low at ``clk`` edge ``t``, first sampled high again at edge ``u``
     - core registers take their reset values at edges ``t + 3`` to ``u + 2``; the record in flight is abandoned; ``pk_valid`` is low after edge ``t + 3``; the first sample handled is the one at edge ``u + 3``
     - after the first ``aclk`` edge that follows ``t``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low until the core has left reset; an access accepted and not yet answered is answered with SLVERR (read data 0); a register write whose commit edge came before ``t + 3`` is performed, a later one is not, and a table write may or may not be performed, so software repeats any access answered with SLVERR
   * - ``aresetn`` sampled low at ``aclk`` edge ``t``
     - processing continues; an access that reached its commit point is performed
     - after edge ``t + 1`` the AXI side is idle with all outputs low; after ``aresetn`` is high again, the readies stay low until any older access has finished in the core, and its response is discarded

An access presented in the first cycle in which the readies are high again, and a
sample at edge ``u + 3``, are handled normally.
