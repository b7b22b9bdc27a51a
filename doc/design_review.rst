Design review
=============

The plan went through two review rounds before design work, each working
concrete cases through it. Each row below is a fault shown by its failing
case, with the change made in the *Specification* and what covers it now.

Bench runs are named as in the design file, and a quoted case is a directed
test within that run, as ``tb/hwc_tests.svh`` labels it. Unit testbenches are
named by their file in ``tests/unit`` and the task or section that holds the
case. Flow runs are named by their record in runs/. "Not covered yet" means
that no run, testbench or model reaches the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 32

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One allocation and one lookup a cycle on one slice. Offset-table
       entries written by read-modify-write drain allocations at 0.5 a cycle,
       and pipelined updates of one row lose an entry.
     - Serious
     - Offsets allocated in order, whole rows from row-assembly registers,
       write-queue headroom behind ``fe_alloc_ready``
     - ``dirrate``, allocations of 12 units at two requests a cycle. 'Back-to-
       back allocations into one offset-table row' in ``units``.
       ``hwc_delivery_tb.sv``, ``test_void``, writes a completed row and a
       queued unit's partial row in one cycle. ``hwc_front_tb.sv``, HEADROOM,
       closes the allocation port from a forced headroom.
       ``hwc_delivery_tb.sv``, ``test_write_queue``: ten fourth entries of a
       row and then ten units completed with an open row, through a stand-in
       of the allocation port that takes one request a cycle behind the
       registered headroom. The queue reaches 6 rows, the headroom falls
       whenever more than 2 are queued and holds requests back, and every slot
       is fetched in offset order. The queue drains a row a cycle and gains
       one only when a completed row meets a queued unit's partial row, so at
       one request a cycle its last entries are not reached.
   * - R2
     - Unit 3, offset 17 is delivered without its slot, so the sequencer
       cannot name the slot in its credit.
     - Serious
     - ``tuser`` carries the slot, void sectors get no credit
     - Every bench run forms each credit from the delivered ``tuser`` and
       checks every field of it. ``hwc_delivery_tb.sv`` checks ``tuser`` on
       every beat.
   * - R3
     - 256 sequential LBAs share one tag and land in one slice and one bank,
       so the tracker fills at the 129th sector.
     - Serious
     - Slice and bank in the low bits of the index
     - ``workload`` checks that each unit of sequential LBAs puts 6 sectors
       in every slice and bank.
   * - R4
     - The 48th sector of a unit is fetched about 20 cycles after its
       allocation, before the front end has written it.
     - Serious
     - Commit per offset, a unit is queued only when complete
     - 'Commits held back' in ``delivery``. The reference model fails a read
       of an uncommitted slot in every run.
   * - R5
     - Nine writes of one LBA into one open unit fill its set, the ninth is
       FULL and the unit never fills.
     - Serious
     - Seal request, unallocated offsets delivered void
     - 'Nine writes of one LBA at queue depth 1' in ``units``, sealed and
       retried until the walk frees the stale ways
   * - R6
     - The kit's SRAM models OR each write into the old row, so a reused
       reorder-buffer row reads old OR new data.
     - Serious
     - Behavioural models with plain writes for the three macros
     - ``workload`` with the behavioural models, over many wraps of the tag
       ring, and the sign-off command's gate-level runs of the slice's
       synthesized and final netlists from three random starts and from all
       ones, SRAM contents included (``runs/signoff_hwc_slice.rst``, second
       run).
   * - R7
     - 16 open units and one being walked leave no number or rows for a
       replacement.
     - Serious
     - 5-bit unit numbers, 21 in use at most, 252 offset-table rows, BUSY
     - 'Sixteen units open while others are fetched, and BUSY' in ``units``.
       ``hwc_front_tb.sv``, OPEN AND IN-USE LIMITS.
   * - R8
     - Ungated slice input registers, ungated top groups and 35% SLVT give
       about 25% idle power.
     - Serious
     - Every register group gated, SLVT aimed at 10%, power table
     - ``idle`` gives the idle activity and checks that no port moves. An
       extra bench repeats it with a check bound to every clock-gate cell,
       which holds each enable low through the window. The design file's
       bench may not reach into the design, so the check counts for coverage
       and mutants but not at a release, and it has not been run on the
       netlists.
       ``hwc_slice_tb.sv`` checks that no edge of the root clock reaches an
       idle slice. Not covered yet: the idle-power script against
       ``workload`` on routed netlists, as nothing is routed.
   * - R9
     - 12% of 260 um leaves 228.8 um, below the 229.0 um stack of the first
       B0 plan.
     - Serious
     - The strip comes from the band. With the A0 slices the band did not
       route, so B0's four slices are reshaped alike to 151.632 x 93.960 um
     - The B0 outline record: B0 at 725.760 x 212.889 um routes with no
       violation, keeps A0's west, east and south pins and passes sign-off's
       timing check. No whole sign-off run of B0 yet.
   * - R10
     - A same-bank conflict delayed a lookup inside the slice, so a later
       allocation could overtake it.
     - Minor
     - Skid buffer in the top, lookup goes ahead of later requests
     - 'Allocation and lookup in one cycle, one LBA, then a lookup to another
       slice' and 'allocation and lookup in one cycle, one bank, other LBAs'
       in ``races``. ``hwc_front_tb.sv``, SKID BUFFER, with one cycle of
       lowered ready and a 7-edge latency.
   * - R11
     - Two IDs interleaved beat by beat halve the stream, because reads wait
       behind writes.
     - Minor
     - Stream read takes the bank, writes wait in a two-entry buffer
     - ``hwc_delivery_tb.sv``, ``test_interleave_rate``, at least 0.42 beats
       a cycle (the link's rate). Interleaved reads in ``delivery`` and
       ``mixed``.
   * - R12
     - An error response cannot mark beats already sent.
     - Minor
     - Error bit from the failing beat through ``tlast``
     - 'Errors: one inside a sector and one on its last read' in
       ``delivery``, one error in ``registers``, random errors in ``mixed``.
       ``hwc_delivery_tb.sv``, ``test_errors``.
   * - R13
     - 64 tags cover 1.9 us, not the stated 2 us, as tags wait in ring order.
     - Minor
     - One tag per read. With read data interleaved across at most the 8
       oldest reads (*Integration notes*, Rules for the neighbors), about
       1.65 us is stated
     - ``latency`` (``+interleave_reads=8``): a link of 16 GB/s with 1.5 us
       of read latency, where the stream keeps 16.00 GB/s. With
       ``+read_latency_ns=1700`` it still gives 16.00 GB/s, and from 1850 it
       fails its limit of 98% of the link. Interleave across every
       outstanding read gives 13.7 to 13.9 GB/s at 1.5 us, outside the rule.
   * - R14
     - A full tracker stalls the in-order walk, and below 48 entries a unit in
       one slice deadlocks.
     - Minor
     - Stall stated, 48 entries as a correctness floor
     - ``hwc_delivery_tb.sv``, ``test_tracker_full``: three units of 48
       sectors in one slice with credits held stop the walk at
       ``TRACKER_ENTRIES`` and resume with the credits.
       ``hwc_slice_tb.sv``, ``case_tracker_full``. No bench run puts a unit
       in one slice.
   * - R15
     - A 256-bit segment across the band exceeds 300 um without pipeline
       stages.
     - Minor
     - Register after the bank mux and a mid-band stage, output queue depth
       derived from them
     - *Top placement: scan enable, clk_reg chain and port guides*: after the
       guides the stream's paths leave the worst list. Its remaining misses
       predate the head descriptor register and the drop intake, and the top
       has not been placed since. ``hwc_delivery_tb.sv``, ``test_bursts``, at
       least 0.95 beats a cycle through the output queue.
   * - R16
     - A registered port cannot wake a slice a cycle ahead of the request.
     - Minor
     - Wake travels with the request, edge 2 is the first gated edge
     - 'A lone request to an idle slice' in ``dirrate``, with the allocation
       and lookup results on the sixth edge

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 32

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - First beats of nine tags, all bank 0, arrive in cycles 0 to 8 while the
       stream reads bank 0 in cycles 0, 4 and 8. The two-entry write buffer
       overflows.
     - Serious
     - ``axi_rready`` falls before a bank's buffer can fill, with room kept
       for beats already accepted
     - ``hwc_delivery_tb.sv``, ``test_nine_tags``: the buffers reach two
       entries and ``axi_rready`` falls, and every case checks each bank for
       overflow. 'Nine and more tags' first beats interleaved' in
       ``delivery`` drives the pattern at the ports, but ``axi_rready`` does
       not fall there.
   * - S2
     - Offset 7 is answered FULL six cycles late, while offset 8 succeeds in
       another slice and takes 7's place in the row.
     - Serious
     - One allocation in flight per unit, ORDER for any other offset or for an
       allocation or seal with one in flight
     - 'A FULL among pipelined allocations of one unit' in ``units``.
       ``hwc_front_tb.sv``, BACK-TO-BACK REQUESTS OF ONE UNIT. Counterexample
       1 of *Model checking*.
   * - S3
     - A third write of one LBA matches a dropped and a live tracker entry,
       and the one-hot readout ORs two slots, voiding an unrelated sector.
     - Serious
     - Dropped entries are left out of the LBA search and its bypass. The
       message model gets three ways.
     - 'Three writes of one LBA while older copies are in flight' in
       ``delivery``. ``hwc_slice_tb.sv``, ``case_three_writes`` at distances
       1 to 4 and ``case_repeat_overwrite``. The lifecycle model and its
       mutant 5 (*Model checking*).
   * - S4
     - Read data and credits from before a core reset are taken for new ones.
     - Serious
     - The link controller and sequencers cancel earlier reads and credits
       before the ports reopen (environment rule)
     - 'Core reset with reads and credits outstanding' in ``resets``
   * - S5
     - A lookup hits a slot before its commit, or after its credit frees it
       and it is allocated again.
     - Serious
     - No block change. Front-end rules bind the host-read path (wait for the
       commit, write a new slot only after earlier reads of it finish).
     - No block test, as the rules bind the front end. The bench's front end
       follows them, and 'a lookup that hits an uncommitted slot' in
       ``units`` holds its host read until the commit.
   * - S6
     - An errored sector either loses its data or holds its tracker entry for
       ever.

       With that fixed, writing the lifecycle model found a deadlock. Every
       way of a set holds an errored sector of a different LBA, each credit
       withheld until its LBA is staged again. The staging allocation is
       FULL, and the only credits that could free a way are the withheld
       ones.
     - Serious
     - The sequencer reports the slot to firmware and returns its credit once
       the LBA is staged again.

       When that allocation is FULL or BUSY, firmware reads the errored
       slots' data from host memory itself and returns their credits
       (*Interface*, Credits). BUSY is needed because errored sectors can also
       hold every tracker entry of a slice while all 21 numbers are in use,
       and the walk then waits for an entry that only their credits free.
     - 'Errors ... the credit is withheld until the LBA is staged again' in
       ``delivery``. ``mixed`` withholds the credit of every errored sector
       in the same way. 'A set held by errored sectors alone' in
       ``delivery``: eight errored sectors fill one set, staging two of their
       LBAs again is FULL, and once firmware returns the eight credits all
       eight LBAs are staged again. The lifecycle model cannot build the
       deadlock with two LBAs in three ways. The BUSY case (144 errored
       sectors of one slice with all numbers in use) is not covered yet.
