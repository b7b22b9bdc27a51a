Specification
=============

The write coalescer tracks each 4 KiB sector that the controller stages in a
32 MiB region of host memory, and fetches the sectors back in NAND
program-unit order for the channel sequencers. The region holds 8,192 slots
(4 slices x 2 banks x 128 sets x 8 ways). Four identical slices each own a
quarter of the LBA hash space and hold the slot directory and the in-flight
tracker for that quarter. The top holds request distribution and result
collection, the fetch scheduler with the unit and offset tables, the 64-tag
reorder tracker, the 32 KiB reorder buffer, the stream output and the register
port.

Ports, request and result words, the outcome of requests that meet, the
registers and the resets are specified in *Interface* and are not repeated
here.

At the link's 16 GB/s a 4 KiB sector takes 256 ns, or 307 cycles of
``clk_core``, and a 32-byte beat takes 2.4 cycles. Full load is therefore
light for the directory, and the design is sized for latency and bursts
rather than sustained directory work.

Slot model
----------

An LBA hashes to an index ``{set[6:0], bank, slice[1:0]}`` with the slice in
the low bits, so consecutive LBAs rotate over the four slices and then the two
banks. A sequential unit of 48 sectors puts 12 in each slice and 6 in each
bank. A slot is ``{slice, bank, set, way}`` (13 bits) and a way is 32 bits:
tag[25:0], state[2:0] and age[2:0].

A way is FREE, STAGED or STALE. Its age is its rank 0 to 7 within its set by
last allocation, and the ranks of a set are always a permutation. The victim
of an allocation is the FREE way of highest rank. Whether a slot is in flight
(between its fetch issue and its credit or release) is held by the tracker
alone, not in the way.

.. list-table:: Lifecycle of a slot
   :header-rows: 1
   :widths: 30 38 32

   * - Event
     - Directory
     - Tracker
   * - Allocation of LBA X
     - FREE way of highest rank becomes STAGED with X's tag and rank 0. A
       STAGED way holding X becomes STALE in the same operation.
     - The live entry of X, if any, gets its drop bit
   * - Allocation, no FREE way
     - Unchanged, result FULL
     - Unchanged
   * - Commit, seal
     - Not sent to the slice (the unit table counts commits)
     - Unchanged
   * - Fetch issue of a STAGED slot
     - Unchanged
     - Entry inserted
   * - Fetch issue of a STALE slot
     - Way becomes FREE
     - No entry, the sector is delivered void
   * - Release after a drop before the first beat
     - Way (STALE) becomes FREE
     - Entry freed
   * - Program credit
     - Way becomes FREE
     - Entry freed
   * - Lookup of LBA X
     - Unchanged, hit only on a STAGED way
     - Unchanged

A credit or release whose slot has no tracker entry changes nothing and is
answered as not found. Each directory event is one operation of one bank
pipeline, so two events on one set take effect in the order in which the
pipeline accepts them.

A set whose ways are all STAGED or STALE frees them only at fetch issue or
credit. Sealing a partly filled unit is therefore the way out of FULL.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Level
     - Unit
     - Storage
   * - ``hwc_slice`` (x4, ``u_slice0`` to ``u_slice3``)
     - Two bank pipelines (accept, way compare, victim choice, same-set
       forwarding)
     - Per bank four ``fakeregfile_128x64`` (1R1W), one 256-bit set per row
   * -
     - In-flight tracker, ``TRACKER_ENTRIES`` entries, two search ports
     - Flip-flops
   * -
     - Directory clear after reset, slice clock gate
     -
   * - ``hwc`` (top)
     - Front-end ports, hash, skid buffer, request distribution, result
       collection, unit table, internal operation dispatch
     -
   * -
     - Fetch scheduler with the unit queue, offset table with row assembly
       and write queue
     - One ``fakeram_256x64``
   * -
     - Reorder tracker, 64 tags, one per AXI ID, and the drop intake
     - Flip-flops
   * -
     - Reorder buffer, 4 banks of 256 bits
     - Eight ``fakeram_256x128``
   * -
     - Stream output with its output queue, credit intake, internal
       operation arbiter
     -
   * -
     - Register port, clock-domain crossing, register file, reset tree
     -

SRAMs, clock gates and synchronizers sit behind wrappers in ``rtl/lib``. The
three macros have behavioural models written for this block (``macros/``),
with the LEF pin names and plain writes, because the kit's models OR each
write into the old row.

``TRACKER_ENTRIES`` is the sizing parameter, accepted from 48 to 144 and
chosen to bring a slice nearest 70,000 cells. Trial synthesis of the slice
gives 20,206 cells at 48 entries, 39,196 at 128 and 42,822 at 144 (*Runs*,
Synthesis). The 70,000 cells of the plan were an overestimate, so the
parameter is set to 144, the value in the accepted range nearest them.

The floor of 48 is also a floor for correctness. The walk keeps offset order,
and a unit is programmed and its credits returned only after all 48 of its
sectors are delivered. A unit whose 48 sectors fall in one slice must
therefore fit that slice's tracker, or the walk stalls with no credit to
release it. Sectors held for errors (see Credits) take entries from the same
pool, so 144 leaves room above that floor.

With entries spread evenly, 4 x 144 = 576 slots can await program. At one
sector per 256 ns this covers about 147 us from fetch issue to credit before
the walk stalls. The peak rate does not depend on the value.

Directory pipeline
------------------

Each bank pipeline accepts one operation a cycle: an allocation, lookup,
fetch issue, credit or release. A slice therefore takes two front-end
operations a cycle when they fall in different banks. Without contention a
result reaches the port 6 edges after acceptance, against the limit of 8.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Edge
     - Register
     - Action
   * - 0
     - Top port register (south strip)
     - Request taken at the pins, LBA hashed on its way into the register
   * - 1
     - Slice input register
     - Request arrives with its valid, which opens the input register's own
       clock gate
   * - 2
     - SRAM address, tracker key
     - Read address captured by the SRAMs, search key loaded into the
       tracker's own key registers (first edge of the slice's root gate)
   * - 3
     - Way register, first match register
     - SRAM row with its ranks decoded, through the forwarding mux, and the
       tracker's match vector
   * - 4
     - Forwarding register, second match register
     - Compare, victim choice, rank update, match corrected by the update one
       operation ahead
   * - 5
     - Slice output register, write-pending register
     - Ranks re-encoded and the SRAM write lands, tracker updated, result and
       messages to the top
   * - 6
     - Top result register
     - Result on ``fe_alloc_result_*`` or ``fe_lookup_result_*``

The one-cycle loop runs from the forwarding register and the way register
through the forwarding mux, the eight 26-bit tag compares, victim choice and
the rank update back to the forwarding register. It holds no other logic.
Inside the pipeline a rank is a 7-bit thermometer code, decoded ahead of the
way register and re-encoded for the SRAM write. Moving a rank up is then a
shift, and a way is the victim when it is FREE and no FREE way ranks above
it, so no comparator tree sits in the loop.

Forwarding covers the three operations ahead on the same set:

- One cycle ahead, the loop takes the forwarding register in place of the way
  register.
- Two cycles ahead, the read was captured before the write landed. The
  forwarding register is muxed into the way register's input.
- Three cycles ahead, the read is captured on the edge where the write lands
  and returns old data. The write-pending register, a copy of the forwarding
  register taken at edge 5, is muxed in the same way.

The nearest match wins, and the muxes ahead of the way register stay off the
loop. The forwarding and write-pending registers hold the set after every
operation, lookups and FULL allocations included, so each mux needs only a set
compare. An operation four cycles behind reads the written row from the SRAM.
A placed allocation writes the whole set. A fetch of a STALE way, a credit and
a release write only the SRAM that holds their way (two ways to an SRAM).

Results of requests decided in the top (commit, seal, BUSY, ORDER) pass
through a delay line matched to the pipeline, so results of the allocation
port keep request order at a fixed latency.

In-flight tracker
-----------------

An entry holds a key (bank, set and tag, 34 bits, which with the slice give
back the whole LBA), the way, a valid bit and a drop bit. The tracker has two
search ports, one for each bank pipeline, and each port has its own key
registers beside the entries, loaded only by searches. Keys are registered at
edge 2, the match vector at edges 3 and 4, and updates are written at edge 5.

- An allocation searches by LBA in parallel with its directory read. A match
  sets the entry's drop bit and sends a drop message to the top. The message
  names the way that the allocation turns from STAGED to STALE, which is the
  way of the live entry.
- Entries whose drop bit is set are left out of the LBA search and its bypass.
  At most one entry per LBA is then live, because each later allocation of
  that LBA drops the live one before a new slot of it can be fetched, and the
  one-hot readout of a match does not OR two slots.
- A credit and a release search by slot. Dropped entries take part in these
  searches, so a credit or release still frees them. A fetch issue does not
  search, because the scheduler fetches only slots that are not in flight.
- An insert takes the lowest free entry on bank 0's port and the highest on
  bank 1's. Two inserts in one cycle then take different entries whenever the
  top has reserved two.

An update lands three edges after its operation's key is registered, so each
search is corrected against the updates of the two operations ahead of it in
its own pipeline: the one two ahead at the first match register and the one
ahead at the second. The key holds the bank, so the other bank's updates can
never change a match and are not compared. Inserts add matches, and drops
(for LBA searches) and frees remove them, so an insert one cycle earlier is
not missed. The key fans out to 144 entries on each port, and the key and
match registers sit beside the entries to keep that fan-out inside one stage.

Internal operations and dispatch
--------------------------------

Fetch issue, credit and release come from the top and enter the slice on its
north edge. An arbiter in the band grants fetch issues, credits and releases
in turn to the dispatch, which holds one operation at a time. The top owns
the bank schedule, and the slice runs each operation in the cycle it
arrives.

- A front-end request accepted at the pins is not delayed inside the slice. It
  takes its bank in the distribution cycle.
- The held internal operation goes in any distribution cycle in which no
  front-end request claims its bank. An allocation claims its bank whether or
  not the unit table lets it through, which keeps the table off this path.
- Once the operation has waited 7 cycles, the dispatch lowers
  ``fe_alloc_ready`` and ``fe_lookup_ready`` until it has gone. The readys
  are registered, so the ports close after it has waited 8 cycles. After the
  last open edge the bank can be claimed for 3 more cycles, by a lookup held
  in the skid buffer and then by the allocation and the lookup of a pair taken
  at that edge (next item), so the operation waits at most 11 cycles.
- An allocation and a lookup bound for one bank, in the port registers in one
  cycle while the skid buffer is empty, are a conflict, found in the top after
  the hash from the allocation's kind and bank alone. The allocation goes
  first. The lookup waits one cycle in the skid buffer and goes ahead of later
  requests, and internal operations yield to it. Both readys fall for the
  cycle after the conflict. A pair taken while the skid buffer holds a lookup
  is no conflict in that cycle: its lookup waits in its port register behind
  the skid buffer's, and its allocation waits with it when bound for the skid
  buffer's bank. In the next cycle the pair is a conflict if its allocation is
  still there and bound for its lookup's bank, so the readys fall a cycle
  later than for a first conflict, or not at all.

An operation therefore holds the dispatch for at most 13 cycles. It is taken
at one edge, goes at most 12 edges later, and the next is taken at the edge
after it goes. The arbiter's register is loaded at each take, so it holds at
most one operation ahead of the dispatch. This gives the bounds of
*Interface*:

- A credit waits behind at most 3 others in the credit intake (Credits).
  Round robin grants at most a release and a fetch issue ahead of each
  credit, so at most 11 operations are granted after the credit's transfer
  and before it, besides the operations held by the dispatch and by the
  arbiter's register. The credit is taken at most 13 x 13 = 169 edges after
  its transfer and enters its bank pipeline at most 12 edges later, at 181.
  Every later operation on its set, an allocation accepted at the pins at
  that edge included, sees its way FREE.
- A release is loaded into the arbiter's release register at the edge at
  which stream control issues its void beat. At most a credit and a fetch
  issue are granted before it, besides the dispatch's and the register's
  operations, so it is taken at most 4 x 13 = 52 edges later and enters its
  bank pipeline at most 64 edges after the void beat's issue.
- ``int_starved`` is high from the 8th cycle of waiting until the operation
  goes, at most the 8th to the 12th cycle, and the registered readys are low
  one cycle later, for at most 5 cycles. A conflict lowers them for one cycle,
  and no two conflicts fall in consecutive cycles, since each needs an empty
  skid buffer. A conflict in the 7th cycle of waiting closes the ports an edge
  early, so the bank's last claim and the operation come a cycle sooner and
  the run stays within 5 cycles. A pair leaves the port registers within the
  two cycles after the edge that takes it, and none is taken while the readys
  are low, so a conflict in the run's last cycle needs the operation to have
  gone by its 9th cycle, and that run is shorter. ``fe_lookup_ready`` is therefore low at
  most 5 cycles in a row.

These bounds take every operation ahead at its longest wait, which cannot
happen twice in a row, because the operation after a starved one finds its
bank free. They are therefore not tight.

Results keep request order on each port. The rate of two requests a cycle
and the 6-edge latency hold for requests in different banks. Internal
operations are rare at full load (a fetch issue and a credit or release per
sector, so two per 307 cycles), and a forced cycle costs the front end one
request slot.

Unit table and offset table
---------------------------

Unit numbers are 5 bits. Up to 16 units are open, and up to 5 more are filled
or sealed and waiting for commits, queued, or being walked, so at most 21
numbers are in use. The five beyond 16 cover a unit being walked (about 12 us
for 48 sectors at 16 GB/s) and those complete behind it. The unit table holds
per number (32 entries in flip-flops) an in-use bit, an open bit, the next
offset (which counts the OK allocations), the count of commits and an
allocation-in-flight bit. Each unit's part of the dispatch decision (its
next offset and in-flight bit against the request's offset) is registered as
one bit per unit, and after the port register the one-hot unit number picks
its bit with one level of logic.

.. list-table:: Unit states
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - FREE
     - Not in use. An allocation at offset 0 opens it when fewer than 16 units
       are open and fewer than 21 numbers are in use.
   * - OPEN
     - Takes allocations at its next offset, commits and a seal
   * - FILLED
     - All 48 offsets allocated, waiting for commits. Counts toward the 21, not
       the 16.
   * - SEALED
     - Sealed, waiting for commits of its allocated offsets
   * - QUEUED
     - Complete and in the walk queue
   * - WALKING
     - Being walked. The number is FREE again from the second edge after the
       transfer of its walk's last beat (the stream's ``unit_free_valid``
       register, then the table's ``free_valid_q``).

A unit is complete when it is FILLED and 48 commits are counted, or SEALED
with as many commits as OK allocations. A unit sealed with no OK allocation is
complete at once and delivers 48 void beats. We count commits rather than
record which offsets they name, which keeps the table to two counters per
unit. The front end commits each allocated offset once.

The table checks a request in the cycle after its acceptance and writes its
updates at the next edge, so a request sees every update of the edge that
accepted it. An allocation's result updates the table from the top result
register (``alloc_result_q``) at the edge at which the front end samples it,
so a request accepted at that edge finds the unit's allocation no longer
waiting and, after the 48th OK, the unit full.

A unit's next allocation or seal is sent only after the previous allocation's
result. The block answers ORDER to an offset that is not the unit's next, and
to an allocation or seal of a unit with an allocation still in flight. A FULL
result cannot then be overtaken by a later offset of its unit.

The offset table holds each offset's slot in the low 13 bits of a 16-bit lane,
four lanes to a row and 12 rows to a unit. The 21 numbers in use need 252 of
the macro's 256 rows. Because there are 32 numbers and 21 row blocks, a unit
takes a row block from a free list when its offset 0 is placed and returns it
when its walk ends.

The ``fakeram_256x64`` is single-port with no bit mask, so rows are not
updated by read-modify-write. Each row block has row-assembly registers for
the first three entries of its open row. The fourth entry completes the row,
which is written whole, and a unit that becomes complete with a partial row
has that row written then (entries past its count are never read). Full rows
wait for the port in a write queue of 11 entries. Writes go before reads, and
a row read waits while rows are queued, so it always sees a queued unit's last
row. The table sees a quarter of an access per allocation and per walked
offset.

``fe_alloc_ready`` is held low unless at least 9 queue entries are free. An
allocation's entry is registered where it enters the band, beside the slice's
north edge, and reaches the table 7 edges after acceptance. Both the headroom
and the ready are registered, so at most 9 allocations are in flight when the
headroom falls. Each completes at most one row. Two more entries cover the
rows already on their way from the assembly registers to the queue. The queue
drains a row in every cycle in which it holds one, so its 11 entries do not
overflow.

The headroom returns once the queue holds at most 2 rows. After
``fe_alloc_ready`` falls, the last row of an allocation taken before reaches
the queue 8 edges after that allocation's acceptance (9 when it waited behind
the skid buffer), and a flush comes 3 edges after a commit or seal. From at
most 11 entries the queue is down to 2 nine edges later, when the headroom
returns, and the registered ready rises at the next edge, so the port stays
closed for at most 19 cycles. A starved internal operation can keep it
closed for 5 cycles beyond that (Internal operations and dispatch), so
``fe_alloc_ready`` is low at most 24 cycles in a row.

Fetch and delivery
------------------

Walk
~~~~

Complete units are walked in the order in which they became complete. They
wait in a queue of 21 entries in the scheduler, which the walk reads at its
own position and delivery at another, so an entry is reused only after its
unit's last sector has left. The scheduler walks the head unit's offsets in
order, reading one table row per four offsets. Offsets at or above a sealed
unit's allocation count are void with slot 0 and are not read from the table.

For each allocated offset the scheduler sends a fetch issue to the owning
slice and waits for its result. The top keeps a count of reserved tracker
entries per slice, reserved when the fetch issue is granted and returned when
a credit or release frees the entry (or when the fetch finds no STAGED slot).
A slice with no free entry stalls the whole walk, because the walk keeps
offset order.

A STAGED slot gets eight 512-byte reads in address order (ARLEN 15, ARSIZE 5,
INCR), one tag per read, taken as tags free. A void sector takes one tag and
no read. ``CONTROL.FETCH_ENABLE`` at 0 stops new fetch issues. The read
address register is loaded only when empty, which keeps ``axi_arready`` off
the tag take, so reads leave at most one every two cycles. Eight reads in 16
cycles stay far ahead of the sector's 128 beats. The base register is copied
and the sector's address summed before its first read.

Tags and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~

Tags 0 to 63 are handed out and delivered in ring order, and each owns 16
beats of the reorder buffer. Beat b of tag t lies in bank ``b[1:0]``, row
``{t, b[3:2]}``, and each bank is two ``fakeram_256x128`` side by side.

64 tags of 512 bytes hold 32 KiB, which is 2.0 us of the link at 16 GB/s.
Tags return to the ring only in order, and the tag being streamed is held
until its last beat leaves, so we count about 60 tags as covering read
latency when each read's beats return together. The link may interleave read
data among the eight oldest outstanding reads (*Integration notes*, Rules for
the neighbors). A read then completes up to 8 x 512 B / 16 GB/s = 256 ns
later than a burst returned whole, and about eight more tags wait. Under that
rule we count about 52 tags, which cover about 1.65 us of read latency. This
is an estimate, since it rests on the link's figure.

The testbench run ``latency`` (``+interleave_reads=8``) keeps 16.00 GB/s at
1.5 us. With ``+read_latency_ns=1700`` it still gives 16.00 GB/s, and at 1750
to 1800 ns it falls below the link's rate (``+seed`` 1 to 3, in Verilator).

Read data interleaved more widely spreads each read's completion over more of
the latency, and the tags no longer cover 1.5 us. The same ``latency`` run
with ``+interleave_reads=64``, which interleaves every outstanding read, gives
13.78 GB/s in Verilator and in the simulator (``+seed=1``, 13.74 to 13.88
over seeds 1 to 5) and fails its limit.

The reorder tracker keeps per tag the sector's slot, read number, void and
drop flags, a pending bit, a count of beats written, and the error flag with
the first failing beat. A tag is streamed once its 16 beats are written. Beats
of one ID arrive in order, but writes to different banks can finish out of
order, so the count and not the arrival order marks a tag ready. The unit and
offset of a beat come from the scheduler's unit queue at the delivery position
and an offset counter in the read control, not from the tag.

The read control takes the head tag's fields from a head descriptor register.
It holds a copy of the head tag's descriptor, loads the next tag's when the
head moves on, and applies the cycle's take, beat and drop updates by
comparing registered tag numbers, so no 64-way mux lies between the head
pointer and the issue decision.

Write buffer and rready
~~~~~~~~~~~~~~~~~~~~~~~

The stream's read takes its bank in the cycle it needs it. A read beat that
meets it waits in a two-entry write buffer for that bank, so interleaved read
data does not slow delivery.

Nine tags' first beats can arrive in cycles 0 to 8, all for bank 0, while the
stream reads bank 0 in cycles 0, 4 and 8. Three writes then wait and the
two-entry buffer would overflow. The stream reads the banks in rotation, so a
buffer grows by at most one beat in any three consecutive cycles.
``axi_rready`` is registered, and a beat taken at the pins is written a cycle
later, so a decision covers three cycles of arrivals. ``axi_rready`` is
therefore high for the next cycle only if every bank's buffer will hold at
most one beat. A whole burst rotates over the four banks and meets the
stream's read at most once in four cycles, so it runs at one beat a cycle.
Interleaved reads lose some cycles but need only one beat in 2.4 cycles to
carry 16 GB/s.

A buffer grows only in a cycle in which the stream reads its bank, and the
stream then reads the other banks, so the buffer drains in the next two
cycles. After ``axi_rready`` falls, only the beat taken at the edge before can
still be written, so two cycles later every buffer holds at most one beat and
``axi_rready`` rises again. It is low at most 2 cycles in a row.

Stream stages and output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256-bit beat crosses the band from the reorder buffer to the east pins.
The SRAM outputs pass the bank mux into a register, and a mid-band stage keeps
each segment under 300 um. Beats leave through an output queue beside the east
pins, fed by credits from the read control.

The credit loop sets the queue's depth. Edges count from the cycle in which
the read control spends a credit:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 1
     - Beat issue register
   * - 2
     - Read address captured by the SRAM
   * - 3
     - Register after the bank mux
   * - 4
     - Mid-band register
   * - 5
     - Beat written into the queue
   * - 6
     - Beat leaves the queue into the pin register, freeing an entry
   * - 7
     - Credit registered at the queue and counted at the read control

The credit is spent again in the cycle after edge 7, so a round trip of 7
cycles needs 7 entries for one beat a cycle. The pin register is not one of
them, since the entry's credit returns as the beat moves into it. The credit
crosses the band as one wire with no stage, because a single bit needs none
over 600 um at this period. A change to the band's stages changes the depth
with it.

``seq_tuser`` and ``seq_tlast`` are formed from the tag's fields. A void
sector is one beat made at the read control, and takes a queue entry like a
data beat.

Drop and error
~~~~~~~~~~~~~~

A drop message names a slot. It is registered where it enters the band (the
drop intake, one register group per slice by its north edge) and again at the
reorder tracker, which compares it with the slots of the sectors held there.
The scheduler compares it with the sector being issued.

- If stream control has not yet read the sector's first beat, the sector
  turns void. Its reads not yet issued are not issued, its returned data is
  discarded as it arrives, and one void beat with its slot is sent in its
  place. The release is loaded into the arbiter when stream control issues
  the void beat, which may be long before the beat leaves the output queue.
  Its tags return to the ring once their reads are complete.
- Once the first beat is read, the sector is sent whole and its credit frees
  it.

The decision is taken when stream control reads the first beat, so an
overwrite that meets the start of delivery may take either branch. A first
beat waits in a cycle in which a drop is searched, so a drop is never missed
between the two. The void beat of a dropped sector waits until the arbiter
can hold its release.

The drop path sets the bounds of *Interface*, Drop. Counting from the edge
that accepts the overwrite at the pins, the allocation enters the slice at
edge 1 (2 when it waits behind the skid buffer's lookup). Its drop message
leaves the slice output register at edge 5 (6), the drop intake registers it
at 6 (7) and the reorder tracker's ``drop_valid`` at 7 (8). In the cycle that
follows no first beat is read, and the search sets the drop flag at edge 8
(9). A sector whose first beat is not read by edge 7 (8) is therefore turned
void, so an overwrite accepted at least 9 edges before the first beat is read
turns it void. In the same cycle the walk takes no tag of the slot
(``walk_drop_match``), in the next it stops the sector's reads
(``walk_drop_stop``), and a sector with no tag yet becomes one void tag. The
last read of the sector is loaded into the read address register at edge 7
(8) at the latest.

An error response (SLVERR or DECERR) sets the error bit from the failing beat's
position through the sector's ``tlast`` beat, including beats of the sector's
later tags, and increments ``READ_ERRORS`` once per failing beat. Beats of
earlier tags already sent keep a clear bit, and the sequencer judges the
sector at ``tlast``.

Credits
~~~~~~~

A credit names the slot given in ``tuser``. The credit intake registers it at
the pins and queues it in 4 entries, and the arbiter turns it into a credit
operation for the owning slice. A slot found in the tracker is freed with its
way. A slot that is not in flight is counted in ``CREDIT_UNEXPECTED`` and
dropped, and so is a read beat whose ID is not outstanding, in
``READ_UNEXPECTED``.

``seq_credit_ready`` is registered and counts the credit that it offers
whether or not one is taken, so the port register and the queue hold at most
4 credits together, and with the queue full the ready is high for the cycle
after each grant. A waiting credit is granted at the third load of the
arbiter's register at the latest, and the loads follow the dispatch's takes
at most 13 cycles apart (Internal operations and dispatch). Grants then come
at most 39 cycles apart, and ``seq_credit_ready`` is low at most 38 cycles in
a row.

An errored sector is not programmed, and its credit is withheld as
*Interface*, Credits gives. The slot keeps its tracker entry until then. The
new allocation of that LBA marks the entry dropped, which changes nothing for
a sector already delivered. Firmware drains the errored sectors itself when
the staging allocation is answered FULL or BUSY. BUSY is included because
errored sectors can hold every tracker entry of a slice while all 21 numbers
are in use. The walk then waits for an entry of that slice that only their
credits can free, so no walk ends and no number frees.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 833 ps (1.2 GHz)
     - All ports but the register port, all of the slices and the top's
       datapath, register file included
   * - ``clk_reg``
     - 3.333 ns (300 MHz)
     - Register port handshake, asynchronous to ``clk_core``
   * - Shift
     - 10 ns (100 MHz)
     - Both clocks during scan shift

The modes are ``func`` and ``shift``. Shift holds ``scan_en`` and
``test_mode`` at 1. Clock gates are ICGs with their test enable on
``test_mode``, so the gated trees run in shift.

The register port is a four-phase handshake on ``clk_reg``. ``reg_req``
crosses by a two-flop synchronizer, the address and data cross qualified by
it, and ``reg_ack`` returns the same way with ``reg_rdata`` held stable. The
qualified data paths are bounded by one ``clk_core`` period in both
directions. The synchronized request or acknowledge qualifies the data no
sooner than two destination edges after the first stage captures it, so data
held to that bound has settled. No access starts on the core side while the
core is in reset or clearing its directory.

Each reset is asserted asynchronously and released through a separate
synchronizer. The flip-flops behind it use synchronous reset, so all of them
map to scan flip-flops. The reset tree registers the synchronized core reset
once more, with one register beside each destination (the south strip, each
slice and the band) and one beside each side of core pins (south, west and
east). These copies are the only registers that read the synchronizer's
output, and they have no clock gate. Since the assertion comes at any time, a
copy takes it like a synchronizer stage, at the first edge after it or, when
it falls in that edge's setup window, at the next. We call that edge the
reset's first edge. The logic enters reset at the edge after it. Every core
port's ready or valid is a register ANDed with its side's copy, so the ports
close at the reset's first edge and change only at ``clk_core`` edges. A
transfer taken at that edge lands in a port register and is cleared at the
next edge like any other transfer in flight. ``clk_core`` must therefore run
during reset (see *Integration notes*, Clocks and resets).

After the core reset is released, the directory is cleared in 128 cycles
(one row of all directory SRAMs a cycle, about 107 ns). Each way becomes
FREE with tag 0 and rank equal to its way number. The ports open once all four
slices have shown their clear not done and then done, and accept transfers
from the first cycle after the clear.

Counting from the first edge at which ``rst_core_n`` is high as edge 0, the
synchronizer's stages take the release at edges 0 and 1, the reset tree's
copies at 2 and each slice's own reset register at 3. The clear writes rows
0 to 127 at edges 4 to 131 and sets ``init_done`` at 131. The reset tree
takes all four into ``init_q`` at 132 and raises ``ready`` at 133, and the
port registers (``alloc_ready_q``, ``lookup_ready_q``, ``axi_rready`` and
``seq_credit_ready``) rise at 134. The first transfer can therefore take
place at edge 135.

Clock tree
~~~~~~~~~~

The top builds its ``clk_core`` tree above the clock gates itself and leaves
the tree builder only the branches below them. The trunk's sinks are the 64
clock gates, 4 registers fed straight from the pin (the core reset and
register-port request synchronizers) and the 4 slices.

- ``clk_core`` enters at the middle of the south edge (x = 362.88 um), under
  the middle channel.
- A BUFx24 over the pin drives the trunk north through the middle channel to
  the band, at the mean height of the band's gates weighted by their count
  (182 um on A0), and from that point west and east to taps. Repeaters are
  BUFx24, spread evenly at most 100 um apart. Trunk nets reach no register,
  so they are routed on M6 and M7 only.
- Gates and pin-fed registers within 30 um of each other share a BUFx16f tap
  (9 taps on A0).
- The slices hang on a spine along the south strip, with a BUFx16f under each
  slice's clock pin that drives the pin alone.
- A gate of 40 registers or fewer whose registers lie within 150 um (width
  plus height of their box) gets no tree. It becomes an ICGx5, which asks
  46 ps of setup of its enable at SS where the ICGx8DC asks 86 ps, and drives
  one BUFx16f at the middle of its registers, so that it is clocked about
  50 ps before them. Driving 32 registers itself, such a gate gave them up to
  112 ps of clock slew at SS, against sign-off's 60 ps at TT. Below the other
  gates the tree builder works with a skew bound of 30 ps, and the ECO stage
  sizes up a clock buffer that gives more than 66 ps at SS (about 55 ps at
  TT).
- The tree builder's cells join no placement guide, and the legalizer keeps
  other cells out of a guide's region, so a leaf buffer of registers held in
  a guide stands outside it. Sign-off holds every register on a port path
  within 5% of the period of their mean arrival. The ECO stage therefore
  moves a leaf buffer that clocks a port register more than 2.4% of the
  period (20 ps for ``clk_core``) after the port registers' mean at FF to the
  middle of its registers, into their guide, and routes and extracts it
  before the repairs. On B0 that took three leaves of the reorder buffer's
  port gate from the west guide's south-west corner, 67 to 90 um from their
  registers, to their middle; A0 has no such leaf. Where the routed hold
  slack then lies under the flow's hold margin (8 ps), the ECO stage repairs
  hold once more on the extracted wires. Each hold repair keeps the setup
  repair's margin of 10 ps, so that its delay cells do not sit on a path
  that setup needs.
- The time that the tree below a gate takes comes off its enable's. The port
  gates, whose enables come straight from ``axi_rvalid`` and
  ``seq_credit_valid``, are therefore placed with their registers beside
  their pins.
- The SRAMs hold their inputs 50 ps past the clock at every corner, longer
  than the write-data register, its mux and an inverter take at FF (about
  55 ps). A gate that clocks SRAMs and registers is therefore copied with the
  same enables, and the copy clocks the SRAMs alone (the reorder buffer's
  eight and the offset table's one). The balance below clocks such a gate's
  SRAMs 80 ps ahead of the registers at SS, about 40 ps at FF. The write data
  leaves its register about 160 ps after the clock at SS, so the setup side
  has the room.
- Every trunk sink is brought to the latest one by BUFx4 delay buffers (about
  25 ps each at SS) above its gate, shared ahead of a tap where all of the
  tap's sinks need them. A gate counts by the mean arrival of its registers,
  and a slice by its pin plus 250 ps for its own tree. The flow balances on
  the placement's estimate after the tree and again on the global routes.

The depth follows from the latest gate. The output queue's gates beside the
east pins lie about 180 um north and 300 um east of the pin. Repeated BUFx24
stages on M6 and M7 cover that in about 300 ps at SS, and the tap, the gate
and the three or four levels that the tree builder needs below a gate of 283
registers add about 200 ps, so we aimed at 500 ps. In the built top the
fetch scheduler's gate is the latest (584 ps on the placement's estimate),
because its registers reach from the middle of the band to the west pins,
and the top's registers are clocked at 571.7 ps on average (A0, routed). The slices do not
set the depth. Their own trees take 232 to 272 ps behind the pin (the routed
slice's timing view), and the spine could deliver their pins at about 150 ps,
so they are delayed like any other sink. Groups near the pin (the front end
in the south strip) take up to 12 delay buffers above their gates, so the
depth in cells runs from 14 to 21, and the delay above the gates is shared by
every register below them.

.. list-table:: Clock targets (SS unless noted, routed, ``make clock-report`` and ``make clock-report-b0`` on the layouts of ``c8b82ec``; slice registers from ``make flat-timing`` and ``make flat-timing-b0`` on the same layouts)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - A0 (*Runs*, Top clock trunk)
     - B0 (*Runs*, Own checks on B0)
   * - Insertion delay, top registers, mean
     - 500 ps
     - 571.7 ps (351.8 ps at FF), not met
     - 561.8 ps (345.3 ps at FF), not met
   * - Top registers in the fullest 40 ps window
     - 95%
     - 96.2% (98.7% at FF)
     - 88.1% (98.2% at FF, 98.6% at TT), not met
   * - Slice clock pins, spread
     - 15 ps
     - 11.8 ps (1.7 ps at FF)
     - 11.7 ps (1.6 ps at FF)
   * - Slice registers' mean against the top registers' mean, read flat
     - 15 ps
     - 3.8 to 15.7 ps later, not met by one slice
     - 8.8 to 20.5 ps later, not met by two slices
   * - Clock slew at the registers, TT
     - 60 ps (sign-off's clock check)
     - 55.8 ps
     - 54.8 ps
   * - Hold buffers, the top's own
     - under 3,000
     - 3,553, not met
     - 3,171, not met

The balance counts a slice by its pin plus 250 ps, the middle of the range
that the slice's timing view gives, while the routed slice's registers lie
267 ps behind its pin on average, so the slices' registers come 17 ps later
than the balance aims at. The slice's own tree is not part of these figures.
Each slice holds 4,913 hold buffers of its own, which the slice's sign-off
covers.

Most hold buffers of the earlier tree served the scan chains. The chains are
stitched by place before the tree exists, so that neighbours in a chain hung
on different leaves, and each such step needed hold delay in shift mode.
After the tree, the flow regroups each chain's flip-flops by the leaf net that
clocks them, each group in the place of its first member, which cuts the
steps between leaves from about 9,000 to about 850. The chains keep their
flip-flops, lengths and ends, and each chain's last flip-flop stays last,
since the path from it to ``scan_out`` can share cells with its functional
loads. The kit's delay cells (``HB1xp67`` to
``HB4xp67``, LVT) serve hold repair alone.

Scan
----

The block uses full scan. Each chain holds at most 2,000 flip-flops and stays
in one clock domain. Each slice has 6 chains and the top has 8 more, so the
block has 32 ``scan_in`` and 32 ``scan_out`` ports. Chain c of slice s is on
scan bit 6s + c (bits 0 to 23), the top's ``clk_core`` chains are bits 24 to
30, and bit 31 is the ``clk_reg`` chain. The flow swaps the flip-flops for
scan flip-flops at the floorplan and stitches the chains after placement.

.. list-table:: Chain capacity (registers from synthesis, *Runs*, Synthesis)
   :header-rows: 1
   :widths: 20 40 20 20

   * - Level
     - Main flip-flop groups
     - Registers
     - Capacity
   * - Slice, 144 entries
     - Tracker (144 x 43 bits with its match registers), two bank pipelines
       with forwarding, ports
     - 8,458
     - 12,000
   * - Top, own logic
     - Output queue and band stages, write buffers, row assembly, unit table,
       reorder tracker, ports, register file
     - 10,848
     - 14,000

The top's capacity counts its seven ``clk_core`` chains. The ``clk_reg``
flip-flops of the register port (about 100) fill its last chain alone.

Floorplan
---------

Utilization is cell and SRAM area over the core area, taken at the floorplan
from the scan netlist. The plan took a slice as about 11,000 um2 of cells
(70,000 cells) and 2,250 um2 of SRAM (eight 8.36 x 33.6 um
``fakeregfile_128x64``), which at 60% gave 182 x 122 um. Synthesis gives far
fewer cells, so the slice outline was derived from the scan netlist at 60%
in the plan's 182 to 122 proportion, and is now frozen (RTL freeze, below).

The plan's die of 780 x 260 um was drawn for 182 x 122 um slices. The
floorplan script now derives the die from the slice (151.632 x 102.600 um on
the frozen RTL) and the reorder buffer's 84 um SRAMs, as *Runs*, Top outline
from the slice, sets out:

- Channels of 11.664 um (12 um snapped down to the slices' 0.432 um grid), so
  the slice row is 641.52 um wide.
- The slice row's south edge at 17.28 um (the 16 um strip on the row grid),
  the band from 119.88 um.
- The reorder buffer from 123.12 to 207.12 um, and B0 needing 211.44 um.
- An A0 height of 211.44 / 0.88, up to the row grid, of 241.92 um, and a width
  of three times that, 725.76 um.

From south to north:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Region
     - Height
     - Contents
   * - South strip
     - 16 um
     - ``fe_*`` port registers, hash, distribution and result collection,
       ``fe_*`` pins in the middle of the south edge
   * - Slice row
     - Slice height
     - ``u_slice0`` to ``u_slice3`` from west to east, all R0, 11.664 um
       channels, centred in the die
   * - Top band
     - The rest
     - West to east: AXI port registers and reorder tracker, reorder buffer,
       fetch scheduler, offset table and register file below the ``reg_*``
       pins, output queue beside the ``seq_*`` pins

The SRAMs' pins lie on their west edge in R0. A back-to-back pair is one
macro in R0 on the west and one in MY on the east, so its pins face outward.
Inside a slice each bank's four SRAMs form two such pairs, bank 0 at the
slice's west edge and bank 1 at its east edge, and the CAM between them.
Front-end operations and results, clock, reset and scan are on the slice's
south edge. Fetch issue, credit, release, their results, allocation results
for the offset table and drops are on its north edge.

The reorder buffer is four back-to-back pairs of ``fakeram_256x128`` (16.72 x
84 um), one pair to a bank, on the band's south side. The band's height is
set by these SRAMs and the 3 to 1 outline, not by area. The top's own logic
is 36,386 cells and 17,300 um2 with its SRAMs (*Runs*, Synthesis), which
leaves room to give up part of the band.

The top routes over the slices only north to south on M7, so east-west
traffic of the top runs in the band or the strip. West and east pins lie
between 130.68 and 202.09 um from the south edge, 10.8 um below the B0 cut at
212.89 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``e44ce77`` (the last RTL change made the top's
assertions wait for the reset, so that a gate-level start from all ones is
judged only after it). Later RTL changes need a reason from a report, a
review or a failing test, and each is recorded in *Runs*. Changes since:

- The slice's two assertions (an insert into a free tracker entry, two
  distinct picks) are armed once the reset has been low, as the top's are.
  The top's gate-level runs simulate the slices by their RTL and stopped at
  time 0 on them from a random start (seed 3) and from all ones, before any
  reset had acted (*Runs*, Sign-off of the top, second run). The assertions
  stand outside synthesis, so the slice's netlist is unchanged.
- Reads in the offset table (row assembly by block, write queue head), the
  fetch scheduler (unit queue) and the stream output (queue head) take their
  last entry for an index past the end of the array, where a plain index
  gave x. The equivalence run found them, and every index in use stays below
  the end, so no reachable state changes.
- The fetch scheduler's unit-queue positions carry a lap bit. With 21 complete
  units queued the tail equalled the delivery position, the scheduler's clock
  gate closed, and the next unit's beats carried the finished unit's number
  (a failing testbench case, *Runs*, Five faults of the top).
- The fetch scheduler copies the base register once per sector, while the
  fetch issue waits, so a base write between a sector's reads no longer
  reaches its later reads (a failing testbench case).
- The register port keeps a performed access's acknowledge, and the request
  synchronizer it depends on, out of the core reset until ``reg_req`` falls
  (a failing testbench case).
- The reset tree's copies are the only registers that read the core reset
  synchronizer, and three more copies close the core ports. The front end's
  readys and result valids had fallen with the pin, between clock edges (a
  failing testbench case).

The A0 outline is fixed with it:

- Slice 151.632 x 102.600 um, from 6,731.5 um2 of cells and 2,247.2 um2 of
  SRAM of the frozen scan netlist at the starting utilization of 60%, in the
  plan's 182 to 122 proportion. The slice floorplan holds these numbers, so a
  later netlist no longer moves the outline.
- Top 725.76 x 241.92 um (3.0 to 1), derived as above from the slice and the
  reorder buffer's SRAMs, with 11.664 um channels.

B0 outline
~~~~~~~~~~

B0 removes the north 12% of the height, 29.03 um of 241.92, computed in the
script as 0.12 of the A0 height. West, east and south pins keep their
positions from the southwest corner, and north pins may move along the new
edge. The strip comes from the band. With the A0 slices the band keeps only
5.77 um above the reorder buffer's SRAMs, where A0 has 34.8 um, and does not
route (*Runs*, B0 outline). The four slices are therefore reshaped alike to
at most 66% utilization, which gives the band back height. B0's top keeps
A0's die, read from A0's placed design, and places the lower slice row in it
where A0's stands.

We derive the B0 slice from the frozen scan netlist as follows:

- Cells of 6,731.5 um2 and SRAMs of 2,247.2 um2, 8,978.7 um2 in all, need a
  core of at least 13,604.1 um2 at 66%.
- The width stays at A0's 151.632 um (core 149.472 um). Four slices and
  three 11.664 um channels then make A0's row of 641.52 um, which leaves
  columns of 41.9 um west and 42.3 um east of the row in 725.76 um. The
  strip's and the band's wires pass there, and the east guide reaches into
  the east column. With 12 um channels and no columns at all the slices
  could be 172.2 um wide, while a slice as low as its SRAM stacks allow
  (about 80 um) would need 177 um, so a wider slice only trades the columns
  for a few um of band. It would also lengthen the wires between the banks
  and the tracker, which cross the slice from west to east.
- The core height is 13,604.1 / 149.472 = 91.02 um, and with the 1.08 um
  margins the slice is 93.18 um high. On the 0.54 um row grid the first
  height, 93.42 um, gives 65.8% on the scan netlist, but the tap cells add
  about 0.5% (A0's floorplan reads 59.8% without and 60.3% with them), which
  would take the floorplan's own reading to about 66.3%. We take the next
  height, 93.96 um, at 65.4% (65.9% with the taps, as the B0 slice's
  floorplan reads it).
- Each bank's stack of two pairs, 2 x 33.6 um with the 4.32 um gap and the
  2.16 um halos, takes 75.84 um of the 91.80 um core, and stays at the
  slice's west or east edge as in A0. The stacks are snapped to 2.16 um, the
  columns to the 0.432 um site grid.

.. list-table:: A0 and B0 outlines
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A0
     - B0
   * - Slice (um)
     - 151.632 x 102.600
     - 151.632 x 93.960
   * - Slice utilization at the floorplan, scan netlist (with taps)
     - 59.8% (60.3%)
     - 65.4% (65.9%)
   * - Die (um)
     - 725.760 x 241.920
     - 725.760 x 212.889
   * - Slice row (um from the south edge)
     - 17.28 to 119.88
     - 17.28 to 111.24
   * - Reorder buffer SRAMs (um from the south edge)
     - 123.12 to 207.12
     - 114.48 to 198.48
   * - Die edge above the SRAMs (um)
     - 34.80
     - 14.41

The band gets back 8.64 um, and the SRAMs' clearance below the B0 edge grows
from 5.77 um to 14.41 um.

In B0 the east guide of the output queue ends at the highest east pin
(202.09 um), not 20 um above it, so that the queue's unnamed logic, which
stays outside the guide, keeps room above it as in A0 (*Runs*, B0 outline).

Timing budgets
--------------

The corner is SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF
(0.77 V, 0 C). Setup uncertainty is 25 ps and hold uncertainty 8 ps. All
ports are registered at the pins. The readys and valids of the core ports
are each a register ANDed with a registered copy of the core reset, so no
output depends on an input without a register between them.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 12 16 24 24

   * - Side
     - Ports
     - Input and output delay
     - Left inside (less uncertainty)
   * - West
     - ``axi_*``
     - 330 ps
     - 478 ps
   * - South
     - ``fe_*``
     - 375 ps
     - 433 ps
   * - East
     - ``seq_*``
     - 455 ps
     - 353 ps
   * - North
     - ``reg_*``
     - 1.65 ns
     - 1.658 ns

The front-end port registers' clock gate takes its enable from the pins'
valid, so that path has the 433 ps left inside the south budget. Every other
input is registered at the pins before it reaches logic or a gate, with one
exception. ``seq_tready`` enables the small gates of the stream's two-entry
output stage (pin register and skid entry) and nothing else, because a
registered ready would show a taken beat for a second cycle at one beat a
cycle.

Slice ports are registered inside the slice beside its pins. The slice
constraints give 60% of the period to the top's side of each crossing, 500 ps
outside the slice, and leave 333 ps inside.

The SRAMs' Liberty is typical only, so their paths carry a 10% derate and
figures that rest on them are estimates. Their clock-to-output is 218 ps
(240 ps derated), so an SRAM output passes at most a short decode or mux
before its register: the rank decode and the forwarding mux in the slice, the
bank mux in the band.

Power
-----

Idle means clocks running and no requests. Standard-cell idle power must stay
within 15% of full load (the workload run's activity). Each slice gates its
whole tree at its clock entry, and the wake travels with the request, so edge
2 is the slice's first gated edge and the slice input registers have a
separate gate on their valid. The top gates the front-end ports (from the
pins' valid), the fetch scheduler, reorder tracker, datapath, credit intake and
register file. CAM entries and pipeline stages have fine gates. Only the
clock trunk up to these gates runs at idle.

.. list-table:: Power table (typical corner)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Estimate
     - Measured
     - Share of full load, measured
   * - Full load, standard cells
     - 10 mW
     - 33.56 mW
     - 100%
   * - Idle limit
     - 1.5 mW
     - 5.03 mW
     - 15%
   * - ``clk_core`` trunk from the pin to the gates, internal and wire
     - 0.30 mW
     - 2.33 mW
     - 6.9%
   * - Rest of the clock network at idle (leakage of the clock cells)
     - 0.08 mW
     - 0.05 mW
     - 0.1%
   * - Registers at idle (ungated ones and leakage)
     - 0.06 mW
     - 0.16 mW
     - 0.5%
   * - Logic at idle (mostly leakage)
     - not estimated
     - 0.38 mW
     - 1.1%
   * - Leakage, within the rows above
     - 0.65 mW
     - 0.57 mW
     - 1.7%
   * - Idle, total
     - 1.1 mW
     - 2.92 mW
     - 8.70%

The measured column is the idle-power check on the final netlists of the whole block (*Runs*,
Idle power, run on the A0 layout of commit ``10f499e``, from seeds 1 to 4), and it rests on the
SRAMs' typical-only views, which it leaves out. Two estimates were far off:

- Full load was taken as 10 mW before synthesis. The top's own cells take 32.8 mW of the
  measured 33.7 mW, since in the workload's stream window the 256-bit datapath through the
  reorder buffer, the band stages and the output queue switches on almost every cycle (the
  bench's link model offers a beat in 97% of cycles). The slices add 0.9 mW in that window.
- The trunk was taken as about 0.5 pF feeding some 30 gates. It feeds about 735 (the top's
  own and about 167 in each slice), and its internal and wire power reach 2.33 mW. The trunk of
  our own (Clock tree, above) costs 0.58 mW more than the tree builder's trunk did (1.75 mW on
  the layout of ``7e816cf``): its BUFx24 repeaters and the BUFx4 delay buffers above the gates
  all toggle at idle.

Against the estimated 10 mW the measured idle power would be 29%, so the limit holds only
because full load is higher than the plan assumed.

The full-load figure comes from the Liberty files. The trunk is taken as
C x V^2 x f at 0.7 V. Leakage uses the typical-corner Liberty (about 1 nW for
an LVT gate and 2 nW for an LVT flip-flop), which gives about 0.35 mW with LVT
alone. SLVT leaks about ten times LVT, so 35% SLVT would raise leakage to about
1.45 mW and use up the limit alone. LVT is the base Vt, since the first Vt
named gives the flip-flops and clock buffers. SLVT goes only on paths that
need it, and we aim at 10% of cells or less against the limit of 35%.
Synthesis gives about 208,000 cells for the four slices and the top (*Runs*,
Synthesis), so the leakage row, taken for 310,000 cells, is high. The idle and
workload runs on the routed netlists replace these figures.

IR drop and routing layers
--------------------------

The static drop is 3% per rail in total, 2.0% for the top and 1.0% for the
slice, since the two levels' drops add. SRAM power is taken as 2 mW per
``fakeregfile_128x64`` and 5 mW per ``fakeram_256x128`` (estimates), 16 mW per
slice and 40 mW in the band. SRAMs dominate the supply current, so the grid
is sized for them and not for the 10 mW of cells. No figure is assumed for the
``fakeram_256x64``, which sees a quarter access per offset, and its Liberty
figure is used.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signal layers
     - Power
   * - Slice
     - M1 to M6
     - Grid and supply pins end on M6
   * - Top
     - M1 to M7
     - Mesh on M8 and M9, joined to the slices' M6 through M7

Verification
------------

- A reference model is written from this specification and *Interface*
  before the RTL. The self-checking top-level testbench checks each result,
  beat, ``tuser`` field and register read against it, and is written by an
  engineer other than the RTL's author.
- The design file lists twelve testbench runs: ``workload``, ``dirrate``,
  ``idle``, ``races``, ``units``, ``delivery``, ``resets``, ``registers``,
  ``mixed`` (seed 3), ``capacity`` (credits withheld until the walk stalls on
  a full tracker, then a refill), ``directory`` (every set after the clear,
  and a drop of every way of every bank) and ``latency`` (the link held to
  16 GB/s with reads returning after 1.5 us, their data interleaved among the
  eight oldest reads). *Design review* names the cases each run holds. An
  extra bench repeats ``idle`` and ``directory`` with checks bound to every
  clock gate cell and every directory SRAM. A gate's enable must stay low
  through the idle window, and in ``directory`` a lone credit must write a
  single directory SRAM. It serves coverage and mutants only, since the
  design file's bench may not reach into the design. The ``workload`` run
  sustains traffic, prints ``FIGURE stream_gbps`` (limit 16.0) and gives the
  activity for power. The ``dirrate`` run keeps both
  request ports busy on one slice in alternating banks, with allocations
  spread over several units, and prints ``FIGURE dir_ops_per_cycle`` (limit
  2.0) over a window of 320 cycles. The ``idle`` run gives the idle activity.
  The ``latency`` run prints ``FIGURE latency_stream_gbps`` (16.00, limit 98%
  of the link's 16 GB/s). 64 tags of 512 bytes cover a read latency of at
  most 64 x 512 B / 16 GB/s = 2.048 us, and Tags and reorder buffer gives
  what the same run holds at other latencies and interleaves.
- Unit testbenches in ``tests/unit`` drive the slice, the front end (with a
  stand-in for the slices' behaviour and for delivery) and delivery (with a
  stand-in for the slices) alone, each from its own script.
- Each reset is tested alone, in mid-traffic, and with an access in the first
  cycle after it ends. A core reset with reads and credits outstanding checks
  the cancellation rule of *Interface*, Resets.
- The Murphi models of the slot lifecycle's messages and of one bank pipeline
  are described in *Model checking*, with what they leave out. Each
  counterexample becomes a test.
- Scripts of our own cover the targets that the sign-off command does not
  measure. The floorplan check (``make check-floorplan``, seen to fail on a
  placement with deliberate faults by ``make test-check-floorplan``) holds
  each placed level to utilization, keep-outs, pin sides, macro orientation,
  chain length and domain, and routing layers. A scan shift simulation
  flushes patterns through every chain of both levels' stitched netlists
  (``make scan``), a four-state simulation checks that no control output is
  unknown after reset (``make xcheck``), and a layout check holds each level
  to the SLVT share, slice utilization and channel width (``make layout``).
  Each is seen to fail on a deliberate fault (``make test-own-checks``).
  Flat timing across the hierarchy from each level's final netlist and
  parasitics (``make flat-timing``), idle power against full load
  (``make idle-power``) and the B0 pin comparison (``make pin-comparison``)
  are scripts of our own as well, each seen to fail on bad inputs. The IR
  drop of each level against its share is judged by the sign-off command.

.. list-table:: Testbench runs on the RTL, in Verilator
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Figure against its limit
     - Result
   * - ``workload``
     - ``stream_gbps`` 37.2 against 16.0
     - Pass
   * - ``dirrate``
     - ``dir_ops_per_cycle`` 2.000 against 2.0
     - Pass
   * - ``latency``
     - ``latency_stream_gbps`` 16.00 against 15.68
     - Pass
   * - The other nine
     -
     - Pass

The ``workload`` figure is above the link's rate because the bench's link
model offers a beat in 97% of cycles, so it shows the block's own margin. The
same runs in the simulator are not recorded here.

Changes from the plan
---------------------

The RTL differs from the plan in these points, and the sections above give
the RTL's version.

- ``TRACKER_ENTRIES`` is set from the trial synthesis, above the planned 128.
- The tracker has its own key registers per port. A fetch issue no longer
  searches it, and its bypass compares only the updates of its own bank.
- One write-pending register covers the operation three ahead, and the
  forwarding register the one two ahead. Ranks are thermometer codes inside
  the pipeline.
- SRAM outputs pass a rank decode and the forwarding mux (slice) or the bank
  mux (band) before their register, so the band has one stage less.
- The output queue has 7 entries, with no credit stage in the band.
- The offset-table write queue has 11 entries, with 9 kept free, and row
  writes go before reads. A partial row is written when its unit is complete,
  not when it is sealed, and the table holds the slot alone in each lane.
- The dispatch holds one internal operation, not a queue per bank. It lowers
  the readys after 7 cycles of waiting, not 4, so the wait is at most 11
  cycles, not 6.
- Drops are registered where they enter the band, one cycle more to the
  search.
- Unit and offset of a delivered beat come from the scheduler's unit queue
  and a counter, and the read control reads the head tag from a head
  descriptor register.
- The core reset is registered once per destination and once per side of
  core pins, and the ports close at the reset's first edge through the pin
  copies.
- The slice outline follows the scan netlist instead of 182 x 122 um.

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Question
     - Decision
   * - Interleaved read data can overflow a bank's two-entry write buffer
     - ``axi_rready`` falls before any bank's buffer can fill, with room kept
       for beats already accepted (Write buffer and rready)
   * - A FULL result among pipelined allocations misplaces later offsets
     - One allocation in flight per unit, ORDER for any other offset or for an
       allocation or seal with one in flight
   * - A third write of one LBA matches a dropped and a live entry
     - Dropped entries are left out of the LBA search and its bypass. The
       message model has three ways.
   * - Credits and read data from before a core reset
     - The link controller and sequencers cancel them before the ports reopen
       (*Interface*, Resets)
   * - A lookup hit on a slot that does not yet hold, or no longer holds, the
       LBA's data
     - Front-end rules in *Interface*, Front-end rules
   * - An errored sector would lose its data or hold its entry for ever
     - The sequencer withholds its credit until firmware has staged the LBA
       again. When that allocation is FULL or BUSY, firmware drains the set
       or the slice's tracker held by errored sectors alone (*Interface*,
       Credits)
   * - When a unit number opens
     - At an accepted allocation at offset 0 that finds room among the open
       units and numbers in use, even when its result is FULL
   * - A sealed unit with no allocated offset
     - Delivers 48 void beats
   * - Commit tracking
     - Commits are counted, not matched to offsets
   * - Offset table rows for 32 numbers
     - 21 row blocks from a free list, row-assembly registers per block
   * - A unit with 48 offsets allocated
     - FILLED, which takes commits but no allocation and counts toward the 21
       only
   * - Counters
     - 32 bits, saturating, cleared by a write
   * - Register map
     - *Interface*, Register port
   * - Dispatch of internal operations
     - Free bank cycles, with the readys lowered after a bounded wait
       (Internal operations and dispatch)
   * - Reset entry with synchronous-reset flip-flops
     - Registered copies of the reset close the ports at the reset's first
       edge, and ``clk_core`` runs during reset
   * - Output queue depth
     - Derived from the credit loop through the band (Stream stages and output
       queue)
   * - Offset-table write queue
     - Sized for the allocations in flight (Unit table and offset table)
   * - Size of the tracker
     - Set from the trial synthesis of the slice (Levels and units)
