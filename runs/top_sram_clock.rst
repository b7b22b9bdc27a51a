Top: SRAM clocks, slice taps and hold
=====================================

The top's last routed database before this work ended its ECO stage at -5.6 ps setup and
+1.4 ps hold, and sign-off read -5.2 ps setup and -6.1 ps hold at FF on it. The tree stage put
12,676 hold buffers in, up to its buffer limit (RSZ-0508). These runs found where they went and
why, on the rebuilt slice (port buffers) and with the top's RTL unchanged.

Where the hold buffers went
---------------------------

Each hold buffer of the tree stage was followed to the first cell that is not a hold buffer:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Loads of the hold buffers
     - Buffers
   * - Reorder-buffer SRAM inputs (write data, directly)
     - 2,747
   * - Stream output registers
     - 2,256
   * - Reorder-buffer cells in front of the SRAMs (the write-data muxes)
     - about 3,500
   * - Fetch scheduler, offset table, unit table, intakes, slice scan inputs
     - about 1,500

The reorder buffer's nine SRAMs were taken off the tree before it was built and each hung on a
buffer of its own beside its pin, fed from the net of the leaf buffer nearest to it. All eight
SRAMs of the reorder buffer thus shared one net of about 500 um, from a single buffer east of
them, and the clock reached them 110 ps after the registers that write them at FF (the worst
hold into an SRAM before repair was -81.0 ps against its 50 ps hold time). Hold repair strung up
to nine buffers into each write-data bit, and those paths then missed setup::

  u_delivery.u_tracker.beat_read -> ... -> hold58024 ... hold70032 (9 buffers, 245 ps)
    -> u_delivery.u_reorder_buffer.g_bank[0].u_ram_low.u_ram/wd_in[51]     -12.6 ps (SS)

The wire is the cause, so its delay does not scale with the cells' from SS to FF: at SS the SRAMs
were clocked a little before those registers, at FF well after.

Runs
----

Each variant took the same placed database. "Analysis" rows stop after the tree with no repair
and read the worst SRAM paths only.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 12 12 14

   * - Variant
     - Tree stage (setup / hold, ps)
     - Global route
     - Detailed route
     - ECO stage
     - Hold buffers (tree + ECO)
   * - Repair after global route as well, hold margin 8 ps
     - -19.2 / -68.2
     - -221.7 / +1.7 after repair (-194.1 before)
     - not run
     - not run
     - 12,467 + 9,698 at global route, 13,840 overflow; dropped
   * - SRAM buffers as placed, hold margin 8 ps
     - -19.2 / -68.2
     - -194.1 / -82.1
     - -50.9 / -65.9
     - -12.6 / +7.0
     - 12,467 + 5,689
   * - SRAM buffers BUFx16f
     - -9.1 / -7.8
     - -65.0 / -37.8
     - -34.6 / -33.9
     - -5.4 / +5.9
     - 12,558 + 6,357
   * - SRAM pins on the nearest leaf net of their gated tree
     - -226.2 / -308.3
     - stopped
     -
     -
     - the nearest leaf lay far away (368 ps of wire)
   * - As BUFx16f, slice taps padded
     - -5.7 / -19.0
     - -142.2 / -31.4
     - -38.4 / -34.6
     - -28.0 / +8.0
     - 12,638 + 5,308
   * - SRAMs on the tree, gate copies, slice taps padded
     - +1.0 / +8.0
     - -92.0 / -30.9
     - +21.6 / -21.9
     - +21.1 / +8.1
     - 5,620 + 2,335; proof undecided, dropped
   * - SRAMs on the tree, slice taps padded (kept)
     - +4.2 / +8.0
     - -107.8 / -33.2
     - +7.9 / -28.6
     - +7.6 / +8.7
     - 9,576 + 3,036

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Analysis, worst SRAM paths before repair (ps)
     - Hold into (FF)
     - Setup into (SS)
   * - SRAM buffers BUFx16f, as above
     - -81.0
     - +109.7
   * - SRAM buffer fed from the gate's output, placed beside the gate
     - -168.3
     - +89.3
   * - SRAM buffer fed from the gate's output, placed beside the SRAM
     - -86.2
     - +97.4
   * - SRAMs left on the tree as sinks
     - -47.0
     - +47.1
   * - SRAMs left on the tree, gate copies allowed
     - -26.7
     - +64.6

Fix
---

- The SRAMs stay on their gated clocks as sinks of the top's tree. The slice keeps its own
  scheme, where each SRAM pair sits beside its registers.
- The spine reached the nearest slice 154 ps before the farthest, since the clock pin is off the
  middle (read by the flat timing check). Each nearer slice's tap now gets delay buffers ahead of
  it until its pin comes within 10 ps of the latest (18 buffers).
- Hold is repaired with 8 ps in hand, since sign-off read hold 7.5 ps below the flow at FF.

Letting the tree copy clock gates as well gave the better SRAM hold and an ECO stage at +21.1 ps
setup and +8.1 ps hold, but the equivalence proof of that netlist ended inconclusive when its
30-minute budget ran out (exit 2), where the same proof of a netlist without copies ends in
about 2 minutes, so the copies were dropped.

Result, from the same placed database (``FLOW_BUILD`` run of the committed scripts):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area (um2)
   * - Tree
     - +4.2
     - 0
     - +8.0
     - 83,373
   * - Global route
     - -107.8
     - -1,158.6
     - -33.2
     - 83,373
   * - Detailed route
     - +7.9
     - 0
     - -28.6
     - 83,373
   * - ECO
     - +7.6
     - 0
     - +8.7
     - 83,606

The tree stage took 9,576 hold buffers in place of 12,558 and the ECO stage 3,036 more, and
detailed routing left no router violation. Global route still reads the reorder buffer's output mux about 100 ps short (an AO32x1
select behind three levels of rebuffering, driving a long wire), which detailed routing
recovers.
