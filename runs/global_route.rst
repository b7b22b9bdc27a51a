First global routes
===================

Both levels were routed globally from their clock stages
(``flow/LEVEL/route.tcl``), with M2 keeping half its capacity, M3 70% and the
layers above 85%. M2 gives tracks to the followpin rails and to pin access,
and M3 to the vias down to it. The kit's technology LEF has no antenna rules
and no diode cell, so ``check_antennas`` finds nothing and there is nothing to
repair. No detailed route was started.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 12 12 24

   * - Level
     - Overflow
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Run time
   * - hwc_slice
     - 1 gcell edge, by 1 track
     - +48.5
     - 0
     - +3.7
     - 9 s
   * - hwc
     - 18,796 gcell edges short
     - -381.9
     - -132,179
     - -33.8
     - 88 s

The slice routes. One gcell edge at (77.0, 58.1) um carries 19 wires for 18
adjusted tracks, and the router reports free tracks there. Slack at global route is 33 ps under that after the tree,
and hold at the fast corner falls from +6.1 to +3.7 ps, inside the 6 ps
margin but met.

The top does not route. The router finds 5% of the die asking for more
than a detailed route can fill, up to 349% near (127.7, 94.6) um, with 77,611
tracks over 115% and 18,796 gcell edges short of free tracks.

Summed over 60 x 40 um tiles from ``6_groute.congestion.rpt``, nearly all of
the excess lies between x = 60 and 180 um, in the band (y above 120 um) and
down into ``u_slice0``. That is the west guide, which holds the reorder
tracker and the read-address registers in 118 um of width, and the first two
reorder-buffer pairs beside it. The report lists 10,000 horizontal edges, where
it may stop counting, against 3,869 vertical ones.
Over the SRAMs only M5 and up are free, and M6 is the only horizontal layer
there, so the beats from the AXI pins and the tracker's traffic to the
middle of the band must pass over or around the pairs. The floorplan has to
change there before any detailed route: a wider tracker region or the
tracker above the pairs, and wider channels between the pairs, were the
next tries.

Channels of 21.6 um between the pairs, in place of 10.8, so that each bank's
write buffer (512 flops) could stand beside its pair's pins, made it worse
and were not kept: placement -67.5 ps (from -28.4), after the tree -113.3 ps,
and at global route 27,164 gcell edges short of free tracks, up to 333% near
(119.7, 200.6) um, where the west guide meets the first pair.

Mapping the 3,000 nets named most often in the congestion report to the
cells on them showed 1,251 on the reorder tracker, 288 on the reorder buffer
and 55 on the fetch scheduler. Held in the west guide, the tracker's
descriptor muxes had crowded against the guide's east edge (up to 773 cells
in a 40 x 40 um tile at x = 80 to 120 um, while the guide's west 80 um stayed
empty). Only the tracker's port registers (``u_delivery.u_tracker.port_*``)
and the read-address registers now stay in the west guide, 70 instances, and
the rest of the tracker is placed freely:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, west guide
     - Placement WNS (ps)
     - Global route
     - Global route WNS (ps)
   * - Whole tracker
     - -28.4
     - 18,796 gcell edges short
     - -381.9
   * - Tracker's port registers only
     - +32.0
     - 206 edges over the adjusted capacity, all with free tracks
     - -133.4

The top now routes globally: 206 gcell edges exceed the adjusted capacity, by
307 tracks in all, and every one of them has free tracks left. Its tree of that run missed
setup by 162.9 ps and hold by 109.2 ps (``top_clock.rst``), so no detailed
route was started at the top.

On the latest placements (slice tree up to BUFx24, scan pins kept two tracks
from other pins) the slice has 7 gcell edges over the adjusted capacity by 7
tracks and the top 656 edges by 1,389 tracks, all with free tracks (9 s and
51 s). Slack at global route is +33.6 ps for the slice (hold +1.9 ps) and
-153.7 ps for the top (hold -30.1 ps at the fast corner).

On the top's latest RTL (port gates, stream ready and dispatch registered)
the top has 292 edges over the adjusted capacity by 373 tracks, all with free
tracks, and reads -87.5 ps at global route (hold -64.9 ps, after hold repair
had stopped at its cap).

Detailed route of the slice
---------------------------

The slice meets after its tree and routes globally with free tracks on every
edge, so its detailed route was tried from the same script, with these lines
after the global route (M2 to M6, then fill of both thresholds)::

  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build_dir/reports/7_route.drc.rpt
  filler_placement $kit_fill_cells

It took 43 s and did not close: 285 violations were left after six rounds,
108 metal spacing, 74 end-of-line spacing, 36 shorts and 20 end-of-line
keep-outs on M4, 25 cut spacing on V4, and a few on M5 and V5.

Of the 285, 265 lay on bank 1's inner pins (x = 123.0 um), whose macros stood
at 123.012 um, against 12 on bank 0's outer pins at 11.880 um. The fakeregfile's
pins are 24 nm squares on M4 at the macro's edge, so the macro's offset from
the M5 and M4 track grids decides how the router reaches them:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Macro columns
     - Bank 0 x (um)
     - Bank 1 x (um)
     - Violations
   * - Snapped to the site (0.054 um)
     - 11.880
     - 123.012
     - 285
   * - Halo of 4.32 um in place of 2.16 (not kept)
     - 11.880
     - 123.012
     - 270
   * - Snapped to 0.432 um (not kept)
     - 11.664
     - 122.688
     - 2,098
   * - 0.216 um past a multiple of 0.432 um (kept)
     - 11.880
     - 122.904
     - 205

With the kept columns bank 1's inner pins route clean, and 199 of the 205
violations lie on bank 1's outer pins (x = 139.6 um), whose offset from the
tracks equals that of bank 0's inner pins, which route clean. That cause was
not found. Extraction then stops on the shorts, so no routed timing exists. The detailed route is left out of the committed script until
the slice routes clean; both levels' scripts end at global route.

Not run: routed timing, DRC by the kit's deck, fill on a clean route.
