Runs
====

Each row is one run of the flow at full size, on the RTL of the working tree at
the time. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the SRAMs and the uncertainty in, scan flops and clock gates in. Hold is at
both corners from the clock tree on. Before the clock tree the clocks are
ideal, so hold is not yet meaningful there. Overflow is read at global route,
and the DRC count is the router's own after the detailed route. Figures that rest on the SRAMs' typical-only
Liberty or on the slice's views are estimates.

The router's hook file reached the layout scripts only from the rows marked
"table reading" on, so the rows above them were read without the sign-off reading, and
the 144-entry slice tree among them was built without the skew limit
(``top_clock.rst``). The five rows at 128 entries came from the earlier flow
and are kept for the record.

.. list-table::
   :header-rows: 1
   :widths: 10 26 9 10 11 8 7 8 11

   * - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Util.
     - Area (um2)
   * - hwc_slice
     - placement, 128 entries
     - +47.9
     - 0
     - -10.5 (ideal)
     - not run
     - not run
     - 62.3%
     - 8,588
   * - hwc_slice
     - clock tree, 128 entries, earlier placement
     - -25.2
     - -50.6
     - +6.2
     - not run
     - not run
     - 66.1%
     - 9,109
   * - hwc
     - placement, first
     - -88.6
     - -85,461
     - -10.3 (ideal)
     - not run
     - not run
     - 38.4%
     - 77,019
   * - hwc
     - placement, guides
     - -556.7
     - -1,329,948
     - -4.4 (ideal)
     - not run
     - not run
     - 38.8%
     - 77,767
   * - hwc
     - placement, scan fixes
     - -166.5
     - -10,301
     - -7.9 (ideal)
     - not run
     - not run
     - 38.8%
     - 77,730
   * - hwc_slice
     - placement, 144 entries
     - +58.5
     - 0
     - -9.2 (ideal)
     - not run
     - not run
     - 62.5%
     - 9,233
   * - hwc_slice
     - clock tree, 144 entries
     - -18.3
     - -29.9
     - +6.2
     - not run
     - not run
     - 65.2%
     - 9,614
   * - hwc
     - placement, 144-entry slices
     - -143.2
     - -14,208
     - -7.9 (ideal)
     - not run
     - not run
     - not read
     - 81,509
   * - hwc
     - placement, scan pins and port guides, tracker RTL half reworked
     - -104.4
     - -1,092
     - -11.2 (ideal)
     - not run
     - not run
     - not read
     - 81,999
   * - hwc
     - placement, reorder tracker and drop RTL landed
     - +17.6
     - 0
     - -9.2 (ideal)
     - not run
     - not run
     - 40.9%
     - 81,950
   * - hwc_slice
     - placement, table reading
     - +49.2
     - 0
     - -8.9 (ideal)
     - not run
     - not run
     - 62.5%
     - 9,228
   * - hwc_slice
     - clock tree, table reading
     - -36.4
     - -72.0
     - +6.8
     - not run
     - not run
     - 66.0%
     - 9,729
   * - hwc
     - placement, table reading
     - +24.3
     - 0
     - -11.2 (ideal)
     - not run
     - not run
     - 40.9%
     - 82,004
   * - hwc
     - clock tree, table reading, SRAM leaf buffers
     - -104.6
     - -1,091
     - +2.3
     - not run
     - not run
     - 41.2%
     - 82,491
   * - hwc_slice
     - placement, registered reset
     - +132.9
     - 0
     - -10.7 (ideal)
     - not run
     - not run
     - 62.9%
     - 9,439
   * - hwc_slice
     - clock tree, registered reset
     - +81.6
     - 0
     - +6.1
     - not run
     - not run
     - 66.7%
     - 9,992
   * - hwc
     - placement, slices with registered reset
     - -28.4
     - -33.4
     - -11.2 (ideal)
     - not run
     - not run
     - 41.3%
     - 82,836
   * - hwc
     - clock tree, trunk of BUFx4 to BUFx12
     - -131.7
     - -1,516
     - -102.4
     - not run
     - not run
     - not read
     - 83,685
   * - hwc
     - clock tree, trunk up to BUFx24
     - -110.7
     - -1,264
     - +2.6
     - not run
     - not run
     - 41.8%
     - 83,672
   * - hwc
     - placement, tracker outside the west guide
     - +32.0
     - 0
     - -10.8 (ideal)
     - not run
     - not run
     - 41.4%
     - 82,870
   * - hwc
     - clock tree, tracker outside the west guide
     - -162.9
     - -1,574
     - -109.2
     - not run
     - not run
     - 41.7%
     - 83,513
   * - hwc_slice
     - global route
     - +48.5
     - 0
     - +3.7
     - 1 edge by 1 track
     - not run
     - 66.7%
     - 9,992
   * - hwc
     - global route, tracker in the west guide
     - -381.9
     - -132,179
     - -33.8
     - 18,796 edges short
     - not run
     - 41.8%
     - 83,672
   * - hwc
     - global route, tracker outside the west guide
     - -133.4
     - -3,168
     - -113.2
     - 206 edges, free tracks left
     - not run
     - 41.7%
     - 83,513
   * - hwc_slice
     - clock tree, buffers up to BUFx24
     - +70.4
     - 0
     - +6.6
     - not run
     - not run
     - 66.7%
     - 9,994
   * - hwc_slice
     - global route, buffers up to BUFx24
     - +33.6
     - 0
     - +1.9
     - 7 edges, free tracks left
     - not run
     - 66.7%
     - 9,994
   * - hwc
     - placement, slice tree up to BUFx24
     - +22.9
     - 0
     - -11.1 (ideal)
     - not run
     - not run
     - 41.2%
     - 82,475
   * - hwc
     - clock tree, slice tree up to BUFx24
     - -103.9
     - -966
     - +2.5
     - not run
     - not run
     - 41.7%
     - 83,396
   * - hwc
     - placement, scan pins kept off other pins
     - +19.4
     - 0
     - -11.1 (ideal)
     - not run
     - not run
     - 41.2%
     - 82,471
   * - hwc
     - clock tree, scan pins kept off other pins
     - -161.2
     - -1,645
     - +1.0
     - not run
     - not run
     - 41.7%
     - 83,456
   * - hwc
     - global route, scan pins kept off other pins
     - -153.7
     - -10,294
     - -30.1
     - 656 edges, free tracks left
     - not run
     - 41.7%
     - 83,456
   * - hwc_slice
     - placement, SRAM columns on the track grid
     - +115.0
     - 0
     - -9.7 (ideal)
     - not run
     - not run
     - 62.6%
     - 9,400
   * - hwc_slice
     - clock tree, SRAM columns on the track grid
     - +60.8
     - 0
     - +6.4
     - not run
     - not run
     - 66.6%
     - 9,974
   * - hwc_slice
     - global route, SRAM columns on the track grid
     - +26.5
     - 0
     - +1.5
     - 2 edges, free tracks left
     - not run
     - 66.6%
     - 9,974
   * - hwc
     - placement, latest slice
     - +23.5
     - 0
     - -11.2 (ideal)
     - not run
     - not run
     - 41.2%
     - 82,456
   * - hwc
     - clock tree, latest slice
     - -108.6
     - -919
     - +2.4
     - not run
     - not run
     - 41.7%
     - 83,452
   * - hwc
     - global route, latest slice
     - -107.4
     - -5,904
     - -73.8
     - 581 edges, free tracks left
     - not run
     - 41.7%
     - 83,452
   * - hwc
     - placement, RTL of the port gates, stream ready and dispatch fixes
     - +38.6
     - 0
     - -11.2 (ideal)
     - not run
     - not run
     - 41.4%
     - 82,880
   * - hwc
     - clock tree, same RTL
     - -28.8
     - -1,490
     - -28.1
     - not run
     - not run
     - 41.9%
     - 83,800
   * - hwc
     - global route, same RTL
     - -87.5
     - -7,389
     - -64.9
     - 292 edges, free tracks left
     - not run
     - 41.9%
     - 83,800
   * - hwc_slice
     - detailed route, M5 blocked over the SRAM pin columns, extracted
     - +67.6
     - 0
     - +2.0
     - 2 edges, free tracks left
     - 0
     - 66.6%
     - 9,974
   * - hwc_slice
     - ECO stage on the routed slice, extracted
     - +67.6
     - 0
     - +9.7
     - not run
     - 0
     - not read
     - 10,034
   * - hwc
     - placement, outline 725.76 x 241.92 um
     - +49.1
     - 0
     - -11.2 (ideal)
     - not run
     - not run
     - 47.8%
     - 82,934
   * - hwc
     - clock tree, slices on a spine balanced to the top's tree
     - -83.3
     - -376
     - +1.9
     - not run
     - not run
     - not read
     - 83,811
   * - hwc
     - global route, same
     - -283.2
     - -8,478
     - -29.4
     - 1,380 gcell edges congested
     - not run
     - not read
     - 83,811
   * - hwc
     - detailed route trial, same, stopped after four rounds
     - not read
     - not read
     - not read
     - as above
     - 17,390, not falling
     - not read
     - 83,811
   * - hwc
     - clock tree, cells kept out of the slice channels
     - -131.7
     - -731
     - +1.5
     - not run
     - not run
     - not read
     - 83,507
   * - hwc
     - global route, same
     - -124.9
     - -5,639
     - -36.4
     - 749 gcell edges congested
     - not run
     - not read
     - 83,507
   * - hwc
     - clock tree, same and port buffers
     - -125.5
     - -291
     - +2.0
     - not run
     - not run
     - not read
     - 83,861
   * - hwc
     - global route, same and port buffers
     - -215.6
     - -8,162
     - -43.8
     - 1,219 gcell edges congested
     - not run
     - not read
     - 83,861
   * - hwc
     - placement, channels and end columns blocked, port buffers, mesh spacing 1.0 um
     - +46.1
     - 0
     - +7.1 (ideal)
     - not run
     - not run
     - 47.8%
     - 82,900
   * - hwc
     - clock tree, same
     - -12.4
     - -195
     - -78.8
     - not run
     - not run
     - not read
     - 83,715
   * - hwc
     - global route, same
     - -166.0
     - -8,958
     - -107.6
     - 218 gcell edges congested
     - not run
     - not read
     - 83,715
   * - hwc
     - detailed route, same, extracted
     - -39.8
     - -2,518
     - -75.8
     - as above
     - 0
     - not read
     - 83,715
   * - hwc
     - ECO stage, same, extracted, without slew repair
     - -5.6
     - -23
     - +1.4
     - not run
     - 0
     - not read
     - 84,214
   * - hwc_slice
     - ECO stage, ports buffered, outline held at RTL freeze (placed 62.6%)
     - +53.1
     - 0
     - +10.5
     - 3 cells
     - 0
     - 62.6%
     - 10,011
   * - hwc
     - placement on that slice
     - +69.3
     - 0
     - +7.1 (ideal)
     - not run
     - not run
     - 47.8%
     - 82,863
   * - hwc
     - clock tree, SRAMs on the tree, slice taps padded, hold margin 8 ps
     - +4.2
     - 0
     - +8.0
     - not run
     - not run
     - not read
     - 83,373
   * - hwc
     - global route, same
     - -107.8
     - -1,159
     - -33.2
     - 92 cells
     - not run
     - not read
     - 83,373
   * - hwc
     - detailed route, same, extracted
     - +7.9
     - 0
     - -28.6
     - as above
     - 0
     - not read
     - 83,373
   * - hwc
     - ECO stage, same, extracted
     - +7.6
     - 0
     - +8.7
     - as above
     - 0
     - not read
     - 83,606
   * - hwc
     - placement, RTL of aa807ae, clock pin at the middle, port gates in the pin guides
     - +61.9
     - 0
     - +7.3 (ideal)
     - not run
     - not run
     - not read
     - 83,399
   * - hwc
     - clock tree, trunk of our own, small gates alone, slew repair after hold
     - -48.0
     - -101
     - +4.2
     - not run
     - not run
     - not read
     - 83,001
   * - hwc
     - global route, same, balanced again on the routes
     - -221.8
     - -2,934
     - -26.2
     - 93 edges
     - not run
     - not read
     - 83,002
   * - hwc
     - detailed route, same, extracted
     - -0.9
     - -2
     - -25.9
     - as above
     - 0
     - not read
     - 83,002
   * - hwc
     - ECO stage, same, extracted
     - +0.7
     - 0
     - +7.9
     - as above
     - 0
     - not read
     - 83,143
   * - hwc
     - clock tree, SRAM gate copies 80 ps ahead (``10f499e``)
     - -50.5
     - -599
     - -0.5
     - not run
     - not run
     - 47.8%
     - 82,909
   * - hwc
     - global route, same
     - -255.8
     - -6,466
     - -13.4
     - 74 edges
     - not run
     - 47.8%
     - 82,909
   * - hwc
     - detailed route, same, extracted
     - -124.6
     - -1,074
     - -8.8
     - as above
     - 0
     - 47.8%
     - 82,909
   * - hwc
     - ECO stage, same, extracted
     - +7.0
     - 0
     - +8.2
     - as above
     - 0
     - not read
     - 83,048
   * - hwc_slice_b0
     - global route, B0 outline 151.632 x 93.960 um
     - +55.0
     - 0
     - +1.9
     - 2 edges, free tracks left
     - not run
     - 68.3% placed
     - 9,998
   * - hwc_slice_b0
     - detailed route, same, extracted
     - +84.5
     - 0
     - +5.8
     - as above
     - 0
     - not read
     - 9,998
   * - hwc_slice_b0
     - ECO stage, same, extracted
     - +84.3
     - 0
     - +10.2
     - as above
     - 0
     - 73.3%
     - 10,057
   * - hwc_b0
     - global route, on the B0 slice, A0's die and pins
     - -86.4
     - -7,669
     - -20.4
     - 2,975 edges, free tracks left
     - not run
     - 51.3% placed
     - 77,841
   * - hwc_b0
     - global route, east guide ends at the highest east pin
     - -72.1
     - -3,238
     - -10.9
     - 1,119 edges, free tracks left
     - not run
     - 51.4% placed
     - 77,922
   * - hwc_b0
     - detailed route, same, extracted
     - -18.3
     - -126
     - -5.1
     - as above
     - 0
     - not read
     - 77,922
   * - hwc_b0
     - ECO stage, same, extracted
     - -0.5
     - -0.5
     - +8.3
     - as above
     - 0
     - not read
     - 77,963
   * - hwc_b0
     - ECO stage, clock scripts of ``dce01f8``, extracted
     - +10.9
     - 0
     - +9.1
     - as above
     - 0
     - 51.0% routed
     - 77,826
   * - hwc_b0
     - ECO stage, inverters sized on slew (``460381e``)
     - +11.1
     - 0
     - +9.1
     - as above
     - 0
     - 51.0% routed
     - 77,826
   * - hwc_b0
     - ECO stage, clock buffers split (``58cd95d``)
     - +10.3
     - 0
     - +3.6
     - as above
     - 0
     - 51.0% routed
     - 77,827
   * - hwc
     - ECO stage, RTL after the five faults, reset copies free (``eb05830``)
     - -50.9
     - -419
     - +10.6
     - not read
     - 0
     - not read
     - 82,977
   * - hwc
     - ECO stage, same, reset copies held in the middle (``13fa932``)
     - -5.5
     - -5.5
     - +10.0
     - not read
     - 0
     - not read
     - 83,159
   * - hwc_b0
     - ECO stage, RTL after the five faults, reset copies free
     - -6.0
     - -9.2
     - +10.1
     - not read
     - 0
     - not read
     - 77,949
   * - hwc_b0
     - ECO stage, same, reset copies held in the middle (``13fa932``)
     - -1.5
     - -1.5
     - +9.9
     - not read
     - 0
     - not read
     - 77,814
   * - hwc
     - ECO stage, same, hold repair keeping the setup margin, ICGx5 small gates (``c8b82ec``)
     - +8.5
     - 0
     - +10.3
     - not read
     - 0
     - not read
     - 83,223
   * - hwc_b0
     - ECO stage, same (``c8b82ec``)
     - -1.5
     - -2.8
     - +9.9
     - not read
     - 0
     - not read
     - 77,996

The last three ``hwc`` and ``hwc_b0`` rows come from the RTL after the five faults of the top
(``top_faults.rst``). Before them, the last ``hwc_slice`` row and the last four ``hwc`` rows were the state of the committed scripts
(``top_sram_clock.rst`` and ``top_clock_trunk.rst`` for the top's variants on the way, among
them ``9e8a04a`` at +8.7 ps and +5.0 ps after the ECO stage). In the last global route 74 gcell
edges lie over their adjusted capacity by 75 tracks, all with free tracks, against 93 on the
earlier top; detailed routing left no violation. The top's area includes the four
slices by their abstract and the nine SRAMs. Overflow counts the global router's congested cells.
Utilization after the clock tree is the detailed placer's reading of the
core, taps and repair buffers included.

The seven rows of the B0 slice and B0 before the last three come from the B0 outline record, on the top's clock scripts of ``5e5d979``, before the SRAM gate copies. The last three are B0 on the current scripts, whose sign-off runs stand in the B0 outline record. The B0 slice's utilization
after the ECO stage is its cell and SRAM area over its core.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Level
     - TRACKER_ENTRIES
     - Cells
     - Registers
     - Area (um2)
   * - hwc_slice
     - 48
     - 20,206
     - 4,326
     - 5,033
   * - hwc_slice
     - 128
     - 39,196
     - 7,768
     - 7,637
   * - hwc_slice
     - 144, trial
     - 42,822
     - 8,458
     - 8,153
   * - hwc_slice
     - 144
     - 42,868
     - 8,534
     - 8,163
   * - hwc_slice
     - 144, registered reset
     - 44,813
     - 8,535
     - 8,311
   * - hwc (own, slices as boxes)
     - 128
     - 36,386
     - 10,848
     - 17,300
   * - hwc (own, slices as boxes)
     - 144, tracker and drop RTL landed
     - 37,895
     - 11,100
     - 17,583
   * - hwc (own, slices as boxes)
     - 144, port gates and dispatch registered
     - 39,397
     - 11,652
     - 17,854

The 48 and the trial 144 rows come from a copy of the RTL with only the
parameter changed. Areas include the SRAMs. The slice's outline follows from
its scan netlist at 60% (``slice_144.rst``): 151.632 x 102.600 um on the
frozen RTL, now held in the slice's floorplan settings.

Records: ``top_place.rst``, ``slice_clock.rst``, ``slice_144.rst``,
``top_scan_pins.rst``, ``top_clock.rst``, ``global_route.rst``, ``ci.rst``, ``slice_route.rst``,
``top_outline.rst``, ``top_slice_spine.rst``, ``top_route.rst``, ``signoff_hwc_slice.rst``,
``signoff_hwc.rst``, ``top_sram_clock.rst``, ``flat_timing.rst``, ``coverage.rst``, ``idle_power.rst``,
``top_clock_trunk.rst``, ``b0_outline.rst``, ``pin_comparison.rst``, ``b0_own_checks.rst``,
``release.rst``, ``top_faults.rst``, ``release_1_1.rst``.
