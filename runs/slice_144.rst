Slice at 144 tracker entries: outline and clock tree
====================================================

Synthesis at ``TRACKER_ENTRIES`` = 144 gives 42,868 cells and 8,534
registers. After the scan swap the floorplan reads 6,583.6 um2 of cells and
2,247.2 um2 of SRAM (``build/hwc_slice/logs/2_floorplan.log``). At 60% the
core needs 14,718 um2. Kept at the plan's 182 to 122 proportion, that is a
core of 148.2 x 99.3 um, and with the 1.08 um margin snapped to the site and
row grid the outline is 150.768 x 101.520 um::

  outline 150.768 x 101.520 um, cells 6583.6 um2, SRAMs 2247.2 um2
  utilization 60.3%

The specification's 182 x 122 um assumed 70,000 cells a slice. The floorplan
script derives the outline from the scan netlist on every run
(``target_utilization`` and ``slice_aspect`` in ``flow/hwc_slice/setup.tcl``),
so it follows the RTL until the outline is frozen. Each bank's SRAM stack is
71.5 um tall and fits the 99.3 um core with room for the rows above and below.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Util.
     - Area (um2)
   * - Placement, no sign-off reading
     - +58.5
     - 0
     - -9.2 (ideal)
     - 62.5%
     - 9,233
   * - Clock tree, no sign-off reading
     - -18.3
     - -29.9
     - +6.2
     - 65.2%
     - 9,614
   * - Clock tree, gate copies by the tree builder (not kept)
     - -9.3
     - -52.8
     - +1.0
     -
     - 10,133
   * - Placement, table reading
     - +49.2
     - 0
     - -8.9 (ideal)
     - 62.5%
     - 9,228
   * - Clock tree, table reading
     - -36.4
     - -72.0
     - +6.8
     - 66.0%
     - 9,729
   * - Placement, table reading, registered reset
     - +132.9
     - 0
     - -10.7 (ideal)
     - 62.9%
     - 9,439
   * - Clock tree, table reading, registered reset
     - +81.6
     - 0
     - +6.1
     - 66.7%
     - 9,992
   * - Clock tree, buffers up to BUFx24
     - +70.4
     - 0
     - +6.6
     - 66.7%
     - 9,994
   * - Clock tree, SRAM columns on the track grid
     - +60.8
     - 0
     - +6.4
     - 66.6%
     - 9,974

The first three rows ran before the router's hook file reached the layout
scripts, so they had no sign-off reading and no skew limit on the tree. The
table reading (tables on extracted wires, as sign-off times) reads the port
paths from a register of the built tree, which took the root gate's path from -18.3 to
-36.4 ps. The last four rows are on the RTL whose slice registers its reset
pin (44,813 cells, outline 151.632 x 102.600 um). In the last, the tree may
use BUFx16f and BUFx24 as the top's trunk does: its latency falls from 279 to
288 ps to 247 to 269 ps, which the top's tree no longer has to match, for
11 ps of setup slack. The last moves the SRAM columns onto the track grid
for the detailed route (``global_route.rst``).

Root gate enable
----------------

Only two endpoints fail after the tree, both clock gates whose enable comes
from the ``rst_core_n`` pin (``build/hwc_slice/reports/5_clock.timing.rpt``)::

  -18.3 rst_core_n -> u_gate_root.u_icg            (gating check)
  -11.6 rst_core_n -> u_tracker.u_gate_update.u_icg

The input delay of 500 ps counts from the registers' mean arrival (269 ps),
so the reset reaches the pin at 777 ps. The root gate is clocked at the top of
the tree, 48 ps after the clock pin, and its ``ICGx8DC`` asks 68 ps of setup,
so the enable is required at 790 ps. Even without logic that leaves 13 ps, and
one NAND2 and the wire take 35. The skew report shows the gap::

   272.30 source latency g_bank[1].u_pipeline.valid4$_SDFF_PP0_/CLK ^
  -48.31 target latency u_gate_root.u_icg/CLK ^

A later clock at the gate delays every register behind it by as much, and the
mean arrival with them, so neither useful skew nor a tree setting can close
it. Only a gate lower in the tree can. The tree builder's own gate copying put
230 copies of gates into the tree, 7 of them of the root gate, and still
missed by 9.3 ps with hold down to +1.0 ps. The copies of the root gate run at
idle, against the plan that only the trunk up to the slice's entry gate does,
so that run was not kept.

The cure is in the RTL: take the reset term of the root enable (and of the
tracker's update gate) from a register inside the slice, on the free-running
clock, so that the enable is launched inside the slice with a whole period.
The RTL now does so, and the slice meets after its tree with +81.6 ps, hold
+6.1 ps at the fast corner. The tree builder reports 9.0 ps of skew, and the root
gate still stands 247 ps ahead of the latest register, which no path minds
now. The rerun with the new clock script before the RTL change, which changes
nothing for the slice's SRAMs, read -18.3 ps against -21.7 ps on an equal
placement summary, so those 3.4 ps are not counted as a gain.

SRAM clocks
-----------

Each bank's SRAMs have their own gate (``g_bank[*].u_pipeline.u_gate_ram``),
and the tree balances that gate with the registers: the ``rclk`` of
``g_bank[0].u_pipeline.g_ram[0]`` arrives at 266.3 ps, within the registers'
240.0 to 259.8 ps. The flow takes off the tree only SRAM clock pins that share
a net with registers, and hangs them on the nearest leaf of that net after the
tree, so the slice's SRAMs stay on their gate (``0 SRAM clock pins taken off
the clock nets``).

Hold repair adds about 3,800 buffers (which paths they serve was not
counted), and takes the utilization from 62.9%
at placement to 66.7% after the tree. The floorplan check holds placement to
66%; routing will add more, so the outline may need to grow.

Not run: routing, sign-off timing on extracted parasitics. Slack rests on the
SRAMs' typical-only Liberty and is an estimate.
