Own checks on B0
================

B0 is the top with the north 12% of A0's height given up, on four slices of the lower B0
outline (*B0 outline*). The own checks that read a layout run on B0 from the same scripts as on
A0. With ``REV=b0`` they take the slice from ``build/hwc_slice_b0`` and the top from
``build/hwc_b0``, and write every result under ``build/own_checks_b0``. The clock report's
sessions get B0's environment from the Makefile's B0 section. Without ``REV`` every A0 target
reads and writes the same files as before, and the four-state reset check, which reads only the
RTL, has no B0 run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make scan-b0``
     - ``make scan REV=b0``: chain shift of the B0 slice and of B0 with its four copies
   * - ``make layout-b0``
     - SLVT share, utilization and slice channels
   * - ``make flat-timing-b0``
     - B0 read flat at SS and FF in both modes, with the B0 slice's views for the port
       references (*Flat timing of the block*, B0)
   * - ``make idle-power-b0``
     - Idle against full load from seeds 1 to 4 (*Idle power against full load*, B0)
   * - ``make clock-report-b0``
     - Clock insertion, spread, depth, slew and hold cells of both B0 levels, into
       ``clock/LEVEL/``
   * - ``make own-checks-b0``
     - The five above in turn. It goes on past a failure and fails at the end.
   * - ``make test-own-checks-b0``
     - ``test-scan``, ``test-layout``, ``test-flat-timing`` and ``test-idle-power`` with
       ``REV=b0``

B0's databases are read as they stand. No B0 target depends on a layout stage, so none of them
can start a rebuild of B0.

Layout read
-----------

B0 was rebuilt several times in the main build on that day. Every B0 figure here, in the
flat timing record and in the idle power record comes from one build of it, made between 17:17
and 17:31 on 2026-12-21. Main's last commit was ``33d7b1a`` when it began and ``edffd44`` when it
ended, and neither changed the flow or the constraints after ``54a39a2``, so the build follows
the committed flow of ``54a39a2``. Whether main's working copy held changes to the flow at the
time was not checked. The ECO stage's inverter sizing of ``460381e`` came later, and the B0
layouts built on it were read only by the fault cases of the layout check and of flat timing.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - Level
     - File
     - Written
     - sha256, first 12
     - Read by
   * - B0 slice
     - ``6_groute.odb``
     - 17:08:07
     - ``786ccf9bbbe9``
     - scan, layout
   * - B0 slice
     - ``8_eco.odb``, ``8_eco.spef``
     - 17:09:06, 17:09:11
     - ``7972c7a072dd``, ``af6d6ea0000b``
     - flat timing, idle power, clock report
   * - B0
     - ``6_groute.odb``
     - 17:21:19
     - ``bf03ea9b7f03``
     - scan, layout
   * - B0
     - ``8_eco.odb``, ``8_eco.spef``
     - 17:30:52, 17:31:00
     - ``e0304aeb784d``, ``462cb35e1bf3``
     - flat timing, idle power, clock report

The flow's own summary of that B0 build reads::

  8_eco wns_ps 10.9 tns_ps 0.0 hold_ps 9.1 area_um2 77826
  router_violations 0

For comparison, A0 was read from the main build at the same time: the slice's ``6_groute.odb``
(``013b94bd4a0e``) and ``8_eco.odb`` (``a7f26b8b3bb8``, the slice of *Flat timing of the block*),
and the top's ``6_groute.odb`` (``bccd3c371670``) and ``8_eco.odb`` of 17:15:30
(``12493a0c8b24``).

Scan shift
----------

``make scan-b0`` writes each level's netlist from its latest stitched database (global route),
traces the chains against the flow's chain report and shifts patterns through every chain in
the simulator. Both levels pass::

  scan: hwc_slice netlist from build/hwc_slice_b0/6_groute.odb
  SCAN PASS: 6 chains
  scan: hwc netlist from build/hwc_b0/6_groute.odb
  SCAN PASS: 32 chains

The B0 slice's six chains hold 1,422 and 1,423 flip-flops, as A0's do, and each takes 153 or
154 checked bits with none wrong. B0's 32 chains, the slices' 24 through the four copies and the
top's eight (seven of 1,651 or 1,652 on ``clk_core`` and one of 86 on ``clk_reg``), have the same
lengths and inversions as A0's, and none gives a wrong bit. The run took 7 min on four threads,
as A0's did.

Layout check
------------

``make layout-b0`` reads the latest stitched database of each level, global route, like the A0
run. The limits are the specification's: SLVT at most 35% of the standard cells with 10% as the
aim, utilization 66% at the floorplan, and channels of at most 12 um. The check judges
utilization at the floorplan alone, so a later stage over 66% gives a warning, and only a core
filled past 100% fails.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0
     - B0
   * - Slice, SLVT
     - 158 of 53,943 (0.3%)
     - 301 of 53,803 (0.6%)
   * - Slice, utilization at global route
     - 66.3%, warning
     - 72.9%, warning (9,998 um2 over 13,722 um2)
   * - Top, SLVT of its own cells
     - 5,863 of 52,898 (11.1%), warning over the aim
     - 7,621 of 53,802 (14.2%), warning over the aim
   * - Top, utilization
     - 47.8%
     - 51.0%
   * - Channels between slices
     - 11.66 um each
     - 11.66 um each
   * - Whole block, SLVT
     - 6,495 of 268,670 (2.4%)
     - 8,825 of 269,014 (3.3%)
   * - Result
     - ``failures 0``
     - ``failures 0``

B0 passes the layout check with two warnings. The B0 slice reads 72.9% at global route, where
its floorplan gives 65.4% (*B0 outline*), within the specification's 66%. The project's
floorplan check, which has no B0 target and is not one of these checks, judges the same slice
on its placement and fails it at 68.3% against 66%, as *B0 outline* records; that
disagreement between the check and the specification's stage stands. B0's own cells are 14.2%
SLVT, 3.1 points over the A0 top and 4.2 over the aim, within the limit.

Clock report
------------

``make clock-report-b0`` on the ECO databases above. The targets are the specification's
(Clock tree), for the top's own registers and SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Target
     - B0
     - A0, ``dce01f8`` (*Top clock trunk*)
   * - Insertion, mean, SS
     - 500 ps
     - 567.8 ps (351.7 ps at FF), not met
     - 577 ps, not met
   * - In the fullest 40 ps window, SS
     - 95%
     - 96.9% (97.1% at FF)
     - 95.9%
   * - Slice clock pins, spread, SS
     - 15 ps
     - 14.5 ps (4.1 ps at FF)
     - 15.4 ps, not met
   * - Clock slew at the registers, TT
     - 60 ps
     - 72.6 ps, 11 pins over, not met
     - 53.9 ps
   * - Hold cells of the top
     - under 3,000
     - 3,125, not met
     - 2,568
   * - Cells from the clock pin
     -
     - 12 to 21
     - 13 to 22

The B0 slice's registers lie 250.4 to 268.9 ps behind its clock pin at SS (mean 259.7 ps), all
in one 40 ps window, with a worst clock slew of 32.9 ps at TT and 5,761 hold cells.

The slew miss sits in the stream output's pin registers, which hang on small gates. The worst
pin, ``u_delivery.u_stream_output.g_pins[5].data[22]``, reads 78.4 ps at SS (46 pins over 60 ps)
and 72.6 ps at TT. Its gate's buffer at the middle of the registers was already sized up to a
BUFx24 and drives all 32 registers of that gate over a box of 52.1 x 62.1 um, and the register
lies about 49 um east and 21 um north of it. A0's pin gates span at most 35 x 88 um with the
same arrangement. The ECO stage's clock-slew step (66 ps at SS) has no larger buffer to give, so
the pin stays over. Sign-off's clock check, which sets the 60 ps at TT, was not run on this
layout.

A later B0 build, finished at 19:21:39 from main's ``73a8152`` with uncommitted changes to the
top's ECO stage and settings (``8_eco.odb`` ``99b1e2fef663``), was read by the clock report and
flat timing into ``build/own_checks_b0_later`` (``OWN_DIR`` set on the command line). Its worst
clock slew is 66.3 ps at SS (34 pins over 60 ps) and 60.3 ps at TT, where 3 pins of
``g_pins[0]`` remain over the limit, so the miss is smaller but not gone. Insertion, spread and
hold cells read as above (567.8 ps, 14.5 ps, 3,125). Read flat it passes at SS and FF in both
modes, at +8.8 ps setup at SS and +8.3 ps hold at FF. The idle power, scan and layout checks
were not run on it.

B0 on the ECO stage of 58cd95d
------------------------------

The ECO stage then learned to size up inverters on slew (``460381e``) and to split a clock
buffer whose registers stay over the limit once it is sized (``58cd95d``, *B0 outline*). A0's
ECO DEF stays the same under both. B0 was built again on them, and ``make own-checks-b0`` ran
once as one target on that build, in 55 min on four threads beside two sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18

   * - Level
     - File
     - Written
     - sha256, first 12
   * - B0
     - ``6_groute.odb``
     - 19:31:33
     - ``bf03ea9b7f03``
   * - B0
     - ``8_eco.odb``, ``8_eco.spef``
     - 19:39:12, 19:39:22
     - ``0eccd68f8fe7``, ``f0926d53141b``
   * - B0 slice
     - ``8_eco.odb``
     - 17:09:06
     - ``7972c7a072dd``

Its global route is the same as before (``bf03ea9b7f03``), so scan and layout read as in the
sections above: both levels shift (6 and 32 chains) and the layout check passes with the same two
warnings. The rest:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - B0 on ``58cd95d``
   * - Flat, setup at SS, func and shift
     - >= 0
     - +9.0 ps at ``seq_tdata[231]``, +4,268.4 ps
   * - Flat, hold at FF, func and shift
     - >= 0
     - +3.6 ps at ``u_delivery.u_stream_output.g_pins[0].data[31]``, both modes
   * - Idle power, seeds 1 to 4
     - <= 15%
     - 8.12% to 8.13% (2.83 mW against 34.78 mW)
   * - Clock slew at the registers, TT
     - 60 ps
     - 57.5 ps, none over (64.2 ps at SS)
   * - Insertion, mean, SS
     - 500 ps
     - 567.9 ps, not met
   * - In the fullest 40 ps window, SS
     - 95%
     - 96.5%
   * - Slice clock pins, spread, SS
     - 15 ps
     - 14.5 ps
   * - Hold cells of the top
     - under 3,000
     - 3,125, not met

The split gave each of ``g_pins[5]`` and ``g_pins[0]`` two BUFx24 over 16 registers each. The
worst clock slew at TT fell from 72.6 ps to 57.5 ps. The registers behind the split buffers now
take their clock earlier than the hold repair saw, and the worst hold read flat at FF fell from
+9.2 ps to +3.6 ps, on ``g_pins[0]``; the flow's own ECO report gives the same +3.6 ps.

Faults
------

``make test-layout-b0`` ran on the B0 build that followed (global route of 17:40:28), with the
faults of A0's case: half the standard cells swapped to SLVT, buffers filling the core past the
limit, and the last slice moved 6 um east. Every expected line fails::

  FAIL  hwc_slice level slvt: 49011 of 75762 standard cells SLVT (64.7%), limit 35%, aim 10%
  FAIL  hwc_slice utilization: cells and SRAMs 19603 um2 over a core of 13722 um2, 142.9%, specification 66% at the floorplan
  FAIL  hwc level slvt: 274590 of 297681 standard cells SLVT (92.2%), limit 35%, aim 10%
  FAIL  hwc utilization: cells and SRAMs 184459 um2 over a core of 152390 um2, 121.0%, specification 66% at the floorplan
  FAIL  hwc channels: u_slice0-u_slice1 11.66, u_slice1-u_slice2 11.66, u_slice2-u_slice3 17.66 um, at most 12.0 um
  FAIL  hwc block slvt: 470634 of 600729 standard cells SLVT (78.3%), limit 35%, aim 10%

``make test-scan-b0`` makes its two faults from the B0 slice's netlist. A flop whose scan
enable is tied low fails the shift, and a flop whose scan input is tied low cuts the chain in
the trace::

  fault_netlist: SE of \g_bank[0].u_pipeline.north_set5[2]$_DFF_P_ tied low
  FAIL chain 1 cycle 1428: out 0, expected stream bit 6 = 1
  SCAN FAIL: 1 of 6 chains
  fault_netlist: SI of \g_bank[0].u_pipeline.north_set5[2]$_DFF_P_ tied low
  trace: chain 1 reaches undriven 1'b0

The faults of flat timing and idle power on B0 stand in their records (*Flat timing of the
block*, B0, and *Idle power against full load*, B0). Their four parts were first run one by one
as described, and later as one ``make test-own-checks-b0`` on the build of ``58cd95d``, which
ended with every case failing as required.

On the B0 of ``d5bb92e``
------------------------

The ECO stage's leaf move and routed rounds (*B0 outline*, Port registers' clock) changed only
B0's ECO database. ``make own-checks-b0 NUM_THREADS=2`` ran once more, as one target, on that
build (``8_eco.odb`` of 02:56:31 on 2026-12-22, sha256 ``855e81413027``, SPEF ``0e7f969830e9``;
the global-route database ``bf03ea9b7f03`` and the B0 slice are those above), beside B0's second
whole sign-off run, and ended with exit 0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build of ``58cd95d``
     - Build of ``d5bb92e``
   * - Scan shift
     - 6 and 32 chains pass
     - 6 and 32 chains pass (same global-route databases)
   * - Flat timing, setup at SS, hold at FF
     - +9.0 ps, +3.6 ps
     - +10.5 ps (``seq_tdata[231]``), +9.3 ps (``reg_addr[3]``)
   * - Idle power against full load, seeds 1 to 4
     - 8.12% to 8.13%
     - 8.12% (2.83 mW against 34.81 mW)
   * - Mean insertion at SS, fullest 40 ps window
     - 567.9 ps, 96.5%
     - 567.8 ps, 96.9% (351.7 ps and 97.1% at FF)
   * - Slice clock pins, spread at SS
     - 14.5 ps
     - 14.5 ps
   * - Clock slew at TT, worst
     - 57.5 ps
     - 57.5 ps, none over 60 ps
   * - Hold cells of the top
     - 3,125
     - 3,572

The moved leaves clock 28 port registers earlier, and with the hold repair's round on the
routed wires (287 cells changed) the top holds 447 more hold cells, further over the 3,000
aimed at. The layout check gives the same warnings as above (B0 slice 72.9% at global route,
the top's own SLVT 14.2%). ``make test-own-checks-b0 NUM_THREADS=2`` ran again on this build, in 5 min 48 s, and ended
with exit 0: every bad input of scan, layout, flat timing and idle power failed as required.

Not run or not met
------------------

- B0's top misses the hold cells (3,572 against 3,000 on the build of ``d5bb92e``, 3,125 on
  that of ``58cd95d``) and the insertion (567.8 ps against 500 ps). The clock slew at TT, missed on the builds of 17:31 and 19:21, is met on the build of
  ``58cd95d`` (57.5 ps).
- The B0 slice's utilization at global route (72.9%) is over the 66% that the specification
  sets at the floorplan. The layout check warns, and the floorplan check fails on its
  placement (*B0 outline*).
- The four-state reset check reads the RTL, which B0 shares with A0, and was not run for B0.
- The B0 layouts built after 17:31 were read only by the fault cases of the layout check and
  of flat timing.
- ``make own-checks-b0`` and ``make test-own-checks-b0`` each ran as one target on the build of
  ``58cd95d``, the second in 5 min 32 s with every bad input failing as its target requires
  (scan, layout, flat timing and idle power, as listed above).
