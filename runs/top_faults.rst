Five faults of the top
======================

Five faults of the top's RTL and constraints were found after release 1.0, in simulation of the
RTL and by reading the constraints. The slices are not touched, and both slices rebuild to the
release's databases (ECO DEF MD5 ``17843f20`` and ``1e0f3133``).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - With 21 complete units queued, the stream carried the previous unit's number and numbers
       were freed by the wrong unit
     - The fetch scheduler's unit queue compared positions for equality, and with all 21
       entries used the tail equalled the delivery position. The clock gate took the queue for
       empty and closed in ``WALK_UNIT``, so the delivery's ``unit_delivered`` pulse was lost.
     - Each position carries a lap bit. The offset-table write queue, the output queue and the
       credit queue count their used entries and have no such case, and the tag ring already
       has a seventh bit.
   * - A base write between the reads of one sector reached its later reads
     - ``base`` and ``sector_base`` loaded on every clock.
     - The base is copied while the fetch issue waits and the sum taken while the fetch result
       is awaited.
   * - ``reg_ack`` rose inside a core reset and fell while ``reg_req`` was high
     - The core reset cleared ``ack_core_q`` and the request synchronizer whatever the
       handshake's state.
     - The acknowledge of a performed access, and the synchronizer it depends on, stay out of
       the core reset until the request falls. The synchronizer is reset whenever no
       acknowledge is held, power-up included.
   * - Four front-end outputs fell with ``rst_core_n``, between clock edges
     - The readys and result valids were ANDed with the synchronizer's output, which the pin
       clears asynchronously. The delivery's pin-facing registers and two clock-gate enables
       read the same term.
     - The reset tree's copies are the only registers that read the synchronizer, without a
       clock gate. Three copies beside the south, west and east pins close the core ports,
       each ready or valid being its register ANDed with its side's copy.
   * - Chain 31's ports had no hold check in shift mode
     - The shift constraints referenced every scan port to ``clk_core``.
     - Chain 31's ports count on ``clk_reg``. The flat timing check now fails a port with a
       setup check and no hold check, and its bad case (chain 31 on ``clk_core`` again) fails
       with ``FAIL  SS shift port hold 2 ports with a setup check and none for hold, such as
       {scan_in[31]} {scan_out[31]}``.

Testbench cases
---------------

Each case was run in the four-state simulator on the release RTL (``78c5809``) and on the mended
RTL. A run stops at its first failure, so a case behind an earlier failing case of the same run
was run with that case left out.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run, case
     - Release RTL
     - Mended RTL
   * - ``delivery``, base written between a sector's reads
     - ``read 2 of slot 00001417 at base 0000004080000000 after read 0 at base
       0000004000000000``
     - passes
   * - ``delivery``, 21 complete units queued
     - ``expected unit 1 offset 0 beat 0, since sectors are sent in walk order``
       (cycle 20933, base case left out)
     - passes, 7 units end with 21 queued
   * - ``resets``, front-end outputs at an asynchronous assertion
     - ``fe_alloc_ready was 1 when rst_core_n fell 0.1 ns after a clk_core edge, then 0 just
       after the pin``
     - passes
   * - ``resets``, register access across a core reset (40 trials)
     - ``reg_ack fell while reg_req is high`` (cycle 7881, output case left out)
     - passes

The register monitor now accepts an acknowledge inside a core reset for a request raised before
the assertion, as *Interface*, Resets, states, and still fails one raised after it. All twelve
runs pass on the mended RTL in the four-state simulator.

Layouts
-------

The first layout of the changed RTL put the slices' reset copies, now ungated and so sinks of the
trunk, at the slices' south edges. The trunk grew from 13 to 16 taps, the balance aimed at 632 ps
in place of 597, and A0 ended the ECO stage at -50.9 ps on ``seq_tready`` into the stream's pin
gates (the reference register's clock came 70 ps later). The copies of the slices, the south
strip and the band are now held together at the band's foot in the middle, where the trunk
already had taps: 12 taps, the balance aims at 605 ps.

.. list-table:: A0 top, flow's reading (ps, SS setup and the worse corner's hold)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Tree stage
     - Global route
     - Detailed route
     - ECO stage
   * - Release RTL (``78c5809``), rebuilt here to the release's DEF
     - -35.4
     - -152.2
     - -6.8
     - +9.3 / +8.3
   * - Changed RTL, copies free
     - -128.7
     - -217.1
     - -98.5
     - -50.9 / +10.6
   * - Changed RTL, copies held in the middle
     - -149.3
     - -143.4
     - -63.1
     - -5.5 / +10.0
   * - Same, hold repair keeping the setup margin, ICGx5 small gates (``c8b82ec``)
     - -151.9
     - -211.6
     - -135.7
     - +8.5 / +10.3

The layout before the last row ended the ECO stage at -5.5 ps, on tracker ``drop_slot`` to the
fetch scheduler's ``walk_drop_stop``: the setup repair had reached +0.5 ps on it, and the hold
repair that followed, given no setup margin, put three delay cells on ``walk_drop_stop``'s D pin,
which that path shares (71 ps). With the hold repair held to the setup repair's 10 ps margin, in
a copy of the build, the stage ended at -0.9 ps on ``seq_tready`` into a stream pin gate's
enable, whose ICGx8DC asks 86 ps of setup at SS. A small gate drives one buffer at its
registers, so it is now an ICGx5 (46 ps), and the row above is the build's result from the
floorplan on. The copies of the build were run without the router's hook file, so their
readings (+9.9 ps after the ECO stage with ICGx5) are not comparable with the rows and are not
kept.

B0 was laid out with the same scripts. A setup repair in the ECO stage's routed rounds was
tried for B0's last -1.4 ps (same pin gate enable): at a margin of 10 ps and then 2 ps it took the
path to +1.1 ps by resizing some 500 cells and adding 170 to 320 buffers, some in the north-east
corner among the stream's pins, where the router left 14 and then 6 to 13 shorts even after a
second pass on the nets they named, and extraction refused both layouts. The rounds repair hold
alone again, and with that script A0's ECO DEF is the same as in the row above (MD5
``e136f1d5``).

.. list-table:: Layouts of ``c8b82ec`` (flow's reading, ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Level
     - Global route
     - Detailed route
     - ECO setup
     - ECO hold
     - ECO DEF MD5
   * - A0 top
     - -211.6
     - -135.7
     - +8.5
     - +10.3
     - ``e136f1d5``
   * - B0 top
     - -79.1
     - -44.6
     - -1.5
     - +9.9
     - ``d0c8006f``

Own checks on these layouts, each run on the build in which the layouts were made, and again
(``make`` of each check at ``NUM_THREADS=3``, one after the other) on a second machine that
rebuilt all four levels from the committed files to the same ECO DEFs, with the same results:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - A0
     - B0
   * - ``make flat-timing``, ``make flat-timing-b0``
     - pass: +1.3 ps setup at SS func (``seq_tready`` into a pin gate), +10.3 ps hold at FF
     - pass: +4.3 ps setup at SS func (same kind of path), +9.9 ps hold at FF
   * - ``make equiv-hwc``, ``make equiv-hwc_b0``
     - pass
     - pass
   * - ``make scan``, ``make layout``, ``make scan-b0``, ``make layout-b0``
     - pass
     - pass
   * - ``make xcheck-rtl`` (RTL only)
     - pass
     -
   * - ``make idle-power``, ``make idle-power-b0``
     - pass, 8.37% from each of seeds 1 to 4
     - pass, 8.39% to 8.40% from seeds 1 to 4
   * - ``make clock-report``, ``make clock-report-b0``
     - mean 571.7 ps at SS, 96.2% in the fullest 40 ps, slice pins 11.8 ps apart, worst slew
       55.8 ps at TT, 3,553 hold cells
     - mean 561.8 ps at SS, 88.1% in the fullest 40 ps (98.6% at TT), slice pins 11.7 ps apart,
       worst slew 54.8 ps at TT, 3,171 hold cells
   * - ``make pin-comparison``
     -
     - pass: 989 pins, the 85 north pins moved along the edge by at most 6.3 um, no other moved
   * - ``make model-ports``
     - pass: at most 0.80 ps off the layout (tolerance 5 ps)
     - pass: at most 0.67 ps

The model-ports check first failed on A0 because the top's views were older than its ECO
database: a picture target had run the ECO stage again after the script change (same DEF MD5),
and the views were written again from it before the check was repeated.

Whole sign-off runs
-------------------

All four levels were rebuilt from the committed files (``8bb4399``) on an empty build folder
with ``make -j 2 NUM_THREADS=4``: slice ECO DEF MD5 ``17843f20`` (A0) and ``1e0f3133`` (B0), top
``e136f1d5`` (A0) and ``d0c8006f`` (B0), the same as in the table above. The sign-off command
then ran whole with ``--record`` on each level, the slices side by side at ``-j 5`` from 23:56
to 01:04 UTC (beside the tops' layouts and the own checks), and each top at ``-j 7`` after both
slices' runs had ended, side by side from 01:04 to 02:31 (A0, 1 h 27 min) and 02:27 (B0,
1 h 23 min). The run files: top GDS sha256 ``6693a909`` (A0) and ``198b0e15`` (B0), slice GDS
``08881ebd`` and ``93470063``. Last lines of the four runs::

  SIGNOFF PASS hwc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS hwc_slice_b0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS hwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS hwc_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A0's top, the checks that ended last::

  PASS  slack        42 of 42 items passed, 3285 s
  PASS  power        4 of 4 items passed, 3337 s
  PASS  gatesim      24 of 24 items passed, 3413 s
  PASS  ir           2 of 2 items passed, 3680 s
  PASS  clocks       16 of 16 items passed, 4394 s
  PASS  mutants      2 of 2 items passed, 4713 s
  PASS  drc          3 of 3 items passed, 5177 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s

B0's top ended the same checks with the same counts (goals 6 of 6). Figures of the two tops'
reports:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - A0 top
     - B0 top
   * - Setup at SS, func
     - +1.6 ps, ``fe_alloc_data[42]`` to ``u_front.alloc_select_q[30]``
     - +9.6 ps, ``seq_tready`` to a stream pin gate's enable
   * - Hold at FF, func
     - +10.2 ps, a scan path between two of the register port's read data registers
     - +9.9 ps, same kind of path
   * - Clock slew at TT
     - 55.3 ps (at most 60)
     - 53.6 ps
   * - Core port registers about their mean
     - 28.2 ps at SS (at most 41.65)
     - 31.6 ps at FF
   * - Static IR drop
     - VDD 1.47%, VSS 1.85% (at most 2%), at the north-east corner
     - VDD 1.79%, VSS 1.69%, same corner
   * - Power on the workload, TT
     - 170.6 mW, of it 137.1 mW in the macros (each slice at the 17.4 mW of its own run)
     - 171.9 mW, 137.2 mW in the macros
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, design file's bench alone
     - 93.3% all, 95.0% control; survivors 20 (a directory-clear row bit of a slice) and 30 (the
       offset-table SRAM's clock inverted), those of the release run; 19 mutants set aside by the
       command's rule without proof and redrawn
     - same

The slices' runs gave the figures of the release run again (A0 +77.6 ps setup at SS, +10.1 ps
hold at FF; B0 +96.0 and +10.1; IR drop 0.28%), and left the slices' rows of
``runs/signoff.csv`` unchanged. The tops' rows were renewed: setup, hold, power, cell area, wire
length, the endpoint counts and the synthesized cells (39,333 in place of 39,296).

What these runs did not judge: the DRC deck ran on a random fifth of each die's windows (365 of
1,825 at A0's top, 322 of 1,606 at B0's, 36 of 176 and 36 of 160 at the slices), and left out
markers in the rules that the kit's stock blocks break too (16 rules at the tops, 11 at the
slices), as the command states in each report. LVS traced the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck. The SRAMs' power and IR drop rest on their typical-only
views, so both are estimates. These runs were not made with the release bars; the release run of
``6e13534`` from a clean clone then was, on the same layouts, and passed at every level
(*Release 1.1*).

Sign-off's function checks on the changed RTL
---------------------------------------------

``signoff run signoff/hwc.toml --only design,bench,coverage`` and ``--only mutants`` on the
committed RTL and bench (``022a797``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        16 of 16 items passed, 3140 s
   PASS  coverage     3 of 3 items passed, 3148 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 2607 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

Survivors 20 (a directory-clear row bit of a slice) and 30 (the offset-table SRAM's clock
inverted) are those of the release run. The slices' bench and mutant checks were not repeated.

Weaknesses found and not mended
-------------------------------

Found while the cases above were written, by reading the RTL and the bench; none has a test
that fails, and none was changed here:

- ``HMB_BASE_LO`` and ``HMB_BASE_HI`` are written one at a time. A sector whose base is copied
  between the two writes reads from the new low half and the old high half. The documents only
  ask firmware to write both before the front end stages its first sector (*Integration notes*,
  Clocks and resets), and say nothing of a change of base while units are fetched.
- The bench's check "reg_ack rose without a request" judges a rise of ``reg_ack`` at the
  ``clk_reg`` edge after it, against ``reg_req`` as it stands then: an acknowledge raised with no
  request passes if the CPU happens to raise a request before that edge.
- The slice's design file runs ``latency`` without ``+interleave_reads=8``, so the slice's whole
  run measures the stream under the link's default order, not under the rule of *Integration
  notes*, Rules for the neighbors, which the top's design file applies.
