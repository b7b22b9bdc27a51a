Top placement: scan enable, clk_reg chain and port guides
=========================================================

The first placement of the top missed by 88.6 ps. The worst paths ran from
the stream output registers to the ``seq_tdata`` pins, with six repair
buffers between them, because the placer had pulled the output queue west
towards the reorder buffer.

We added placement guides for the output queue (beside the east pins) and
for the reorder tracker (west, with the AXI port registers). The next run
missed by 556.7 ps, and its worst paths were no longer the stream:

- ``scan_en`` to the SE pins across the whole die, timed at 833 ps. The flow
  frees the scan enable, so that shift paths get hold repair, and so timed its
  setup at the core clock too. Sign-off holds it constant in both modes. The
  flow now times only its hold.
- ``scan_out[31]``, the end of the ``clk_reg`` chain, carried an output delay
  on ``clk_core`` and so became a crossing bounded by one core period. Its
  ports now count on ``clk_reg``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - First placement
     - -88.6
     - -85,461
   * - Guides
     - -556.7
     - -1,329,948
   * - Guides, scan fixes
     - -166.5
     - -10,301

What is left, from ``build/hwc/reports/4_place.timing.rpt``::

  -166.5 u_delivery.u_tracker.head[3] -> u_delivery.u_tracker.beat_user[10]
  -148.7 u_slice3 -> u_delivery.u_tracker.drop_slot[7]
  -143.5 u_delivery.u_tracker.head[3] -> u_delivery.u_scheduler.queue_delivery[0]

- The reorder tracker's own logic from ``head`` is too deep for one cycle.
- Drops from ``u_slice3`` reach the tracker in the west across some 600 um,
  with 500 ps left to the top by the slice budget. Either the drop path gets a
  register in the band, or the tracker moves to the middle of the band.
- Scan outputs of chains that end in the east travel to the scan pins in the
  middle of the south edge (-117 ps on ``scan_out[30]``). Placing each chain's
  pins under its ends after stitching would cure that.

Not run: clock tree, routing, hold at the fast corner. Slack rests on the
slice's placed-stage timing view and on typical-only SRAM Liberty, so it is an
estimate.
