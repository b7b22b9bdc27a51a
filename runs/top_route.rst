Top global route on the new outline
===================================

The top's route stages are the slice's (``flow/hwc/groute.tcl``, ``route.tcl``, ``eco.tcl``), on
M2 to M7 with M8 and M9 left to the supply mesh. On the new outline the band is 122 um tall in
place of 140, and the reorder buffer's SRAMs take 84 um of it, so the strip and the band meet
only through the slices' channels, the columns beside the slice row and M7 over the slices.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Top, global route
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Congested gcell edges
   * - Cells free to fill channels and columns
     - -283.2
     - -8,478
     - -29.4
     - 1,380, 1,036 at the mouth of the channel west of ``u_slice1``
   * - Soft blockages over the three channels and their mouths
     - -124.9
     - -5,639
     - -36.4
     - 749, 711 in the column east of ``u_slice3``
   * - Same, east guide kept to the band (not kept)
     - -282.3
     - -14,486
     - -61.1
     - 1,207, in the same column
   * - Channels blocked, port buffers
     - -215.6
     - -8,162
     - -43.8
     - 1,219, in the same column
   * - Channels and both end columns blocked, port buffers
     - -234.4
     - -7,142
     - -111.4
     - 185, none over 43 in a 20 um tile

The congestion report, summed over 20 um tiles, put the first hot spot at the channel between
``u_slice0`` and ``u_slice1`` (x = 180 to 220 um, y = 100 to 140 um), where the channel opens
under the gap between the second and third reorder-buffer pairs. With the channels kept free of
cells the spot moved to the east column, which held 1,324 cells below the band, 1,114 of them
unnamed logic and 210 of the output queue's, whose wires all climb into the band there. With
the end columns blocked as well the strip and the band keep their cells, and 185 edges stay
congested.

The last run used the slice's views from before its port buffers (``make -o``), and it is the
state of the committed floorplan script.

Timing at global route
----------------------

Setup falls by 100 to 200 ps from the tree to the global route in every run, on the reorder
buffer's paths between its SRAMs and the read-data registers::

  -215.6 u_delivery.u_reorder_buffer.ram_read -> u_delivery.u_reorder_buffer.out_data[204]
  -184.2 u_delivery.u_reorder_buffer.g_bank[2].u_ram_high.u_ram -> ...out_data[190]

Hold repair stopped at its cap in two of the last three trees (12,655 buffers in the last), so
hold at global route is still short at the fast corner. Neither level of slack allows a
detailed route by our own rule, so the trial below was run only to see whether the router
converges on this floorplan.

Detailed route
--------------

On the first global route (1,380 edges) the router's violations went 11,721, 11,841, 10,156,
17,390 in four rounds, 17,036 of the last within x = 180 to 240 um and y = 80 to 160 um, the
channel's mouth. That run was stopped there.

With the channels and end columns blocked the router closed the signal wiring in five rounds
(5,379, 1,813, 865, 444, 205, then 0) and left 45 markers, all metal spacing between the VDD and
VSS straps of the M8 and M9 mesh::

  Metal Spacing  net:VDD net:VSS  (3.480, 6.880) - (719.680, 7.680) on M8

Straps of 1.6 um need 1.0 um beside a long neighbour by the technology LEF's spacing table, and
the mesh had 0.8. With 1.0 the same scripts route the top with no violation, in 55 s:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Top, mesh spacing 1.0 um, channels and columns blocked
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - Placement
     - +46.1
     - 0
     - +7.1 (ideal)
     -
   * - Clock tree (hold repair at its cap, 12,676 buffers)
     - -12.4
     - -195
     - -78.8
     -
   * - Global route (218 congested edges)
     - -166.0
     - -8,958
     - -107.6
     -
   * - Detailed route, extracted
     - -39.8
     - -2,518
     - -75.8
     - 0
   * - ECO stage with slew repair, extracted (not kept)
     - -150.5
     - -2,235
     - -1.1
     - 0
   * - ECO stage without slew repair, extracted (kept)
     - -5.6
     - -23
     - +1.4
     - 0

The first ECO stage brought hold from -75.8 to -1.1 ps with 5,315 hold buffers, but its repair
of slew on the extracted wires put 3,640 buffers on 3,540 nets, up to nine along one net over
the slices, and timed them without wires. Once routed, the read-data ready register of the
reorder buffer reached the ``axi_rready`` pin at -150.5 ps. The ECO stage now leaves slew to
the placement's repair: with sizing, 6,082 hold buffers and setup repair alone, 6,689 cells
changed and 1,041 nets were routed again, with no violation, in 17 s of detailed route. The
worst paths left are the tracker's bank select into the reorder buffer's SRAMs::

  -5.6 u_delivery.u_tracker.beat_bank[1] -> u_delivery.u_reorder_buffer.g_bank[2].u_ram_low.u_ram
  -1.8 u_delivery.u_tracker.port_id[3] -> u_delivery.u_reorder_buffer.g_bank[0].u_ram_high.u_ram

Slew after the ECO was not read by the flow; sign-off's electrical check judges it.

The top's final DEF and GDS come from the ECO stage. Its tree keeps the slices on the spine
(``top_slice_spine.rst``), 5 delay buffers, slice pins at 327.5 ps for an aim of 305.1 ps.

Not run here: the kit's DRC (sign-off runs it). The slack rests on the slice's views and the
SRAMs' typical-only Liberty, so it is an estimate.
