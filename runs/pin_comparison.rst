B0 pin comparison
=================

The chip keeps its wiring to the block's west, east and south pins when B0 replaces A0, so
``tests/pins/compare_pins.py`` compares the two revisions' pins. ``make pin-comparison`` gives it
two pairs, the abstracts (A0's LEF view ``build/hwc/views/hwc.lef``, and B0's LEF view, final
DEF or placed DEF, whichever exists first) and the placed DEFs, and writes
``build/hwc_b0/pin_comparison.rpt``. It reads the databases as they stand and builds nothing.

Rules
-----

Positions are measured from each die's southwest corner, and a pin's side is the die edge that
its shapes touch.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Pins
     - Rule
   * - West, east and south
     - Same side, layer, shapes and position
   * - North
     - Same layer and shapes, on B0's north edge, anywhere along it within the die
   * - Supply (``VDD``, ``VSS``)
     - Same layer, and each M9 stripe with the same x extent and south end, its north end within
       B0's die. Stripes wholly above B0's north edge may be gone.
   * - Die
     - Same width, and B0 no taller than A0

A pin in one revision and not the other fails, and so does an input that is missing or that
the script cannot read (an unparsed token, a polygon or via pin shape, an unplaced pin). Each
pin that moved gets a line, ``MOVED`` along the north edge or ``FAIL`` elsewhere, and each pair
ends in a summary. The script exits 1 on any failure.

The supply rule is our own reading of the specification's pin rules for the M9 stripes, which
cover the whole core height and so cannot keep their shape in a lower die.

Run on A0 and B0
----------------

On the A0 databases of ``build/hwc`` and the B0 placement of the second run in
``runs/b0_outline.rst``, the comparison fails::

  abstract: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 16 failed: FAIL
  placed: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 16 failed: FAIL
  pin comparison: FAIL

The 16 failures are the top's own scan chain pins, ``scan_in[24]`` to ``scan_in[31]`` and
``scan_out[24]`` to ``scan_out[31]``, which moved along the south edge:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pin
     - Shift (um)
     - Pin
     - Shift (um)
   * - ``scan_in[24]``
     - +1.776
     - ``scan_out[24]``
     - -118.080
   * - ``scan_in[25]``
     - +41.952
     - ``scan_out[25]``
     - +6.384
   * - ``scan_in[26]``
     - +7.584
     - ``scan_out[26]``
     - +6.576
   * - ``scan_in[27]``
     - +12.720
     - ``scan_out[27]``
     - +25.200
   * - ``scan_in[28]``
     - +44.928
     - ``scan_out[28]``
     - +46.080
   * - ``scan_in[29]``
     - +2.736
     - ``scan_out[29]``
     - +5.424
   * - ``scan_in[30]``
     - -5.184
     - ``scan_out[30]``
     - +18.432
   * - ``scan_in[31]``
     - +1.392
     - ``scan_out[31]``
     - +8.400

The B0 floorplan places them where A0 has them, and the placement stage then moves every chain's
pins under the ends of the chain that it stitches by place (``flow/hwc/place.tcl``). B0's
placement differs from A0's, so its chain ends do too. The fix is in the placement stage. For
B0 it must keep these pins and stitch each chain to end beside them. Until then the comparison
fails on these 16 pins, and the failure stays as it is.

The other 886 west, east and south pins keep their places, 83 of the 85 north pins moved along the new edge
by up to 13.7 um, and ``VDD`` and ``VSS`` pass the supply rule. In the first run of
``runs/b0_outline.rst``, where the pin placer placed every pin, the same comparison on the
floorplans found 789 west, east and south pins moved by up to 50.9 um.

Run on the B0 slice
-------------------

On the A0 databases built afresh from ``5e5d979`` and B0 built on the B0 slice
(*Runs*, B0 outline, second run), the comparison passes, with B0's LEF view as its
abstract::

  abstract: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 0 failed: PASS
  placed: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 0 failed: PASS
  pin comparison: PASS

The placement stage now leaves the top's own scan pins where A0's placement put them, so the
16 pins above keep their places. North pins moved along the edge by up to 7.8 um. The bad cases
below were run again on this B0 placement and ended ``17 passed, 0 failed``.

Bad cases
---------

``make test-pin-comparison`` writes its cases with ``tests/cases/pins/make_cases.py`` into
``build/hwc_b0/pin_cases`` and runs the list in ``tests/cases/pins/cases.txt``. Two cases are
copies of B0's placed DEF with one fault each, compared with that DEF. The others are a small
die of 100 x 40 um, and its B0 of 100 x 35.2 um with one pin on each edge and a supply pin, as
DEF and as LEF. Each bad case must exit 1 with its own failure line, and the two good ones must
pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Failure line
   * - B0, east pin moved 0.1 um
     - ``FAIL   seq_credit_ready: east pin moved by (0.000, 0.100) um from (725.676, 158.880) um``
   * - B0, north pin 1 um below the edge
     - ``FAIL   clk_reg: north pin off the north edge: top at 211.889 um, edge at 212.889 um``
   * - Small, east pin moved 0.1 um (DEF and LEF)
     - ``FAIL   e_out: east pin moved by (0.000, 0.100) um``
   * - Small, north pin off the edge
     - ``FAIL   n_req: north pin off the north edge``
   * - Small, pin missing or added
     - ``FAIL   w_in: in A0, not in B0``, ``FAIL   s_new: in B0, not in A0``
   * - Small, south pin moved to the west edge
     - ``FAIL   s_in: side south in A0, west in B0``
   * - Small, die 0.1 um wider
     - ``FAIL   die: width 100.000 um in A0, 100.100 um in B0``
   * - Small, layer or shape changed
     - ``FAIL   e_out: layer or shape changed``, ``FAIL   s_in: layer or shape changed``
   * - Small, supply stripe moved 0.4 um
     - ``FAIL   VDD: supply shapes differ``
   * - Small, unparsed token, empty file, missing file
     - ``unparsed token 'SOUTHWEST'``, ``no UNITS DISTANCE MICRONS``, ``cannot read``

The run ended ``17 passed, 0 failed``.
