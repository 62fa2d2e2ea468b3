KATAHDIN-BSP interface
======================

KATAHDIN-BSP takes chirp records of complex beat samples on its west edge and sends a
list of refined peaks for each record on its east edge. Software loads the tables and
controls the block through an AXI4-Lite port on its south edge. This is what you see at
those ports and registers, in enough detail to check the block cycle by cycle. The
arithmetic behind the peak words is in the specification (KATAHDIN-BSP specification).

Cycle rules count rising edges of ``clk``. Every second ``clk`` edge is also a rising
edge of ``aclk`` (an ``aclk`` edge). A sample, a handshake or a reset level is at edge
``e`` when edge ``e`` samples it.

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
     - a sample is present, at most every second cycle
   * - ``smp_first``
     - in
     - 1
     - clk
     - west
     - with ``smp_valid``, the sample is sample 0 of a record
   * - ``smp_down``
     - in
     - 1
     - clk
     - west
     - with ``smp_first``, the record is a down-chirp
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
     - peak stream handshake (a word moves at a ``clk`` edge where both are high)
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
     - AXI4-Lite slave with 16-bit ``awaddr`` and ``araddr``, 32-bit ``wdata`` and ``rdata``, 4-bit ``wstrb`` and 2-bit ``bresp`` and ``rresp``, without ``prot``
   * - ``irq``
     - out
     - 1
     - aclk
     - south
     - interrupt level, registered on ``aclk`` from ``IRQ_STATUS & IRQ_ENABLE``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - both
     - south
     - scan shift, with ``scan_en`` at 0 in functional use (the chains are stitched in layout)

Sample stream
-------------

A record is 1,024 samples. ``smp_valid`` with ``smp_first`` starts a record, and the next
1,023 samples with ``smp_valid`` and without ``smp_first`` complete it. The stream has
no ready. The block numbers every record start with a 6-bit sequence number that counts
from 0 after a core reset and wraps, whether the record is kept or dropped. An accepted
record is written to one of two record halves, and records go through the engine in the
order of their starts.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start while ``CTRL.ENABLE`` = 1 and a record half is free
     - Accepted. The record takes the free half, or the one not taken last when both are free (half 0 first after a core reset).
   * - start while ``CTRL.ENABLE`` = 0 or both halves are busy
     - Dropped and counted in ``DROPPED``. The record's remaining samples, up to its 1,024th, are discarded and not counted.
   * - start while a record is being received
     - The record being received is abandoned, its half is freed and ``SHORT`` counts it. The new start is then handled as above and can take the freed half.
   * - ``CTRL.ENABLE`` cleared while a record is being received
     - The record is abandoned, its half is freed and ``SHORT`` counts it. Its remaining samples are discarded and not counted.
   * - sample without ``smp_first`` when no record is being received or discarded
     - Counted in ``STRAY``. Samples after a record's 1,024th are counted this way.
   * - ``smp_valid`` in two consecutive cycles
     - Outside the contract, and the outcome is undefined.

A half is busy (``STATUS.HALF_BUSY``) from the accepted start until the engine releases
it, or until the record is abandoned. The engine releases the half at edge ``T + 5,262 +
S``, where ``T`` is the edge at which it takes the record (``STATUS.ENGINE`` rises) and
``S``, from 0 to 57, counts the writes of the next record into the record buffer that
meet the engine's first-stage reads. A start at edge ``s`` finds the half free when the
release is at edge ``s`` or earlier. A start before edge ``T + 5,262`` therefore finds it
busy, one at edge ``T + 5,319`` or later finds it free, and one in between can find
either. Records already complete when ``CTRL.ENABLE`` is cleared are still
processed and their lists sent. The block is idle once its lists have been taken.

Peak stream
-----------

Each accepted record gives one list, which is its surviving peaks strongest first (at
most eight words) or one word with ``EMPTY`` set. Lists leave in the order of the
records' starts. ``pk_last`` is high on the list's last word. ``pk_valid``, once high,
stays high with ``pk_data`` and ``pk_last`` unchanged until the word is taken, or until a
core reset drops it (section Resets).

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
     - the record has no peak, and RANGE, MAG and RANK are 0
   * - 47:43
     - SEQ
     - low five bits of the record's sequence number
   * - 63:48
     - PAIR
     - 0 in the base revision, pairing fields in the final revision (see below)

In the final revision each matched word of a paired list carries the pair's range and
radial velocity. Which lists pair and how their words match is given in the KATAHDIN-BSP
specification, section Up/down-chirp pairing. Let ``S`` be a word's RANGE read as a
signed 16-bit number, and ``S_up`` and ``S_down`` the values of the pair's up-chirp and
down-chirp words. ``asr(x, n)`` is an arithmetic right shift. Release 1.1 gives bits
63:48 as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63
     - PAIRED
     - 1 for a matched word of the later list, else 0 with bits 62:48 at 0
   * - 62:54
     - PAIR_RANGE
     - ``asr(S_up - S_down, 7)`` clamped to 0 .. 511, in whole bins
   * - 53:48
     - PAIR_VELOCITY
     - ``asr(S_up + S_down, 6)`` clamped to -32 .. 31, in half bins, two's complement

A static target at bin 100 (``S_up`` = 6400, ``S_down`` = -6400) reads PAIR_RANGE 100
and PAIR_VELOCITY 0, and the same target moved by 12 bins (``S_up`` = 7168, ``S_down`` =
-5632) reads 100 and 24. Because ``S`` is signed, the fields describe a target only
while its up-chirp peak lies below bin 512 and its down-chirp peak at bin 512 or above.
A target whose peaks cross bin 512 still pairs, with values that do not describe it: an
up-chirp peak at bin 513 (RANGE 0x8040) with a down-chirp peak at bin 527 (RANGE 0x83C0)
reads PAIR_RANGE 0 and PAIR_VELOCITY -32. Such a word has PAIRED set, so software that
tracks targets near bin 512 must check the two RANGE fields itself.

The final revision of release 1.0 (ID 0x4B420002) had the predecessor format: bits 62:53
held ``asr(S_up - S_down, 6)`` clamped to 0 .. 1023 in half bins, and bits 52:48 held
``asr(S_up + S_down, 6)`` clamped to -16 .. 15. Read the ID register to tell the two
apart.

Latency from a record's last sample to the acceptance of its last peak word is at most
the record time (9,216 cycles) plus 768 cycles, when ``pk_ready`` is high and each kept
record's 1,024th sample comes at least one record time after the previous kept record's.

The block holds one finished list. The engine starts the last stage of the next record's
range transform only after the held list has been taken completely, and the records
behind it can still fill the two halves. With ``pk_ready`` held low the block therefore
keeps four records (one list in the peak unit, one record in the engine and two in the
halves), and later starts are dropped while both halves are busy. No list is lost,
and processing resumes when ``pk_ready`` rises.

AXI4-Lite
---------

One write and one read can be outstanding, and each channel answers in order. ``AW`` and
``W`` can arrive in either order or together. The AXI side passes one access at a time to
the core, a write once both its handshakes are done and a read once its address
handshake is done. It passes an access at the ``aclk`` edge of its last handshake or, if
the core still holds an earlier access, one ``aclk`` cycle after the earlier access's
``s_axi_bvalid`` or ``s_axi_rvalid`` rises. The core still holds an access at the edge at
which its response rises. When a write and a read can pass at the same edge, the write
goes first. The response rises one ``aclk`` cycle after the pass for a register access, a
refused table access and an unmapped address, and three or four ``aclk`` cycles after it
for a table access answered OKAY.

The core carries out an access at its commit edge, which is the ``clk`` edge after the
``aclk`` edge at which the access was passed. A write takes effect at its commit edge,
and the core uses the new value from the following cycle. A read returns what the
register or table entry held just before its commit edge.

.. list-table:: Ready outputs
   :header-rows: 1

   * - output
     - driven low
     - driven high again
   * - ``s_axi_awready``
     - at the ``aclk`` edge of a write address handshake, or of a read address handshake
     - at the ``aclk`` edge of that write's response handshake, or at the edge at which that read's ``s_axi_rvalid`` rises
   * - ``s_axi_wready``
     - at the ``aclk`` edge of a write data handshake, or of a read address handshake
     - at the ``aclk`` edge of that write's response handshake, or at the edge at which that read's ``s_axi_rvalid`` rises
   * - ``s_axi_arready``
     - at the ``aclk`` edge of a read address handshake
     - at the ``aclk`` edge of that read's data handshake

A ready rises again only when no reason in its row still holds.

Each reset also holds the readies low, as given in section Resets. A write whose address
or data is still missing when a read is accepted therefore waits until the read has been
answered.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - window
   * - 0x0000 .. 0x0027
     - registers
   * - 0x1000 .. 0x1FFF
     - phasor table, entry ``i`` at ``0x1000 + 4i``
   * - 0x2000 .. 0x37FF
     - correction table, segment ``k`` bin ``b`` at ``0x2000 + 4 (256k + b)``
   * - 0x4000 .. 0x43FF
     - twiddle table, entry ``m`` at ``0x4000 + 4m``
   * - anything else
     - unmapped

Address bits 1:0 are ignored. A twiddle write goes to both lane copies in the same
cycle, and a twiddle read returns the copy of lane 0, which always equals that of lane 1.
The tables can be accessed only while the block is disabled and idle, which means
``CTRL.ENABLE`` = 0 and ``STATUS.IDLE`` = 1 just before the access's commit edge.

.. list-table:: Responses
   :header-rows: 1

   * - access
     - response
     - effect
     - read data
   * - register read
     - OKAY
     - none
     - register value
   * - register write
     - OKAY
     - RW fields are written under the byte strobes, and RO registers are unchanged
     - 
   * - table read or write while disabled and idle
     - OKAY
     - the entry is read, or written under the byte strobes as bit masks
     - entry
   * - table read or write at any other time
     - SLVERR
     - none
     - 0
   * - unmapped address
     - DECERR
     - none
     - 0
   * - access cut by a core reset
     - SLVERR
     - as given in section Resets
     - 0

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - see below
     - revision identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - enable
   * - 0x08
     - STATUS
     - RO
     - 0x1
     - activity of the units and halves
   * - 0x0C
     - THRESHOLD
     - RW
     - 0x040
     - noise-floor factor
   * - 0x10
     - IRQ_STATUS
     - RW1C
     - 0
     - interrupt sources
   * - 0x14
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables
   * - 0x18
     - RECORDS
     - RO
     - 0
     - lists whose last word was taken
   * - 0x1C
     - DROPPED
     - RO
     - 0
     - record starts dropped
   * - 0x20
     - SHORT
     - RO
     - 0
     - records abandoned
   * - 0x24
     - STRAY
     - RO
     - 0
     - samples outside a record

.. list-table:: Register fields
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - CTRL
     - 0
     - ENABLE
     - records are accepted
   * - STATUS
     - 0
     - IDLE
     - bits 5:1 are all 0
   * - STATUS
     - 1
     - CAPTURE
     - a record is being received, or its samples are still in the de-ramp unit. Rises at edge ``e + 1`` for a start accepted at edge ``e``. Falls 10 cycles after the record's 1,024th sample, or 9 cycles after the last sample taken from an abandoned record, unless the unit takes a sample of another record by then. A record abandoned by a CTRL write committing at edge ``c`` lowers it no earlier than ``c + 1``.
   * - STATUS
     - 2
     - ENGINE
     - a record is in the engine, from its take until its last range bins have passed to the peak unit. Rises at the take, edge ``T``, which is ``e + 11`` for a record whose 1,024th sample is at edge ``e`` while the engine is idle, and otherwise one cycle after ENGINE falls for the record before it. Falls at ``T + 8,817 + S``, where ``S`` (0 to 57) counts the record-buffer writes that meet the engine's first-stage reads, or later while a list waits for ``pk_ready`` (section Peak stream). The list's first word appears 32 to 96 cycles after the fall, and up to 140 cycles after it in the final revision when the list is paired.
   * - STATUS
     - 3
     - PEAK
     - a list is being formed, held or sent. Rises 255 cycles before ENGINE falls for the list's record, and falls at the edge at which the list's last word is taken.
   * - STATUS
     - 5:4
     - HALF_BUSY
     - bit 4 for half 0 and bit 5 for half 1. Rises at edge ``e + 1`` for a start accepted at edge ``e``. Falls at the half's release (section Sample stream), or at edge ``e + 1`` or ``c + 1`` for a record abandoned by a start at edge ``e`` or by a CTRL write committing at edge ``c``. It stays high when the abandoning start takes the same half.
   * - THRESHOLD
     - 11:0
     - FACTOR
     - noise-floor factor with 4 fraction bits (0x040 is 4.0)
   * - IRQ_STATUS, IRQ_ENABLE
     - 0
     - LIST
     - a list's last word was taken
   * - IRQ_STATUS, IRQ_ENABLE
     - 1
     - DROP
     - a record start was dropped, a record was abandoned or a stray sample came
   * - IRQ_STATUS, IRQ_ENABLE
     - 2
     - EMPTY
     - a list with ``EMPTY`` set was taken (from release 1.3)
   * - RECORDS, DROPPED, SHORT, STRAY
     - 15:0
     - COUNT
     - event count, wrapping at 16 bits

The ID register tells apart the revisions and the releases that change what software
sees. Releases 1.1 and 1.2 share their values, and so does the base of releases 1.0 to
1.2.

.. list-table::
   :header-rows: 1

   * - release
     - base
     - final
   * - 1.0
     - 0x4B420001
     - 0x4B420002
   * - 1.1 and 1.2
     - 0x4B420001
     - 0x4B420003
   * - 1.3
     - 0x4B420005
     - 0x4B420007

Release 1.3 sets ID bit 2 and changes no other ID bit. Bit 2 is set exactly where
IRQ_STATUS and IRQ_ENABLE have the EMPTY bit. In an earlier release bit 2 of both
registers reads as 0 and ignores writes, so software that reads ID bit 2 as 0 must find
empty records by reading the lists.

EMPTY is set whatever IRQ_ENABLE holds, as LIST and DROP are, so software written for an
earlier release reads IRQ_STATUS bit 2 set after an empty list. Such software must mask
the bits it does not know, or clear IRQ_STATUS by writing back the value it read. A
handler that waits for IRQ_STATUS to read 0 and clears only bits 1:0 never ends once an
empty list has come. Software that writes 1 to bits it does not know (IRQ_ENABLE =
0xFFFFFFFF, say) enables EMPTY and reads IRQ_ENABLE back as 0x7. With IRQ_ENABLE bit 2
at 0, EMPTY never raises ``irq``. Software written for an earlier release reads the new
IDs as unknown values unless it masks ID bit 2.

Bits not listed read as 0 and ignore writes. A field is written only where the strobe of
its byte is set. Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it. The
counters are not cleared by reading and ignore writes. ``irq`` follows
``IRQ_STATUS & IRQ_ENABLE`` over bits 2:0 at the next ``aclk`` edge. All three bits
reset to 0.

The events are counted, and their IRQ_STATUS bit is set, at these edges:

.. list-table::
   :header-rows: 1

   * - event
     - counter
     - bit
     - edge
   * - record start dropped, sample at edge ``e``
     - DROPPED
     - DROP
     - ``e + 2``
   * - record abandoned by a start at edge ``e``
     - SHORT
     - DROP
     - ``e + 2``
   * - record abandoned by a CTRL write that commits at edge ``c``
     - SHORT
     - DROP
     - ``c + 2``
   * - stray sample at edge ``e``
     - STRAY
     - DROP
     - ``e + 2``
   * - last word of a list taken at edge ``p``
     - RECORDS
     - LIST, and EMPTY as well when the word has ``EMPTY`` set
     - ``p + 1``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write's last handshake and a read's address handshake at the same ``aclk`` edge
     - The write is passed first. A read of the same register or table entry returns the written value.
   * - a read's address handshake before a write's last handshake
     - The read is passed first and returns the old value. The write's missing handshake waits until the read's ``s_axi_rvalid`` rises.
   * - a read accepted while an earlier write is still in the core
     - The read is passed one ``aclk`` cycle after the write's ``s_axi_bvalid`` rises, and returns the written value.
   * - a table access while ``CTRL.ENABLE`` = 1 or ``STATUS.IDLE`` = 0
     - SLVERR, and nothing changes. The de-ramp unit and the engine use the tables only while a record is in the block, so an accepted table access does not meet them.
   * - a CTRL write that sets ENABLE, committing at edge ``c``
     - A start at edge ``c`` or later is accepted if a half is free. A start before ``c`` is dropped.
   * - a CTRL write that clears ENABLE, committing at edge ``c``
     - A start at edge ``c`` or later is dropped. A record whose 1,024th sample is at edge ``c`` or later is abandoned. A record whose 1,024th sample came before ``c`` is processed and its list sent.
   * - a THRESHOLD write while records are in the block
     - The peak unit reads THRESHOLD once for each record, when it forms the noise floor after the record's last range bins. A write committed while the record is in the engine applies to it, and a write committed after the first word of its list has appeared does not. In between, the outcome depends on the cycle, so write THRESHOLD while the block is disabled and idle when each record must use a known value.
   * - a register read at the edge of an event
     - The read returns the counts and bits held just before its commit edge. An event counted at the commit edge shows in the next read.
   * - an IRQ_STATUS bit set at the commit edge of a write that clears it
     - The bit stays set. A bit set before the commit edge is cleared.
   * - an empty list's word taken at edge ``p`` and an IRQ_STATUS access
     - EMPTY and LIST are set at ``p + 1``. A read committing at ``p + 1`` or earlier returns them as they were, and one committing at ``p + 2`` or later returns them set. A write of 1 to EMPTY committing at ``p + 1`` leaves it set, and one committing at ``p + 2`` or later clears it. A write of 0 leaves it.
   * - an IRQ_STATUS or IRQ_ENABLE write and ``irq``
     - ``irq`` takes the new level at the ``aclk`` edge at which the write's ``s_axi_bvalid`` rises, unless an event sets a bit again.
   * - a record start while a list waits for ``pk_ready``
     - The start is accepted while a half is free (section Peak stream).
   * - samples while ``CTRL.ENABLE`` = 0
     - Starts are dropped, the rest of a dropped record is discarded and other samples are stray (section Sample stream). These samples do not read a table, so a table access can run while they arrive.
   * - a reset of one domain during an access, a record or a list
     - As given in section Resets.

Resets
------

Each reset is synchronous to its own clock and is registered at the port. A reset of one
domain leaves the other domain's registers unchanged, and SRAM contents are kept by both.

In the first table ``rst_n`` is sampled low at edge ``t`` and first sampled high again at
edge ``u``.

.. list-table:: Core reset alone
   :header-rows: 1

   * - what
     - outcome
   * - core registers
     - take their reset values at edges ``t + 3`` to ``u + 2``
   * - sample stream
     - Samples at edges ``t + 1`` to ``u + 2`` are ignored, and the records, lists and counts of earlier samples are cleared. The first sample seen is the one at edge ``u + 3``. Because ``CTRL.ENABLE`` is 0 after the reset, a start there is dropped and any other sample is stray.
   * - peak stream
     - A word can be taken up to edge ``t + 3``, and ``pk_valid`` is low from edge ``t + 3`` until the first list after the reset. The list being sent ends without ``pk_last``, and the lists of the other records in the block are lost.
   * - IRQ_STATUS and IRQ_ENABLE
     - All bits are 0 from edge ``t + 3``. A list whose last word is taken at edge ``t + 3`` or earlier sets no bit and no count that outlasts the reset, and this holds for an empty list as for any other. An empty list's word not taken by edge ``t + 3`` is lost with its event.
   * - ``irq``
     - low from the first ``aclk`` edge after ``t + 3``. Until then it follows ``IRQ_STATUS & IRQ_ENABLE`` as usual, so an event or a write before edge ``t + 3`` can give one short pulse.
   * - AXI readies
     - Driven low at the first ``aclk`` edge after ``t``, so a handshake can still complete at that edge. They are driven high again at the first ``aclk`` edge after ``u + 2``, and an access can be taken from the next ``aclk`` edge.
   * - access passed to the core at or before edge ``t``
     - Carried out. Its response is the usual one if it appears at or before edge ``t``, and otherwise SLVERR (read data 0) at the first ``aclk`` edge after ``t``. A register write is then undone by the reset, and a table write stays in the table.
   * - access accepted but not passed to the core by edge ``t``
     - Answered SLVERR (read data 0) at the first ``aclk`` edge after ``t``, with no effect. This includes an access whose last handshake is at the first ``aclk`` edge after ``t``. An access whose last handshake is at edge ``t`` is passed at ``t``.
   * - write with only its address or only its data accepted
     - Held. The rest is accepted after the reset, and the write is carried out as usual.

In the second table ``aresetn`` is sampled low at ``aclk`` edge ``t`` and first sampled
high again at ``aclk`` edge ``v``. The master must hold ``s_axi_awvalid``,
``s_axi_wvalid`` and ``s_axi_arvalid`` low while ``aresetn`` is low, as AXI requires.

.. list-table:: AXI reset alone
   :header-rows: 1

   * - what
     - outcome
   * - AXI registers
     - take their reset values at the ``aclk`` edges after ``t`` up to ``v``. The readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from edge ``t``, so no handshake completes at the next ``aclk`` edge, and the other AXI outputs are low from the first ``aclk`` edge after ``t``.
   * - core
     - Processing continues, and registers, counters and tables are unchanged. A list taken while ``aresetn`` is low sets LIST, and EMPTY if the list is empty, as usual.
   * - access passed to the core at or before edge ``t``
     - Carried out. Its response is lost unless its handshake completes by edge ``t``.
   * - access accepted but not passed to the core by edge ``t``
     - Dropped with no effect and no response. This includes a write with only its address or only its data accepted.
   * - AXI readies
     - Driven high again at the first ``aclk`` edge after ``v`` at which the core holds no access from before the reset. An access can be taken from the next ``aclk`` edge.
   * - ``irq``
     - low from the first ``aclk`` edge after ``t``, as the other AXI outputs are, and follows ``IRQ_STATUS & IRQ_ENABLE`` again from the first ``aclk`` edge after ``v``

An access presented in the first cycle in which the readies are high again, and a
sample at edge ``u + 3``, are handled as usual. Because a table write answered SLVERR
across a core reset may have been carried out, software repeats any access answered
SLVERR after a core reset.
