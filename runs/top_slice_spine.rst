Top clock: slices on a spine of their own
=========================================

On the 780 x 260 um outline the top's tree ran about 600 ps deep and hold repair stopped at
its cap. All runs below are on the new outline (``top_outline.rst``) and the RTL with the
stream's pin register gates, from the same placement (+49.1 ps), with the slice's routed views.
Slack is the flow's own, on estimated wires, after repair.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 20

   * - Clock structure
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold repair
   * - Taps of our own along the strip and up the channels, the tree builder below each tap
       and clock gate (``-clk_nets``), not kept
     - -111.2
     - -25,277
     - -286.5
     - at its cap, 12,189 buffers
   * - Slices off the tree, on a spine from the clock pin, not kept
     - -19.5
     - -151
     - -71.0
     - at its cap, 12,411 buffers
   * - Same, spine delayed to balance the slices, taps chained in series (a fault), not kept
     - -128.2
     - -1,072
     - -76.0
     - at its cap, 12,375 buffers
   * - Spine delayed to balance the slices, a tap of its own for each slice (kept)
     - -83.3
     - -376
     - +1.9
     - 12,520 buffers, within its cap

Taps below the trunk
--------------------

With the tree builder given only the taps and the nets behind the 59 clock gates, each gated
net got a tree of its own, 45 to 256 ps deep, and none was balanced against another. The
registers then lay 580 ps apart (``CTS-0928``), from 252 ps in the front end to 790 ps in the
east of the band. The spine itself was slow where its repeaters stood 164 um apart: the flow
times the clock wires after the tree with the platform's estimate of 51 ohm/um, against M5's
19 that the tree builder uses. The clock stage now keeps M5's estimate after the tree too.

Slices on a spine
-----------------

The tree builder is left to build the top's own registers whole, with the slices' clock pins
taken off the net, and it then reaches them at 495 to 560 ps (path depth 13 to 18). Without the
slices it is hardly shorter than with them, so the depth comes from the top's own tree, whose
59 gated branches the builder balances against each other.

After the tree the slices' pins hang on a spine of our own (``flow/hwc/clock.tcl``): a
BUFx24 beside the clock pin, a repeater every 60 um along the middle of the strip, and a BUFx16f
beside each slice's pin that drives that pin alone. The routed slice's view gives 232 to
272 ps from its pin to its registers at the slow corner, so BUFx4 delay cells go in ahead of
the spine until the slices' pins arrive, on average, that much before the mean of the top's
registers::

  slice clock spine: 6 repeaters, 5 delay buffers, slice pins at 328.3 ps for an aim of
  323.2 ps (top registers' mean 573.2 ps)

Left without the delay, the slices' registers ran some 170 ps ahead of the top's, and the
slices' outputs needed hold buffers on every path into the top. With the delay, hold repair
ends within its cap and hold is met at both corners (+1.9 ps). The worst setup paths are now
the slices' results into the fetch scheduler's clock gate and into the drop intake, from the
east-most slice, and the front end's dispatch into ``u_slice0``::

  -83.3 u_slice3 -> u_delivery.u_scheduler.u_gate.u_icg              (gating)
  -40.4 u_front.alloc_index_q[2] -> u_slice0
  -34.6 u_slice3 -> u_delivery.u_drop_intake.g_slice[3].set[12]
  -30.1 u_delivery.u_scheduler.walk_slot[12] -> u_delivery.u_credit_intake.seq_credit_ready

The gate is clocked at 320 ps in the top's tree, ahead of the registers it serves, while the
slice's result leaves at about 700 ps, so no balance of the spine closes that path. Its enable
must come from a register in the band, as the slice's own root gate does.

Not run: the tree builder on the new outline with the slices as its sinks (the committed
structure of the old outline), for a comparison on equal placement. Slack rests on the slice's
views and the SRAMs' typical-only Liberty, so it is an estimate.
