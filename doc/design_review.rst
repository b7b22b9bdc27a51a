Design review
=============

The plan was reviewed in two rounds before design work, by readers who had
only the requirements and the plan and who each worked concrete cases through
it. Each row below is a fault shown by its failing case, with the change made
in the *Specification* and the test or run that covers it. Runs are named as
in the testbench, and a case named with a run is a directed test within it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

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
     - ``dirrate`` with allocations over several units. 'Allocations to one
       row back to back' and 'write queue held full' in ``races``.
   * - R2
     - Unit 3, offset 17 is delivered without its slot, so the sequencer
       cannot name the slot in its credit.
     - Serious
     - ``tuser`` carries the slot, void sectors get no credit
     - ``workload``, every credit formed from the delivered ``tuser``
   * - R3
     - 256 sequential LBAs share one tag and land in one slice and one bank,
       so the tracker fills at the 129th sector.
     - Serious
     - Slice and bank in the low bits of the index
     - 'Sequential LBAs spread over slices and banks at 16 GB/s' in
       ``workload``
   * - R4
     - The 48th sector of a unit is fetched about 20 cycles after its
       allocation, before the front end has written it.
     - Serious
     - Commit per offset, a unit is queued only when complete
     - 'Commits held back, no read of a slot before its commit' in ``races``
   * - R5
     - Nine writes of one LBA into one open unit fill its set, the ninth is
       FULL and the unit never fills.
     - Serious
     - Seal request, unallocated offsets delivered void
     - 'Nine writes of one LBA, then seal' in ``fullseal``
   * - R6
     - The kit's SRAM models OR each write into the old row, so a reused
       reorder-buffer row reads old OR new data.
     - Serious
     - Behavioural models with plain writes for the three macros
     - ``workload`` over more than one wrap of the tag ring. Netlist runs from
       random and all-ones SRAM contents.
   * - R7
     - 16 open units and one being walked leave no number or rows for a
       replacement.
     - Serious
     - 5-bit unit numbers, 21 in use at most, 252 offset-table rows, BUSY
     - '16 units open while others are walked' and 'BUSY on a number in use'
       in ``units``
   * - R8
     - Ungated slice input registers, ungated top groups and 35% SLVT give
       about 25% idle power.
     - Serious
     - Every register group gated, SLVT aimed at 10%, power table
     - Idle-power script on the routed netlists, ``idle`` against
       ``workload``
   * - R9
     - 12% of 260 um leaves 228.8 um, below the 229.0 um stack of the first
       B0 plan.
     - Serious
     - The strip comes from the band, slices keep their A0 outline
     - B0 floorplan script (height from the A0 height), B0 utilization figure
   * - R10
     - A same-bank conflict delayed a lookup inside the slice, so a later
       allocation could overtake it.
     - Minor
     - Skid buffer in the top, lookup goes ahead of later requests
     - 'Allocation and lookup on one bank in one cycle, then a request to
       another slice' in ``races``
   * - R11
     - Two IDs interleaved beat by beat halve the stream, because reads wait
       behind writes.
     - Minor
     - Stream read takes the bank, writes wait in a two-entry buffer
     - 'Beat-by-beat interleaving, one stream beat a cycle' in ``interleave``
   * - R12
     - An error response cannot mark beats already sent.
     - Minor
     - Error bit from the failing beat through ``tlast``
     - 'Error on the last read of a sector' in ``errors``
   * - R13
     - 64 tags cover 1.9 us, not the stated 2 us, as tags wait in ring order.
     - Minor
     - One tag per read, 1.9 us stated
     - ``workload`` at the stated read latency
   * - R14
     - A full tracker stalls the in-order walk, and below 48 entries a unit in
       one slice deadlocks.
     - Minor
     - Stall stated, 48 entries as a correctness floor
     - 'A unit with all 48 sectors in one slice' in ``units``
   * - R15
     - A 256-bit segment across the band exceeds 300 um without pipeline
       stages.
     - Minor
     - Register after the bank mux and a mid-band stage, output queue depth
       derived from them
     - Placed timing of the band, recorded in runs/
   * - R16
     - A registered port cannot wake a slice a cycle ahead of the request.
     - Minor
     - Wake travels with the request, edge 2 is the first gated edge
     - 'Request to an idle slice, result on the sixth edge' in ``races``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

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
     - This case in ``interleave``, with the stream rate checked against
       16 GB/s
   * - S2
     - Offset 7 is answered FULL six cycles late, while offset 8 succeeds in
       another slice and takes 7's place in the row.
     - Serious
     - One allocation in flight per unit, ORDER for any other offset or for an
       allocation or seal with one in flight
     - 'FULL at offset 7 with offset 8 sent behind it' and ORDER cases in
       ``units``
   * - S3
     - A third write of one LBA matches a dropped and a live tracker entry,
       and the one-hot readout ORs two slots, voiding an unrelated sector.
     - Serious
     - Dropped entries are left out of the LBA search and its bypass. The
       message model gets three ways.
     - 'Third write of one LBA with both earlier slots in flight' in
       ``races``. Message model in *Model checking*.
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
     - No block test, as the rules bind the front end. The testbench's front
       end follows them.
   * - S6
     - An errored sector either loses its data or holds its tracker entry for
       ever.
     - Serious
     - The sequencer reports the slot to firmware and returns its credit once
       the LBA is staged again
     - 'Errored sector, credit withheld until the LBA is staged again' in
       ``errors``
