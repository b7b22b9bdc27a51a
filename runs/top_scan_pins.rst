Top placement: scan pins under the chains, port register guides
================================================================

With the slices at 144 entries the top's placement missed by 143.2 ps (TNS
-14,208 ps). Besides the reorder tracker's own paths, whose RTL was being
reworked, the worst list held paths that the floorplan had made long
(``build/hwc/reports/4_place.timing.rpt``)::

  -128.1 u_delivery.u_scheduler.axi_araddr[29] -> axi_araddr[29]
  -127.3 u_slice3 -> scan_out[22]
  -117.7 seq_credit_slot[11] -> u_delivery.u_credit_intake.port_slot[11]
  -107.1 u_delivery.u_stream_output.seq_tdata[141] -> scan_out[30]

- All 32 scan ports stood in a 60 um stretch west of the ``fe_*`` pins. A
  slice's chains ran from its own scan pins, in the middle of its south edge,
  up to 300 um along the strip, and the top's chains that end in the east ran
  back across half the die.
- The read-address registers belong to the fetch scheduler in the middle of
  the band, 20 buffers from the west pins.
- The credit port registers sat with the rest of the credit intake, away from
  the east pins.

Fixes in the floorplan and placement scripts:

- Each slice chain's ``scan_in`` and ``scan_out`` pins are placed right under
  the slice's own scan pins, 16 um below them across the strip.
- The top's own chains are stitched after global placement as before, and
  their pins then move to the south edge under each chain's first and last
  flop. A chain in the band then reaches its pins by one north-south wire over
  the slice row, which the top may use on M7.
- ``u_delivery.u_scheduler.axi_*`` joins the west guide with the reorder
  tracker, and ``u_delivery.u_credit_intake.port_*`` and ``seq_*`` join the
  east guide with the output queue. The east guide now spans the stream pins
  (150 to 225 um) and 20 um beyond, 60 um wide, in place of the band's whole
  height at 110 um, so that the output registers stay beside their pins.

Scan pins then depend on the placement of the chains. They are south pins,
so they must be frozen with the outline before the B0 revision.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps, ideal)
   * - 144 entries, pins and guides as before
     - -143.2
     - -14,208
     - -7.9
   * - Scan pins and guides
     - -104.4
     - -1,092
     - -11.2
   * - Scan pins and guides, reorder tracker and drop RTL as landed
     - +17.6
     - 0
     - -9.2

These three runs were read without the sign-off reading (``top_clock.rst``); with
the table reading the third placement reads +24.3 ps, TNS 0.

The second run used the reorder tracker's RTL as it stood in the working tree
then, half reworked; all of its remaining misses above -71 ps were the
tracker's. In the third, the worst setup path is
``fe_alloc_data[43] -> u_front.u_unit_table.dispatch_q`` at +17.6 ps, 11
levels of logic straight from the pin. The scan, credit and address paths no
longer show, and the floorplan and scan check passes on both levels (8 chains
of up to 1,573 flops in the top).

Not run: routing, sign-off timing. Slack rests on the slice's timing view and
the SRAMs' typical-only Liberty, so it is an estimate.
