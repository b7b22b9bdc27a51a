Interface
=========

The block has two clocks. Every port but the register port is on ``clk_core``
(1.2 GHz). The register port is on ``clk_reg`` (300 MHz), which is
asynchronous to ``clk_core``. Every port is registered at the pins, so no
output depends combinationally on an input. A transfer on a valid/ready port
takes place at a rising edge of ``clk_core`` where both are high. On the
front-end and credit ports a valid may fall, and its word may change, before
the transfer. The word at the accepting edge is taken.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - Core clock and its reset, asserted low, asynchronous assertion
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1
     - Register port clock and its reset, asserted low
   * - ``fe_alloc_valid``, ``fe_alloc_ready``
     - in, out
     - 1
     - Allocation port handshake (allocation, commit and seal requests)
   * - ``fe_alloc_data``
     - in
     - 64
     - Allocation port request word
   * - ``fe_alloc_result_valid``, ``fe_alloc_result_data``
     - out
     - 1, 32
     - Allocation port result, one cycle wide, no ready
   * - ``fe_lookup_valid``, ``fe_lookup_ready``
     - in, out
     - 1
     - Lookup port handshake
   * - ``fe_lookup_data``
     - in
     - 64
     - Lookup request word
   * - ``fe_lookup_result_valid``, ``fe_lookup_result_data``
     - out
     - 1, 16
     - Lookup result, one cycle wide, no ready
   * - ``axi_ar*``
     - out
     - 
     - AXI4 read address channel: ``arvalid``, ``araddr[63:0]``,
       ``arid[5:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``; and
       ``arready`` in
   * - ``axi_r*``
     - in
     - 
     - AXI4 read data channel: ``rvalid``, ``rdata[255:0]``, ``rid[5:0]``,
       ``rresp[1:0]``, ``rlast``; and ``rready`` out
   * - ``seq_tvalid``, ``seq_tready``
     - out, in
     - 1
     - Stream handshake (AXI4-Stream)
   * - ``seq_tdata``, ``seq_tuser``, ``seq_tlast``
     - out
     - 256, 26, 1
     - Stream beat, its sideband and the last beat of a sector
   * - ``seq_credit_valid``, ``seq_credit_ready``, ``seq_credit_slot``
     - in, out, in
     - 1, 1, 13
     - Program credit of one slot
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - Register port four-phase handshake on ``clk_reg``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - in, in, in, out
     - 1, 16, 32, 32
     - Register access
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 32, 32
     - Scan shift enable, test mode, 32 scan chains. Both held at 0 in
       functional mode

Terms
-----

- An LBA is 36 bits in 4 KiB units. Its tag is ``lba[35:10]``. Its index is
  ``lba[9:0] ^ fold(tag)``, with ``fold(tag) = tag[9:0] ^ tag[19:10] ^
  {4'b0, tag[25:20]}``. The index is ``{set[6:0], bank, slice[1:0]}``.
- A slot is ``{slice[1:0], bank, set[6:0], way[2:0]}``, 13 bits. Its host
  address is ``HMB_BASE + slot * 4096``.
- Each set holds eight ways. A way is FREE, STAGED (holds a sector) or STALE
  (holds a sector that a later write of the same LBA replaced). Each way has
  a rank from 0 to 7 by last allocation. The ranks of a set are always a
  permutation. After reset every way is FREE, its tag is 0 and its rank is
  its way number.
- A unit is a NAND program unit of 48 sectors at offsets 0 to 47, named by a
  5-bit unit number.

Allocation port
---------------

Request word ``fe_alloc_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - ``lba`` (allocation only)
   * - 41:36
     - ``offset``
   * - 46:42
     - ``unit``
   * - 49:48
     - ``kind``: 0 allocation, 1 commit, 2 seal, 3 refused with ORDER
   * - 63:50, 47
     - ignored

Result word ``fe_alloc_result_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - ``slot`` (allocation with status OK, else 0)
   * - 15:13
     - ``status``: 0 OK, 1 FULL, 2 BUSY, 3 ORDER
   * - 21:16
     - ``offset``, as requested
   * - 26:22
     - ``unit``, as requested
   * - 28:27
     - ``kind``, as requested
   * - 31:29
     - 0

Every accepted request gets exactly one result. Results come in request
order. Without contention a result is valid on the sixth rising edge after the
accepting edge, and never later than the eighth.

Allocation
~~~~~~~~~~

An allocation of LBA X names the unit and offset that its sector will take.

- The unit number must be free or open. A free number is opened by an
  allocation at offset 0, when fewer than 16 units are open and fewer than 21
  numbers are in use. Otherwise, and for an allocation at another offset to
  a free number, the result is BUSY and nothing changes. A number is in use
  from its opening until the second ``clk_core`` edge after the transfer of
  the last beat of its walk. An allocation accepted at the first edge after
  that transfer answers BUSY, and from the second it opens the number. A unit
  whose 48 offsets are all allocated is full and no longer counts as open from
  the edge at which the OK result of its 48th allocation is sampled. A number
  in use that is not open (full, sealed, complete, queued or being walked)
  answers BUSY.
- The offset must be the unit's next offset (0 after opening, one more after
  each OK), and no earlier allocation of that unit may still be waiting for
  its result. Otherwise the result is ORDER and nothing changes. The front end
  must send a unit's next allocation or seal only after the result of its
  previous allocation. A result counts as received at the edge at which it is
  sampled, so a request of its unit accepted at that edge finds no allocation
  waiting. Interleaving units keeps the port busy.
- Otherwise the request goes to the set of X. The way taken is the FREE way of
  highest rank. It becomes STAGED with X's tag and rank 0, and ways of lower
  rank than its old rank move up by one. A way of that set that was STAGED
  with X's tag becomes STALE in the same operation. If that older slot is in
  flight (see Delivery), its sector is dropped. The result is OK with the new
  slot, and the unit's next offset advances.
- If the set has no FREE way, the result is FULL and nothing changes. The
  front end retries the same offset later, or seals the unit. Sealing is the
  way out of FULL, because STAGED and STALE ways are freed only by fetch issue
  or credit.

Commit
~~~~~~

A commit names a unit and an offset whose sector data the front end has
finished writing to host memory. It is OK when the unit is open, full or
sealed and fewer commits than OK allocations have been counted, and ORDER
otherwise. The
block counts commits; it does not check which offset each names. The front
end commits each allocated offset exactly once.

Seal
~~~~

A seal closes an open unit that has no allocation waiting for its result.
It is OK then, and ORDER otherwise. A sealed unit takes no more allocations
(BUSY). Its offsets that were never allocated are delivered void.

A unit is complete, and is queued for fetch, when all 48 offsets are allocated
and committed, or when it is sealed and every allocated offset is committed.
Units are walked in the order in which they became complete.

Lookup port
-----------

The request word holds the LBA in ``fe_lookup_data[35:0]``; other bits are
ignored. The result has ``hit`` in bit 15 and the slot in bits 12:0 (0 on a
miss), and bits 14:13 are 0. A lookup hits only a STAGED way holding the
LBA's tag. Results come in request order, valid on the sixth edge after
acceptance without contention and never later than the eighth.

Requests on one set
~~~~~~~~~~~~~~~~~~~

Every directory event is one operation of the set's bank pipeline, and two
events on one set take effect in the order in which that pipeline takes them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Allocation and lookup of one LBA accepted in one cycle
     - The allocation takes effect first. The lookup hits the new slot (or,
       after FULL, the old one).
   * - Allocation and lookup in one cycle, same slice and bank
     - The allocation goes first. The lookup waits in the block and goes
       ahead of later requests. The readys may fall for a cycle after it; at
       which edges is free. Both results keep their port's order. The
       lookup's result may come up to two cycles later than without the
       conflict.
   * - Lookup accepted before or after an allocation of the same LBA, in
       different cycles
     - The lookup sees the directory as the ports' order gives it.
   * - Overwrite of X against the fetch issue of X's older slot
     - Order free. Either the fetch issue finds the older slot STALE and the
       sector is delivered void, or the fetch issue comes first and the
       overwrite drops the in-flight sector (see Delivery). Either way the new
       sector is delivered with its own unit.
   * - Overwrite of X against the start of delivery of X's older sector
     - Order free. Either the sector is delivered void, or it is delivered
       whole and its credit frees it.
   * - Credit of slot S against an allocation into S's set
     - Order free. The allocation takes the FREE way of highest rank as the
       pipeline sees the set, so it may or may not get S, or be FULL. A credit
       takes effect on its set at most 181 cycles after its transfer.
   * - Commit or seal against the walk
     - A unit is walked only once complete, so the walk never meets a commit
       or seal of its own unit. Commits and seals of other units go on.

Delivery
--------

Fetch
~~~~~

The block walks the head unit's offsets in order. For each allocated offset
it issues a fetch of the slot to the slice.

- A STAGED slot is now in flight. The block issues eight AXI4 reads of 512
  bytes for it, in address order, one read per tag.
- A STALE slot becomes FREE and the sector is delivered void, with its slot.
- An offset that a sealed unit never allocated is delivered void, with slot 0.

Each read has ``araddr = HMB_BASE + slot * 4096 + 512 * n`` for read ``n`` of
the sector, ``arlen = 15``, ``arsize = 5``, ``arburst = INCR`` and ``arid`` =
its tag. Tags 0 to 63 are handed out in ring order and each owns 16 beats of
the reorder buffer. The first tag after a core reset is 0. A void sector
takes one tag and issues no read. Tags that a dropped sector takes beyond
those of its issued reads are free in number.

``axi_rready`` is high outside reset whenever every reorder-buffer bank can
take another beat. Read data may interleave between IDs beat by beat. A beat
whose ID is not outstanding is dropped and counted. A response of SLVERR or
DECERR sets the error bit on that sector's beats from the failing beat's
position through its last beat, and is counted.

Stream
~~~~~~

Sectors are sent in walk order, one unit after another, offsets in order. A
whole sector is 128 beats of 256 bits carrying the 4 KiB from the slot's host
address in ascending order, ``seq_tlast`` on beat 127. A void sector is one
beat with ``tdata`` 0, the void bit set and ``seq_tlast``. A void beat has
the error bit clear.

``seq_tuser`` = ``{slot[12:0], error, void, unit[4:0], offset[5:0]}``
(bits 25:13 slot, 12 error, 11 void, 10:6 unit, 5:0 offset). Every field
but ``error`` is the same on every beat of a sector.

The block can send one beat per cycle while ``seq_tready`` is high and data
is in the reorder buffer. ``seq_tvalid`` stays high until the beat is taken,
with its data unchanged.

Drop
~~~~

A slot is in flight from its fetch issue until its credit or release. When an
allocation overwrites an in-flight sector:

- before its first beat has been sent, the sector turns void. Its reads not
  yet issued are not issued, returned data is discarded, a void beat is sent
  in its place with its slot, and the block releases the slot itself when it
  issues the void beat;
- after its first beat, the sector is sent whole and its credit frees it.

An overwrite accepted at least 9 edges before the old sector's first beat is
read turns it void, and ``axi_arvalid`` rises for no read of that sector later
than the 8th edge after the overwrite's acceptance. The release of a dropped
slot takes effect on its set at most 64 cycles after its void beat is issued.

Credits
~~~~~~~

The sequencer returns the slot of each whole sector (void sectors get no
credit) once that sector is programmed. The slot's way becomes FREE and it is
no longer in flight. A credit for a slot that is not in flight is counted and
dropped. ``seq_credit_ready`` is low during reset and while the credit queue
is full.

A sector delivered with the error bit is not programmed. The sequencer reports
its slot to firmware and withholds its credit until firmware has staged that
LBA again, then returns the credit. Until then the slot stays in flight and
keeps its tracker entry. When the allocation that stages the LBA again is
answered FULL or BUSY, its set, or every tracker entry of a slice while all
numbers are in use, may be held by errored sectors alone, whose credits are
all withheld. Firmware then reads the errored slots' data from host memory
itself and returns their credits, so that the set or the slice can drain.

Throughput
~~~~~~~~~~

Each slice accepts two directory operations a cycle when they fall in
different banks, so the two request ports together take two requests a cycle.
The stream sustains the link's 16 GB/s. Outside reset and the clear,
``fe_lookup_ready`` is low at most 5 cycles in a row, ``fe_alloc_ready`` at
most 24, ``axi_rready`` at most 2 and ``seq_credit_ready`` at most 38.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The CPU raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block performs
the access on ``clk_core`` and raises ``reg_ack``, with ``reg_rdata`` valid
and stable while ``reg_ack`` is high. The CPU then lowers ``reg_req``, and the
block lowers ``reg_ack``. A new access starts only after ``reg_ack`` is low.
Addresses are byte addresses of 32-bit registers. Reads of unmapped addresses
return 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x48574300
     - Block identity
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 ``FETCH_ENABLE``: when 0 the walk issues no new fetch; other
       bits read 0
   * - 0x0008
     - ``HMB_BASE_LO``
     - RW
     - 0
     - Bits 31:12 of the host region's base; bits 11:0 read 0
   * - 0x000C
     - ``HMB_BASE_HI``
     - RW
     - 0
     - Bits 63:32 of the base
   * - 0x0010
     - ``STATUS``
     - RO
     - 
     - Bit 0 ready (reset and directory clear are over), bits 12:8 open
       units, bits 22:16 tags in use. Other bits read 0
   * - 0x0020
     - ``CREDIT_UNEXPECTED``
     - RC
     - 0
     - Credits for slots not in flight
   * - 0x0024
     - ``READ_UNEXPECTED``
     - RC
     - 0
     - Read beats whose ID was not outstanding
   * - 0x0028
     - ``READ_ERRORS``
     - RC
     - 0
     - Read responses of SLVERR or DECERR (one per failing beat)
   * - 0x002C
     - ``FULL_RESULTS``
     - RC
     - 0
     - Allocations answered FULL
   * - 0x0030
     - ``BUSY_RESULTS``
     - RC
     - 0
     - Requests answered BUSY
   * - 0x0034
     - ``ORDER_RESULTS``
     - RC
     - 0
     - Requests answered ORDER
   * - 0x0038
     - ``DROPPED_SECTORS``
     - RC
     - 0
     - Sectors turned void by a drop
   * - 0x003C
     - ``SECTORS_SENT``
     - RC
     - 0
     - Sectors sent on the stream, void ones included

Counters are 32 bits and stop at their maximum. RC means read, and cleared by
a write of any value.

Resets
------

``rst_core_n`` is asserted asynchronously and released through a
synchronizer. It takes effect at the reset's first edge, the first rising
edge of ``clk_core`` after the assertion or the next one when the assertion
falls in its setup window (*Specification*, Clocks, resets and modes), and
must be held low for at least 8 ``clk_core`` cycles. A transfer may still
take place at that edge. After it, until the directory has been cleared after
the release (128 cycles), no core port accepts a transfer:
``fe_alloc_ready``, ``fe_lookup_ready``, ``axi_rready`` and
``seq_credit_ready`` are low, ``axi_arvalid``, ``seq_tvalid`` and both result
valids are low, and the register port withholds ``reg_ack``. A result not yet
shown at that edge is not given. An access that the core side performed
before that edge is still acknowledged, and ``reg_ack`` stays high until
``reg_req`` falls. A write so performed is cleared by the reset. Which of the
two happens to a request raised in the last two ``clk_reg`` cycles before the
assertion is free. Every unit, tag, tracker entry and counter is cleared and
the registers return to their reset values. The ports open at the 135th
``clk_core`` edge after the first edge at which ``rst_core_n`` is high, the
first edge at which they can take a transfer. The first cycle in which
``fe_alloc_ready`` is high ends the reset for the front end.

The link controller and the sequencers are reset with the block's core, or
cancel every read and credit issued before the reset, before ``rst_core_n`` is
released. A read beat or credit from before the reset would otherwise be taken
for a new one.

``rst_reg_n`` alone resets the register port's ``clk_reg`` side and ends any
access in progress: ``reg_ack`` is low from the first ``clk_reg`` edge after
the assertion until the release. ``reg_req`` must be low while ``rst_reg_n``
is asserted, and ``rst_reg_n`` must be held for at least two ``clk_reg``
cycles. The core side finishes its half of the
handshake, so a write whose request had reached the core side takes effect
and one that had not is lost. Which of the two happens to a request raised in
the last two cycles before the reset is free.

Front-end rules
---------------

The block tracks slots; the front end owns host memory. Two rules keep the
front end from using a slot's data at the wrong time:

- A host read that hits a slot whose commit has not yet been sent waits for
  that commit, since the slot still holds the previous occupant's data until
  then.
- The front end writes a newly allocated slot only after its earlier reads of
  that slot have finished. A lookup hit does not keep the slot from being
  freed by its credit and allocated again.
