Runs
====

Each row is one run of the flow at full size, on the RTL of the working tree at
the time (slice and top still in progress, ``TRACKER_ENTRIES`` = 128). Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and the
uncertainty in, scan flops and clock gates in. Before the clock tree the clocks
are ideal, so hold is not yet meaningful there. Nothing is routed yet, so
overflow and DRC count are not measured. Figures that rest on the SRAMs'
typical-only Liberty or on the slice's placed-stage view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 12 10 10 10 12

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
     - placement
     - +47.9
     - 0
     - -10.5 (ideal)
     - not run
     - not run
     - 62.3%
     - 8,588
   * - hwc_slice
     - clock tree, on an earlier placement (+34.9 ps)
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

The top's area includes the four slices by their abstract and the nine SRAMs.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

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
     - 144
     - 42,822
     - 8,458
     - 8,153
   * - hwc (own, slices as boxes)
     - 128
     - 36,386
     - 10,848
     - 17,300

The 48 and 144 rows come from a copy of the RTL with only the parameter
changed. Areas include the SRAMs. At 128 entries the scan netlist of a slice
gives 6,002 um2 of cells and 2,247 um2 of SRAM, so 60% makes an outline of
145.6 x 98.3 um.

Records: ``top_place.rst``, ``slice_clock.rst``.
