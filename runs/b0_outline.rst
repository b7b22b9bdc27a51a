B0 outline
==========

B0 gives up the north 12% of the A0 height and keeps the A0 width. It is built by the top's
layout scripts and constraints from the top's netlist, with the signed-off slice's abstract and
timing views (``make groute-hwc_b0``, Makefile section B0). The floorplan takes the cut from
``FLOW_NORTH_CUT`` (0.12 for B0, 0 for A0) and A0's west, east and south pins from A0's placed
DEF (``FLOW_PIN_REFERENCE``). The clock tree is the committed one, so the stages from the tree
on will be run again with its replacement.

Both runs below were made with ``NUM_THREADS=4`` from a clean export of commit ``ab7bc7f`` with
the B0 changes applied, because the working tree held uncommitted edits of the top's clock tree
and pins. Make was given ``-o`` for the top's netlist and the slice's views and GDS. The
synthesis stamps of both levels predate the RTL commits ``479be19`` (slice) and ``e44ce77``
(top), which by their messages change assertions only, so without ``-o`` make would have
synthesized both levels again and rebuilt the slice.

Floorplan
---------

88% of 241.92 um is 212.8896 um. Rounded to the 1 nm grid it would become 212.890 um, above
the limit of 212.8896 um, so the floorplan snaps the height down to 212.889 um. Without the B0
environment the changed scripts build A0's floorplan DEF byte for byte as ``build/hwc`` holds
it (run into a scratch folder), and ``make -n -B`` prints the same commands for
``final-hwc``, ``views-hwc`` and ``picture-hwc`` and the slice's targets with and without the B0
section. Only ``handoff`` and ``signoff`` change, since B0 joins them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - A0 (``build/hwc``)
     - B0 (``build/hwc_b0``)
   * - Die (um)
     - 725.760 x 241.920
     - 725.760 x 212.889
   * - Die area (um2)
     - 175,575.9
     - 154,506.3 (limit 154,506.76)
   * - Band (um from the south edge)
     - 119.88 to 241.92
     - 119.88 to 212.889
   * - Reorder buffer SRAMs (um)
     - 123.12 to 207.12
     - 123.12 to 207.12
   * - Die edge above the SRAMs (um)
     - 34.80
     - 5.77
   * - Offset table's south edge (um)
     - 187.92
     - 157.68
   * - Utilization at the floorplan, placed
     - 47.0%, 47.8%
     - 53.5%, 54.7%

The B0 floorplan DEF places the slices where A0 has them, and the eight reorder-buffer SRAMs at
123.12 um with their 2.16 um halo ending at 209.28 um, under the core's north edge at
211.809 um. All 85 register-port pins (``reg_*``, ``clk_reg``, ``rst_reg_n``) lie on the new
north edge. The floorplan check (``flow/check_floorplan.tcl``) passes on the B0 placement, run
by hand with the B0 environment, since ``check-floorplan-%`` reads ``flow/LEVEL/setup.tcl`` and
has no B0 form.

In the first run the pin placer placed every pin, and 789 west, east and south pins came out
up to 50.9 um from their A0 places, because its trial placement differs in the shorter die.
The floorplan now places those pins from A0's placed DEF and leaves only the north edge to the
pin placer. The placement stage still moved the top's own scan chain pins under the chain
ends in these runs, as the pin comparison record (``runs/pin_comparison.rst``) shows. The
placement script now leaves them where A0 placed them when a pin reference is given; that
change has not yet run on B0.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage (WNS / TNS / hold, ps)
     - A0
     - B0, pins by the pin placer
     - B0, A0's pins
   * - Placement
     - +69.3 / 0 / +7.1
     - +44.3 / 0 / +7.4
     - -18.3 / -18.3 / +7.1
   * - Clock tree
     - +4.2 / 0 / +8.0
     - -120.6 / -1,078.0 / +1.7
     - -127.5 / -455.0 / +7.9
   * - Global route
     - -107.8 / -1,158.6 / -33.2
     - -338.8 / -35,146.4 / -42.1
     - -354.6 / -32,260.7 / -55.5
   * - Gcell edges short of free tracks
     - none (97 edges over the adjusted capacity by 99 tracks, all with free tracks)
     - 5,896
     - 5,361
   * - Demand over capacity
     - none reported
     - 6% of the die, up to 197% at (213.2, 124.3) um
     - 6% of the die, up to 204% at (214.3, 124.3) um

The router's summary of the second run reads::

  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 204%
  near (214.3, 124.3) um. With 24341 tracks over 115% and 5361 gcell edges short of free
  tracks (0.8 tracks a crowded gcell), it is unlikely to close

Summed over 60 x 40 um tiles of ``6_groute.congestion.rpt``, the excess is horizontal and lies
over the reorder buffer's second to fourth pairs (x = 180 to 300 um), from the band's south
edge up to the die edge, with 12,621 tracks of excess in the tile at y = 120 to 160 um alone.
The east guide of the output queue (x = 660 to 720 um, y = 120 to 212 um) carries most of the
rest.
The report lists about 10,000 edges and may stop counting there. Over the SRAMs M6 is the only
horizontal layer, and in A0 the band's east-west traffic passed over the pairs in the 34.8 um
above them. B0 leaves 5.77 um there, so that traffic has no room.

The worst paths at global route run between the reorder buffer's SRAMs and its port and
read-data registers (-354.6 ps into ``g_bank[1].u_ram_low``). At the clock tree the worst path
is the clock-gate check from ``axi_rvalid`` to the reorder buffer's port gate (-127.5 ps). At
placement one path from the front end into ``u_slice0`` misses by 18.3 ps.

Decision on the slices
----------------------

The band does not route in the lower outline with the A0 slices. Global route leaves 5,361 gcell
edges short of free tracks where A0 has none, and the slack at global route is 247 ps worse than
A0's. By the specification (Floorplan, B0 outline) the four slices must therefore be reshaped
alike, to at most 66% utilization, to give the band height back. That is not done here, and
the A0 slice database stays as signed off.

A slice at 66% in place of 60% and of the same width would be about 9.3 um lower
(102.6 um x 60/66 = 93.3 um), an estimate from the utilization alone. The SRAMs would then have
about 15 um above them against A0's 34.8 um, so a reshape alone may not be enough, and the band's
arrangement (the reorder buffer's pairs along its south side) is the other thing to revisit.
Neither was tried.

Early sign-off
--------------

``signoff run -j 4 signoff/hwc_b0.toml --early build/hwc_b0/4_place.def --out build/hwc_b0/early``
on the second run's placement ends ``SIGNOFF PARTIAL``, with lock, placement (taps on all
52,468 cells), exceptions, constrained and sdc passed. The goals on the outline are not judged
in an early run. The figures above (725.760 x 212.889 um, 154,506.3 um2) are within them by
arithmetic only.

Not run
-------

- Detailed route, the ECO stage, the GDS and the B0 views, since global route overflows.
- A whole sign-off run of B0, which needs the final DEF and GDS.
- Any floorplan other than A0's arrangement in the lower outline, and the slice reshape.
