Top clock tree: SRAM clocks, sign-off reading and trunk
=======================================================

The top's tree is balanced against the slices' own trees. The slice's timing
views are now written from its clock stage with propagated clocks, one
session per corner, so each view's clock pin carries the slice's insertion
delay (``max_clock_tree_path`` of 250 to 290 ps at the slow corner), and the
tree builder reaches the slices' pins that much earlier than the top's
registers. All figures are at the slow corner for setup and at both corners
for hold, from ``build/hwc/reports/5_clock.timing.rpt``.

SRAM clocks
-----------

The first tree missed by 187.3 ps with hold at -102.9 ps, after hold repair
had stopped at its cap of 13,543 buffers. The reorder buffer's SRAMs, taken off
their net for the tree and then hung on the nearest leaf net, were clocked at
908 ps against 540 ps for their write-data registers: the leaf buffer drove
119 fF, and the pin lay 252 ps of wire away::

  clkbuf_leaf_0__12655_/Y (BUFx4_ASAP7_75t_L)    7  119.1   72.4  656.3
  u_delivery.u_reorder_buffer.g_bank[3].u_ram_high.u_ram/clk      252.1  908.4

Each SRAM clock pin now gets a leaf buffer of its own beside the macro, of the
nearest leaf's size and driven from the net above that leaf. The slice's
directory SRAMs have a gate of their own, which the tree balances with the
registers (``rclk`` at 266 ps against 240 to 260 ps), so they stay on it.

Sign-off reading
----------------

The hook file that sets the router's sign-off reading was never read by the
layout scripts, because make did not export its path. Once read, the default
reading took the top's placement from +17.6 to -346 ps and the tree to
-640 ps, by its reading of crosstalk at twice the coupling. Sign-off times by
the libraries' tables on extracted wires, so the flow now uses the table
reading (``tools/pnr_hooks.tcl``).

Trunk
-----

With the table reading the registers' arrivals were read one by one
(``get_property arrival_max_rise`` on every clock pin, slow corner, the run
with a trunk of BUFx4 to BUFx12):

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - Pins
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - Slice clock pins (insertion of about 285 ps inside)
     - 4
     - 420
     - 438
     - 452
   * - Reorder buffer
     - 2,704
     - 684
     - 699
     - 782
   * - Reorder tracker
     - 1,992
     - 679
     - 716
     - 861
   * - Front end, port registers
     - 1 to 140 each
     - 691
     - 692 to 717
     - 717
   * - Clock gates
     - 52
     - 90
     - 584
     - 712

The groups' means lie between 691 and 716 ps, with stragglers to 861 ps in
the tracker, but the whole tree is about 700 ps deep, because the trunk needs 440 ps to reach
the slices' pins up to 400 um from the clock pin, and the slices add their
own. At that depth the 5% derates part early and late clock paths by some
70 ps where they share little of the trunk, and that undid the front end's
port hold (-102.4 ps on ``fe_alloc_data`` into ``u_front.alloc_tag_q``, with
hold repair at its cap). The trunk may now use BUFx16f and BUFx24:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run (slice with registered reset)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Tree latency, as the tree builder reports it (ps)
   * - Trunk of BUFx4 to BUFx12
     - -131.7
     - -1,516
     - -102.4
     - 399 to 802
   * - Trunk up to BUFx24
     - -110.7
     - -1,264
     - +2.6
     - 348 to 689

Two tries were not kept: the router's repair of a built tree gave -112.8 ps
(TNS -1,973) against -104.6, and 83 ps of useful skew for the tree builder
changed nothing.

What is left
------------

::

  -110.7 seq_credit_valid -> u_delivery.u_credit_intake.u_gate.u_icg      (gating)
  -101.7 seq_tready -> u_delivery.u_stream_output.queue_used[3]
   -67.9 fe_alloc_data[43] -> u_front.u_unit_table.dispatch_q
   -64.7 seq_tready -> u_delivery.u_stream_output.u_pins_gate.u_icg       (gating)
   -60.4 axi_rvalid -> u_delivery.u_tracker.u_gate.u_icg                  (gating)
   -43.5 u_slice3 -> u_delivery.u_offset_table.alloc_slot[2]

- Clock gates whose enable comes from a port pin. The tree puts the
  balancing delay below the gates, so ``u_credit_intake.u_gate`` is clocked at
  388 ps against the port budget's reference at 651 ps, and the enable path
  of 140 ps has no room. This is the slice's root gate case again. The RTL
  should register the valid before it reaches a gate's enable, or the tree
  needs a trunk of our own that keeps the delay above these gates.
- ``seq_tready`` enters the output queue's occupancy adder, and
  ``fe_alloc_data`` passes 11 levels of logic to the dispatch decision,
  straight from the pins. These are RTL paths.
- Offset-table writes from ``u_slice0`` and ``u_slice3`` cross 250 to 350 um
  of the band to the offset table's registers in the middle.

With the tracker placed freely (``global_route.rst``) the same tree script
gave -162.9 ps (TNS -1,574) and hold -109.2 ps at the slow corner: the front
end's lookup registers, behind ``u_front.u_gate_lookup_data``, were clocked at
667 ps against the port budget's reference register at 566 ps, and hold repair
stopped at its cap of 12,416 buffers. The tree builder does not hold the gated
port registers to the mean, and its outcome moves by 50 ps and more with the
placement; a trunk of our own to the slices, the band and the strip, with the
gates at its taps, is the next step.

With the slice's tree on the largest buffers too (30 ps less insertion) the
top's tree gave -103.9 ps (TNS -966) with hold met (+2.5 ps). The next run,
whose only change moved one chain's output pin off ``fe_lookup_data[7]``, gave
-161.2 ps (TNS -1,645), hold +1.0 ps. Both times the worst paths were the same
four kinds, in the same order: the credit intake's gate from
``seq_credit_valid``, ``seq_tready`` into the queue's adder, the tracker's gate
from ``axi_rvalid``, and the dispatch decision from ``fe_alloc_data``. The
credit gate's own clock moves with the tree, so that miss varies by 60 ps from
run to run.

Latest RTL
----------

The RTL then gave the read-data and credit port registers gates of their own,
took ``seq_tready`` into the pin register and valid bits only, registered the
slices' allocations where they enter the band and the dispatch check after
the port register. On it the same scripts give +38.6 ps at placement and,
after the tree, -28.8 ps (TNS -1,490), within 5% of the period::

  -28.8 seq_tready -> u_delivery.u_stream_output.seq_tdata[252]   (setup)
  -28.1 reg_addr[4] -> u_reg_port.addr_q[4]                       (hold, slow corner)

Hold repair stopped at its cap after 13,194 buffers, with the register
port's inputs still short. Counted from the database, the buffers stand in
chains of about four ahead of 3,154 pins: 883 scan inputs, 431 flop data
inputs and about 1,400 gate inputs of the logic. A tree some 600 ps deep
parts its early and late clock paths by about 60 ps under the 5% derates
where they share little of the trunk, and that is what these chains pay for.
A shorter trunk to the slices and the band is the cure, not a higher cap.

Not run: routing, sign-off timing. Slack rests on the slice's views of its
clock stage and on the SRAMs' typical-only Liberty, so it is an estimate.
