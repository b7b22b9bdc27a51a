Model checking of the slot protocol
===================================

The slot lifecycle and the directory pipeline are checked with two Murphi
models before the RTL is written. ``model/lifecycle.m`` holds the messages
between the front end, the top and one slice. ``model/bank_pipeline.m`` holds
one bank pipeline cycle by cycle. Both are checked with Rumur, and
``make model`` (rule file ``model/model.mk``) generates, compiles and runs
them. It runs outside CI.

Running
-------

``make model`` turns each model into C with ``rumur --threads 4``, compiles it
with ``-O2 -mcx16`` and runs it with a limit of 300 s. Build outputs and logs
go in ``build/model/``. A model fails on an assertion, an invariant, a
deadlock (Rumur's default stuttering check), the liveness property, a cover
that is never hit, or the time limit. Idle fields (empty queue entries, free
ways, invalid tracker entries, empty pipeline stages and tags) are undefined,
so the states don't explode.

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
     - Result
   * - lifecycle
     - 2 LBAs, 1 set of 3 ways, 1 unit number of 2 offsets, 2 tags, 1 slice
     - 2,178,565
     - 14,504,580
     - 139 s
     - no error, all 12 covers hit
   * - bank_pipeline
     - 1 set of 3 ways, 2 tags
     - 1,968,059
     - 15,069,437
     - 77 s
     - no error, all 7 covers hit

About half of the lifecycle run is Rumur's liveness pass, which runs on one
thread.

Lifecycle model
---------------

The model follows one slot from allocation to credit. Its agents are the
front end, the top (port, unit table and offset table, fetch scheduler,
reorder tags and stream control), one slice (directory of one set and the
in-flight tracker), and as environment the link, the sequencer with its
firmware, and host memory.

Messages in flight:

- top to slice: allocation, fetch issue, credit and release, in one FIFO of
  depth 2, in bank pipeline order;
- slice to top: fetch result, drop and free, in one FIFO of depth 2. The
  allocation result is written into the port's result queue in the step the
  slice takes the allocation;
- allocation port results to the front end, in request order (depth 4). A
  refusal queues behind an allocation whose result is still pending;
- reads to the link, one per tag, returned in any order, the last read of a
  sector with or without an error;
- credits from the sequencer, in any order.

Every receiver checks the message against its state, and a message that the
state does not expect is an error. A sector is two reads of one tag each, so a
drop can fall between the reads of one sector and between its first and last
beat. Each way's host memory, each tag's data and the NAND contents carry the
LBA, whether the front end has written it, and whether it is still the
latest write of that LBA. Those three fields exist for the checks only.

Checks:

- ownership: at most one STAGED way per LBA; at most one live tracker entry
  per LBA; a valid entry's drop bit is set exactly when its way is STALE; a
  tracker entry exists exactly while the top holds the slot as fetched and not
  yet freed (the fetch result or the free still in the channel counted); a
  slot named by an open unit is not FREE; the allocation's tracker search
  never matches two entries;
- data: a delivered sector carries the LBA allocated at its offset, and data
  that the front end wrote after that allocation. The first beat of a whole
  sector is the latest data of the LBA, or a drop for it is still on its way
  to stream control. A fetch issue that finds a STALE way only voids data
  that a later write replaced. When everything has drained, the NAND holds
  the latest, error-free data of every LBA written. A lookup hits at most one
  way, and only a STAGED one;
- order: beats reach the sequencer in offset order, a sector's beats in
  order, and one void beat for a void sector; port results come back in
  request order;
- deadlock: from every reachable state a state with all units sealed and
  delivered, all credits returned and all ways FREE can be reached
  (``liveness``).

Covers make sure the interesting cases are reached: three copies of one LBA
in the set, two tracker entries of one LBA, a drop that voids a sector, a
drop after the first beat, a drop of a delivered slot, a read returned for a
voided sector, a fetch issue of a STALE slot, FULL, BUSY and ORDER results,
a lookup hit, and an errored sector credited after its LBA was staged again.

Left out of the lifecycle model:

- More slices, banks, sets and unit numbers. With one unit number, the next
  unit can be filled while the last one is delivered, but its walk waits
  until that delivery has ended.
- Commit order and the front end's reads. A lookup is answered in the step
  it is sent, because it changes nothing. The front-end rule that holds a read
  of an uncommitted slot until its commit, and writes a newly allocated slot
  only after earlier reads of it have finished, is not modelled.
- Reset. The link controller and the sequencers cancel earlier reads and
  credits before the ports reopen.
- The tracker never fills, because it has as many entries as the set has
  ways. The stall of the walk on a full tracker is not modelled.
- An error only on the last read of a sector. The sequencer judges the
  sector at tlast, so an earlier error gives the same states.
- Timing, the output queue, tag exhaustion beyond two tags, register port,
  credits for slots that are not in flight (the sequencer model never sends
  one).

Bank pipeline model
-------------------

The model has the directory SRAM (one set of three ways), the tracker, and
the pipeline registers as the plan places them:

.. list-table:: Pipeline registers in the model
   :header-rows: 1

   * - Edge
     - Register
     - Loaded with
   * - 1
     - slice input register
     - the operation, or none
   * - 2
     - SRAM read address, search key
     - the SRAM's data as it is before a write that lands at this same edge
   * - 3
     - way register, match register
     - SRAM data, replaced by the write-pending register of the same set
       (the one two cycles ahead before the one three cycles ahead), and the
       tracker entries of the set
   * - 4
     - forwarding register
     - compare, victim choice and update on the forwarding register when the
       operation one cycle ahead is on the same set, else on the way register,
       with the search result corrected by the tracker updates of the two
       operations ahead
   * - 5
     - SRAM write, tracker update
     - the forwarding register's set and the operation's tracker update

The write-pending register two cycles behind is loaded at edge 4 by every
operation that writes. The one three cycles behind is loaded from it at edge
5. One operation enters per cycle, chosen freely among allocation and lookup
(either tag), fetch issue of a slot that is not FREE and not in flight,
credit of a slot in flight, release of a dropped slot, or none. The choice is
made against a sequential reference that applies each operation in full when
it is accepted.

Checks:

- at edge 4, every operation sees the set and the tracker entries of its set
  exactly as the sequential reference saw them when it was accepted;
- whenever the pipeline is empty, the SRAM and the tracker equal the
  reference;
- the tracker never holds two live entries for one LBA, and an allocation's
  search never matches two entries.

Covers: forwarding from a writing operation one cycle ahead, each of the two
write-pending registers, the search bypass over each of the two operations
ahead, FULL, and a drop set by an allocation.

Left out of the bank pipeline model:

- A second set. With two sets of two ways the run passed 15 million states
  at 300 s without ending, so the set compare of the forwarding mux and of
  the write-pending muxes is not checked by the model. The testbench must
  cover it.
- The second bank pipeline and the tracker's second search port. Their
  updates never match this bank's keys, because the bank is part of both the
  LBA key and the slot.
- The arbiter, the skid buffer and the ports. No stall is planned, so none is
  modelled.
- Illegal internal operations (fetch issue of a FREE way, credit of a slot
  not in flight). The environment may, however, send a credit one cycle after
  the fetch issue, which the real sequencer never does.

Decisions taken while writing the models
----------------------------------------

These go into the specification.

#. The tracker search by LBA skips entries whose drop bit is set, in the CAM
   and in its bypass, and the allocation sets the drop bit only on a live
   match.
#. The slice sends fetch results, drops and frees to the top in the order its
   pipeline made them, and the top acts on them in that order. A free that
   overtakes a drop leaves stream control with a drop for a slot that may
   already hold another sector (case 3 below). A free that overtakes a fetch
   result of the same slot shows the slot in flight twice (case 4).
#. An allocation is "in flight" from acceptance at the port until its result
   leaves the block. An allocation for the next offset that arrives after the
   result left is accepted, even if the front end has not seen the result
   yet.
#. A sealed unit, and a unit that is queued or walked, answers an allocation
   with BUSY and a seal with ORDER, as does a seal while an allocation of the
   unit is in flight.
#. In the model a unit number is free again when its walk has issued the
   last offset, earlier than in the block, which frees it after the last
   beat. Sector state for stream control (slot, sector state) travels with
   the walk and the tags, not with the unit table. With a single unit number,
   holding it until the last sector is delivered would keep every allocation
   away from a delivery, so that no overwrite could ever meet one. The
   block's later free only delays the opening of a new unit.
#. A dropped sector whose first beat has not left becomes one void beat in
   the place of its first tag. A read of it not yet issued is skipped, data
   returned for it is discarded, and a release goes to the slice. A drop
   that arrives after the first beat, or for a slot already delivered and
   awaiting its credit, is ignored.
#. The credit of an errored sector is returned once the data delivered is no
   longer the latest of its LBA. This happens when firmware stages the LBA
   again, and also when a later write of the LBA was already staged before
   the error was seen.
#. Freed ways keep their rank. The victim is the FREE way of highest rank,
   the new way gets rank 0, and the ranks below the victim's move up by one.
#. The forwarding register holds the set after every operation, lookups and
   FULL allocations included, and it is forwarded to any operation on the
   same set one cycle behind. Only operations that write the set (an
   allocation that is placed, fetch issue, credit, release) load the
   write-pending registers and write the SRAM.
#. The tag of a new tracker entry is taken from the forwarded way data at
   edge 4, not from the SRAM.

Counterexamples
---------------

Each case below is a directed test for the testbench. The traces are cut
to the steps that matter. X is one LBA, and ways are numbered 1 to 3.

Found while writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Rogue allocation accepted (first lifecycle run, led to decision 3).
   Allocate X at offset 0 and, as soon as the block has produced the result,
   allocate at offset 1 before the front end has taken the result. The block
   accepts it. Test: the testbench sends offset 1 in the cycle after the
   result of offset 0 and expects OK, and sends offset 1 while offset 0 is
   still in flight and expects ORDER with no directory change.
2. No overwrite can meet a delivery (covers "drop voids a sector" and "drop
   after the first beat" never hit, led to decision 5). Test: allocate X in
   unit A, seal A, and, while A's sector of X is being fetched, allocate X
   in unit B. Run it twice, with the drop before and after the first beat,
   and accept either outcome from decision 6.
3. Free overtakes a drop (led to decision 2). X in way 3 is delivered whole
   and awaits credit. X is written again (drop for way 3). The credit for
   way 3 frees it before the drop reaches stream control, which then finds a
   drop for a slot that is not in flight. Test: overwrite a delivered LBA in
   the same cycle as the credit for its slot returns, then reuse the slot at
   once for another LBA and check that its sector is delivered whole.
4. Free overtakes a fetch result (led to decision 2). The credit for way 2
   frees it, X is allocated into way 2 again and fetched, and the fetch result
   reaches the scheduler before the free does. Test: return a credit and
   fetch the slot's next sector back to back in one bank.

Deliberately broken models
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant was made in a scratch copy outside the repository and run on one
thread, and each fails. ``make model`` also fails on them.

5. Lifecycle, the tracker search counts entries whatever their drop bit (one
   line). It fails with "tracker search by LBA matched two entries" after
   74,938 states. This is the three-writes case:

   - X allocated into way 3, unit sealed, fetched (entry for way 3), first
     beat delivered;
   - X allocated again into way 1: way 3 STALE, its entry dropped, drop
     ignored because the sector has started; way 3 delivered whole and
     awaiting credit;
   - the next unit is fetched: entry for way 1, the second entry for X;
   - X allocated a third time: the search matches way 3's dropped entry and
     way 1's live entry, so a one-hot readout would OR their slots.

   Test: this sequence with the credit of the first copy held back, checking
   that only way 1 is dropped and that stream control voids or keeps only
   way 1's sector.
6. Lifecycle, the search also sets the drop bit of entries already dropped
   (both lines). It fails with "drop of a slot that is not in flight" after
   3,389 states. X is staged in way 3 and rewritten into way 2 in the same
   unit, so offset 0 is void. Offset 1 is fetched (entry for way 2). Before
   its first beat X is written twice more. The second of these writes drops
   way 2's entry again, and stream control receives a second drop for a
   sector that it has already voided. Test: write an LBA three times while
   its sector is fetched and not yet started, and check one void beat and
   one release.
7. Bank pipeline, forwarding register removed (edge 4 always takes the way
   register). It fails with "operation saw a set the reference did not" after
   489 states: allocation of X, then allocation of X on the same set in the
   next cycle. The second allocation does not see the first, so X is
   STAGED twice. Test: back-to-back allocations of one LBA, and of two LBAs
   of one set, checking the second result and a later lookup.
8. Bank pipeline, search bypass only over the operation one cycle ahead. It
   fails with "operation saw tracker entries the reference did not" after
   41,692 states: allocation of X, fetch issue of X's way, then allocations
   of X one and two cycles after the fetch issue. The later one misses the
   insert that landed after its search. Test: fetch issue of a slot followed
   two cycles later by an allocation of the same LBA, checking that the
   entry is dropped.

Open points
-----------

- Decision 7 can still deadlock at full size. When every way of a set holds
  an errored sector of a different LBA awaiting restaging, the restaging
  allocation gets FULL, and the credits that would free a way are the ones
  withheld. Two LBAs in three ways cannot build this. The specification must
  bound it, for example by firmware restaging into another LBA or by the
  sequencer returning the credit and keeping the error record.
- The set compare of the forwarding and write-pending muxes is checked only
  by the testbench (see above).
