Top outline from the slice
==========================

The top's outline was still the plan's 780 x 260 um, drawn for slices of 182 x 122 um. The
slice is now 151.632 x 102.600 um (its scan netlist at 60%), so the floorplan script derives
every figure of the top from the slice's abstract and the reorder buffer's SRAM
(``flow/hwc/setup.tcl``, OUTLINE). The outline is frozen at RTL freeze, so these figures
follow the slice until then.

Derivation
----------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - From
     - Value (um)
   * - Slice channel
     - the specification's 12 um, snapped down to the 0.432 um grid of the slices
     - 11.664
   * - Slice row
     - 4 x 151.632 + 3 x 11.664
     - 641.520
   * - Slice row's south edge
     - strip of 16 um, up to the 2.16 um row grid
     - 17.280
   * - Band's south edge
     - 17.280 + 102.600
     - 119.880
   * - Reorder buffer
     - 3.24 um of halo and rows above the band's edge, on the row grid
     - 123.120 to 207.120
   * - B0 height needed
     - 207.120 + 3.24 of halo and rows + 1.08 of margin
     - 211.440
   * - A0 height
     - 211.440 / (1 - 0.12), up to the row grid
     - 241.920
   * - Width
     - 3.0 x 241.920, up to the slices' grid
     - 725.760
   * - West and east pins
     - 10.8 um above the band's edge, 10.8 um below the B0 cut at 212.890
     - 130.680 to 202.090

The slice row stands in the middle of the die, from 41.904 to 683.424 um, which leaves a column
of about 41 um at each end beside it. The B0 cut leaves the band 93.0 um, 5.8 um above the
reorder buffer. The offset table's place is taken from the height of the revision, so B0 moves
it down with the north edge. The fe_* pins stay in the middle 200 um of the south edge, and the
reg_* pins on the north edge from 30 um west to 170 um east of the middle.

The channels read 12.10 um before, because each slice's origin was rounded up to the grid
after adding the 12 um channel. The own layout check now reads 11.664 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, placement on the latest RTL
     - 780 x 260 um
     - 725.760 x 241.920 um
   * - Channels (um)
     - 12.10
     - 11.664
   * - West and east pins (um from the south edge)
     - 150 to 225
     - 130.68 to 202.09
   * - Utilization of the core
     - 41.4%
     - 47.8%
   * - WNS at placement (ps)
     - +38.6
     - +49.1
   * - TNS at placement (ps)
     - 0
     - 0

The placement with the new outline passes the floorplan check (pins on their sides, channels
up to 11.664 um, the reorder buffer's pairs back to back). The 780 x 260 column comes from the
RTL before the stream's pin register gates; the new column is on the RTL with them.
