Slice detailed route
====================

The slice's detailed route now runs as a stage of its own (``flow/hwc_slice/route.tcl``,
``make route-hwc_slice``), from the global route, on M2 to M6, followed by fill of both
thresholds, extraction with the kit's rules and timing on the extracted wires at both
corners. The ECO stage (``flow/hwc_slice/eco.tcl``) then repairs on those wires by sizing
and buffering and routes the touched nets again.

SRAM pin access
---------------

The trial with the SRAM columns on the track grid left 205 violations, 199 of them on bank 1's
outer pins. Rerun on the same global route, the router left 243, and 234 of them lie at
x = 139.5 um on M4 (``build/pd/slice_dr/drc.rpt``, not kept)::

  Short            net:_08859_ net:VDD   (139.540, 15.599) - (139.576, 15.601) on M4
  Metal Spacing    net:_08856_ inst:g_bank[1].u_pipeline.g_ram[1].u_ram.u_ram
                                         (139.524, 15.168) - (139.540, 15.192) on M4

The pins of ``fakeregfile_128x64`` are 24 nm squares on M4 at the macro's edge, and the
macro's own M4 supply rails and obstruction begin 48 and 100 nm behind that edge. The faulty
wires all reach from the pin at 139.600 um into the macro to 139.540 um: the router had dropped
a via from M5 onto the pin, and the via's M4 enclosure runs along the track into the macro.
Bank 0's inner pins, whose offset from every track is the same, route clean because an M5
supply strap of the grid (pitch 5.4 um) passes right over their column, so the router there
enters each pin on M4 from outside. Over bank 1's outer column M5 is free.

The route stage now blocks M5 over every SRAM pin column, from 28 nm inside the edge to two
M5 tracks beyond it, while the detailed route runs, and removes the blockages after it. No
floorplan or placement changes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run (same global route)
     - Violations
     - WNS (ps)
     - Hold (ps)
   * - Columns on the track grid, trial
     - 205
     - not extracted
     - not extracted
   * - Same, rerun
     - 243
     - not extracted
     - not extracted
   * - M5 blocked over the pin columns
     - 0
     - +67.6
     - +2.0
   * - ECO stage on the routed database
     - 0
     - +67.6
     - +9.7

The route takes 22 s on 8 threads, after six rounds (6,620 violations in the first, 3 before
the last)::

  router violations 0
  7_route wns_ps 67.6 tns_ps 0.0 hold_ps 2.0 area_um2 9974
  8_eco wns_ps 67.6 tns_ps 0.0 hold_ps 9.7 area_um2 10034

Slack is on the extracted wires at the slow corner for setup and both corners for hold. The
ECO stage inserted 774 hold buffers and resized 129 cells to bring hold up to the slice's
6 ps margin, and routed 237 nets again, with no violation.

GDS, views
----------

The GDS is streamed by KLayout from the final DEF with the kit's cells (``flow/lib/stream.py``);
the directory SRAMs have no layout and stay black boxes. The slice's abstract and its three
timing views are written from the ECO stage's database and parasitics, one session a corner,
from the constraints without their driving cells. The top now reads these in place of the clock
stage's.

Not checked here: the kit's DRC deck (sign-off runs it). The SRAMs' Liberty is typical only,
so the slack is an estimate.
