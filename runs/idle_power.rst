Idle power against full load
============================

The write coalescer must keep its standard-cell power at idle within 15% of its power at
full load (*Specification*, Power). Idle means both clocks running and no requests, so what
remains is the clock trunk up to the clock gates, the ungated registers and leakage. We
measure both figures on the final netlists of the block, the top with its four slice copies,
with the same parasitics for both, and leave the 41 SRAMs out of both.

``make idle-power`` runs the check and writes ``build/own_checks/power/idle_power.txt``;
``make test-idle-power`` shows it failing on bad inputs. Neither target is part of CI yet,
since the Verilator build alone takes about 25 minutes with four compile jobs (about 40 minutes
with three on the shared machine, and 47 minutes for the whole check from four seeds).

How it is measured
------------------

* The ECO-stage databases and SPEF of both levels (``build/LEVEL/8_eco.*``) are copied as
  pairs, and the netlists are written from the copies without fill, decap and tap cells.
* The bench runs on the netlists in Verilator, with cell models from the kit's Liberty
  (``tests/scan/cell_models.py``). ``+test=idle`` gives the idle window
  (``idle_start_ns`` to ``idle_end_ns``, 4,000 cycles), ``+test=workload`` the full-load
  window (``stream_window_start_ns`` to ``stream_window_end_ns``, the window that sign-off
  takes for power). Both run at ``+period_ns=0.833``.
* Each run is simulated twice from the same seed: the first finds the window, the second
  writes a SAIF file of exactly that window and must print the same window again.
* The check runs from seeds 1 to 4 (``POWER_SEEDS``). A seed sets the random power-on state of
  every register, SRAM word and bench variable (``+verilator+rand+reset+2``), while the bench's
  own stimulus seed stays at 1, so the traffic and windows are the same from every seed. Each
  seed gives its own ratio and is judged on its own, and the check passes only when every seed
  passes. A failed seed does not stop the others.
* The power tool reads the typical-corner Liberty, links the netlists as one hierarchy, reads
  the top's SPEF and the slice's SPEF once per copy (``read_spef -path``), reads the SAIF under
  the block's scope and reports power by group and by level.
* The ratio is the standard cells' total (internal, switching and leakage) at idle over the
  same at full load. The check fails at more than 15%, and also when a step stops, when a
  window is empty, or when more than 1% of the nets carry no activity from the simulation.

Results
-------

Run with the check's harness as described here, the bench of ab7bc7f and the same ECO-stage
databases as the first record (top 00:59:02, slice 23:26:16). The run was ``make idle-power``
with ``POWER_DIR=build/power_seed``, and with ``POWER_SOURCE`` and ``POWER_BENCH_DIR`` pointing
at copies of those databases and of that bench, because both changed in the tree during the
run. The top was rebuilt in the tree at 07:00 on the same day, and that database is not
measured here. From ``idle_power.txt``::

  seed 1 idle_uW 2293.4 workload_uW 33658.6 ratio_pct 6.81 pass
  seed 2 idle_uW 2292.8 workload_uW 33659.2 ratio_pct 6.81 pass
  seed 3 idle_uW 2293.8 workload_uW 33657.6 ratio_pct 6.81 pass
  seed 4 idle_uW 2292.3 workload_uW 33656.9 ratio_pct 6.81 pass
  pass  idle power is 6.81% to 6.81% of full load from seeds 1 2 3 4, within 15%

.. list-table:: Idle ratio by seed, before and after the reset fix
   :header-rows: 1
   :widths: 10 45 45

   * - Seed
     - Before (block without a reset edge)
     - After
   * - 1
     - bench fails, idle run: "reg_ack high while rst_reg_n is asserted" at cycle 6
     - 6.81% (2,293.4 against 33,658.6 uW)
   * - 2
     - 6.81% (2,292.8 against 33,659.2 uW)
     - 6.81% (2,292.8 against 33,659.2 uW)
   * - 3
     - bench fails, idle run: "reg_ack high while rst_reg_n is asserted" at cycle 6
     - 6.81% (2,293.8 against 33,657.6 uW)
   * - 4
     - bench fails, idle run: "port active in reset" at cycle 2 (``axi_rready``,
       ``seq_credit_ready`` and ``seq_tvalid`` high)
     - 6.81% (2,292.3 against 33,656.9 uW)

The clock group is the same from every seed. The seeds differ by 1.5 uW at idle and 2.3 uW
at full load in the registers and logic, whose switching and leakage follow contents that no
reset reaches. Seed 2 gives exactly the figures of the first record, so the
fix moves nothing that the earlier single-seed result rests on. The tables below are seed 2's.

.. list-table:: Standard-cell power by group (uW)
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Idle
     - Full load
   * - Clock network (buffers, inverters and clock gates)
     - 1,797.8
     - 6,699.2
   * - Registers
     - 155.1
     - 10,949.6
   * - Logic
     - 339.8
     - 16,010.3
   * - Total
     - 2,292.8
     - 33,659.2
   * - of which leakage
     - 526.7
     - 486.8

.. list-table:: Standard-cell power by level (uW)
   :header-rows: 1
   :widths: 40 20 20

   * - Level
     - Idle
     - Full load
   * - Top's own cells (62,373)
     - 1,521.8
     - 32,760.3
   * - Each slice copy (54,716 cells)
     - 192 to 194
     - 225

At idle every one of the 735 clock gates of the block stayed closed for the whole window,
and 138 of them opened at full load. The idle figure is therefore the trunk that reaches the
gates: its internal and wire power make up 1,748 uW of the clock group, and the largest
single cells are the top's leaf buffers and the slice spine (``clkbuf_leaf_20_clk_core``
28.2 uW, ``slice_spine_root`` 24.0 uW). The registers' 155 uW at idle is 141 uW of leakage
and 14 uW of internal power in the few registers that stay clocked.

Against the power table of the specification, the trunk costs far more than its 0.30 mW
estimate, because it serves 735 fine gates where the table assumed about 30. The check still
passes because full load is 33.7 mW against the table's estimate of 10 mW: against 10 mW the
same idle power would be 23%. At full load the slices add only 0.9 mW in all, because the
stream window follows the directory work of the run rather than overlapping it. A full-load
window that spans the directory traffic as well would lower the ratio further; one with a
lighter stream would raise it.

On the top with its own clock trunk
------------------------------------

``make idle-power`` on the ECO databases of ``10f499e`` (the trunk of our own, the SRAMs on
copies of their gates, 2,504 hold buffers; the slice as signed off), with the bench of that
commit. The gate-level workload run, which had failed on the layouts whose scan regrouping
changed function, passes from every seed::

  seed 1 idle_uW 2918.9 workload_uW 33555.7 ratio_pct 8.70 pass
  seed 2 idle_uW 2918.5 workload_uW 33555.9 ratio_pct 8.70 pass
  seed 3 idle_uW 2919.5 workload_uW 33555.2 ratio_pct 8.70 pass
  seed 4 idle_uW 2918.2 workload_uW 33554.2 ratio_pct 8.70 pass
  pass  idle power is 8.70% to 8.70% of full load from seeds 1 2 3 4, within 15%

.. list-table:: Standard-cell power by group, seed 2 (uW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Idle, ``7e816cf``
     - Idle, ``10f499e``
     - Full load, ``10f499e``
   * - Clock network
     - 1,797.8
     - 2,378.9
     - 7,554.8
   * - Registers
     - 155.1
     - 155.2
     - 10,881.0
   * - Logic
     - 339.8
     - 384.4
     - 15,120.1
   * - Total
     - 2,292.8
     - 2,918.5
     - 33,555.9
   * - Top's own cells
     - 1,521.8
     - 2,147.5
     - not read
   * - Each slice copy
     - 192 to 194
     - 192 to 194
     - not read

The idle figure rose by 626 uW, all of it in the top's own cells and nearly all in the clock
group, whose internal and switching power at idle is 2,331.5 uW (1,748 before). The trunk now
has 461 nets at the clock's rate (156 before): the BUFx24 repeaters of the trunk and spine,
which are the largest single cells at idle (``trunk_north_2`` 50.1 uW, ``clock_root`` 49.5 uW),
and the BUFx4 delay buffers above the gates. The ratio stays within the limit with 6.3 points
to spare. The logic group gained 45 uW, which was not traced by cell.

With the small gates' buffers of ``dce01f8`` the same check (seeds 1 to 4) reads 8.74%: 2,919.3
uW at idle against 33,404.7 uW in the workload window (seed 2)::

  seed 1 idle_uW 2919.8 workload_uW 33404.4 ratio_pct 8.74 pass
  pass  idle power is 8.74% to 8.74% of full load from seeds 1 2 3 4, within 15%

Activity and annotation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Idle
     - Full load
   * - Window (ns)
     - 184.5 to 3,516.5
     - 6,528.6 to 27,666.8
   * - Traced signals
     - 284,925
     - 284,925
   * - Toggles in the window
     - 1,229,161
     - 230,556,623
   * - First-value toggles removed
     - 125,465
     - 128,653

Of 284,893 nets, 284,732 take their activity from the file, 156 lie on the clock trunk ahead
of the gates and 5 have none. The power tool gives trunk pins the clock's own rate whatever
the file says; the simulation agrees there (``clkbuf_0_clk_core`` toggles 8,000 times in the
4,000 cycles of the idle window). The 5 without activity are the two clock ports, which the
tool also takes at the clock's rate, and three ``axi_rdata`` bits whose loads are not all
buffers. The power tool reports 44 drivers without parasitics.

Findings on the way
-------------------

* Flat, every build that traced the top's own cells stopped in Verilator (5.046) with an internal
  error in the bench's task code (``V3Localize``, "AstVarRef not under function"), and so did
  the first build, which traced everything. Without tracing the same sources verilate. One
  build that traced only the slices, on an earlier working copy of the bench, built in 27 min
  (6.2 GB, three compile jobs), but left out the top. The top's netlist is now verilated as a
  block of its own under a wrapper that keeps the name ``hwc`` (``tests/power/sim_top.py``):
  8.4 min and 3.8 GB for the block, under a minute for the bench.
* Verilator's SAIF writer reports the absolute time as the duration and counts a signal
  that is high when the file opens as one toggle. The second file, opened and closed at the
  window's first instant, gives exactly those toggles, which are taken off. They were 10% of
  the idle window's toggles.
* A separately verilated block exists only after the first evaluation, so the SAIF files are
  connected to the models after it; connected before, the block's scope came out empty.
* Tracing every pin and net of the slices alone gave 1.16 million signals. Only cell and SRAM
  outputs are traced now (0.29 million for the whole block), and each block input takes its
  activity from the buffers it drives.

What is estimated or left out
-----------------------------

* SRAMs are out of both figures (5.3 mW idle, 32.3 mW at full load), and with them the wires
  they drive, whose switching the power tool books to the SRAM.
* The simulation has no delays, so glitches are not counted.
* Power is at the typical corner (0.7 V); the SRAM views are typical only.
* The simulated block is a separate library of the bench, and its resets are held released for
  the first picosecond (see *Reset at time zero*). Both windows begin long after reset and match
  the flat build's windows.
* The seeds vary only the power-on state, not the traffic. The bench's own ``+seed`` stays at
  its default, as in the sign-off's power run.

Reset at time zero
------------------

From seeds 1, 3 and 4 the first version of the check stopped in the bench's reset checks,
in the first cycles of the idle run, so it measured seed 2 alone. The cause lies in
how the simulation starts the separately built block, not in the design.

The bench drives ``rst_core_n`` and ``rst_reg_n`` low at time zero and judges the ports from
the second edge of each clock. Both reset synchronizers (``u_core_reset_sync`` and
``u_reg_reset_sync``, four ``DFFASRHQNx1`` flops) must therefore be reset by the falling pin,
before the first clock edge. The cell model resets on that edge only. In the sign-off's
gate-level runs the bench and the netlist are one Verilator model, and a reset variable that
starts at 1 falls at time zero inside that model. The power check's top is a ``hier_block``,
which is created during the bench's first evaluation, after the bench has already driven both
resets low. Its edge detectors take their first value then, so the block never sees a fall. The
synchronizer flops kept their random start until the first clock edge and reached reset one
edge later than the bench allows, and so did the registers behind them. From seeds 1 and 3 ``reg_ack``,
which comes straight from a register, was still high at the second ``clk_reg`` edge in
reset. From seed 4 the read, credit and stream ports were still active at the
second ``clk_core`` edge.

The wrapper around the block (``tests/power/sim_top.py``) now holds every asynchronous reset
of the design file released for the first picosecond and passes the bench's value after it.
The block thus sees both resets fall at 1 ps, before the first edges (``clk_core`` at 0.416 ns,
``clk_reg`` at 1.866 ns), as a flop held in reset from power-up would be. Nothing in the
netlists, cell models or bench changes.

Before the full runs, the idle run was repeated on a build with the new wrapper and the bench
of ab7bc7f: it passed from seeds 1 to 10, from all zeros and from all ones
(``+verilator+rand+reset+0`` and ``+1``), and the workload run passed from seeds 1, 3 and 4.
The old build still fails from seeds 1, 3 and 4 on the same bench. Run on the old build's
seed 1, the new judge reports ``FAIL  no result from seed 1`` although seeds 2 to 4 pass.

Bad inputs
----------

``make test-idle-power`` passes only when each of these leaves a ``FAIL`` line (4.5 min on
the existing build, in the same run as the results above). The cases that need one seed take
the first.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - Every clock pin at its clock's full rate, as if each gate were held open
       (``tests/cases/power/clocks_running.tcl``, 46,600 pins), from every seed
     - ``FAIL  idle power is 73.40% of full load, above 15% (seed 1)``, and 73.38%, 73.46% and
       73.43% from seeds 2 to 4 (idle 67.8 to 67.9 mW, full load 92.5 mW)
   * - Seed 1 with every clock running, seeds 2 to 4 as measured
     - ``FAIL  idle power is 73.40% of full load, above 15% (seed 1)``, with seeds 2 to 4 listed
       as passing
   * - No database for the slice
     - ``FAIL  missing .../faults/none/hwc_slice/8_eco.odb``
   * - A window from ``idle_end_ns`` to ``idle_end_ns``
     - ``FAIL  no zero activity from seed 1``, with "window of zero length" in its log
   * - An empty activity file
     - ``FAIL  no empty power for block from seed 1``: the power tool stops, "the file does not
       start with (SAIFILE"

We first held the clock gates open in a copy of the cell models. That copy is not a
power-only fault: some gates hold data, and the bench failed in both runs ("reg_rdata changed
while reg_ack is high"), so the check stopped at the activity step with ``FAIL`` before any
power was read. The bad input is therefore applied in the power tool, on the good simulation.

B0
--

``make idle-power-b0`` (``make idle-power REV=b0``) measures B0, the top with the north strip
given up, with four copies of the B0 slice. It copied B0's ECO database of 2026-12-21 17:30:52
(``e0304aeb784d``) and its SPEF of 17:31:00 (``462cb35e1bf3``), and the B0 slice's of 17:09:06
(``7972c7a072dd``, SPEF ``af6d6ea0000b``), the build described in *Own checks on B0* (Layout
read). The bench is that of ``dce01f8``, unchanged since. The check passes from
every seed::

  seed 1 idle_uW 2825.8 workload_uW 34735.4 ratio_pct 8.14 pass
  seed 2 idle_uW 2825.5 workload_uW 34735.7 ratio_pct 8.13 pass
  seed 3 idle_uW 2826.2 workload_uW 34734.6 ratio_pct 8.14 pass
  seed 4 idle_uW 2825.1 workload_uW 34733.6 ratio_pct 8.13 pass
  pass  idle power is 8.13% to 8.14% of full load from seeds 1 2 3 4, within 15%

The whole check took 48 min on four threads, 40 of them in the Verilator build. The windows
are those of A0 (184.5 to 3,516.5 ns idle, 6,528.6 to 27,666.8 ns at full load).

.. list-table:: Standard-cell power by group, seed 2 (uW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Idle, B0
     - Full load, B0
     - Idle, A0
     - Full load, A0
   * - Clock network
     - 2,273.5
     - 8,042.4
     - 2,394.9
     - 7,705.2
   * - Registers
     - 162.0
     - 11,332.8
     - 157.9
     - 10,918.6
   * - Logic
     - 390.0
     - 15,360.5
     - 366.4
     - 14,780.9
   * - Total
     - 2,825.5
     - 34,735.7
     - 2,919.3
     - 33,404.7
   * - of which leakage
     - 597.2
     - 546.2
     - 552.7
     - 502.2
   * - Top's own cells
     - 2,018.8 (54,459 cells)
     - 33,777.7
     - 2,148.2 (53,518 cells)
     - 32,505.8
   * - Each slice copy
     - 201.1 to 202.4 (54,587 cells)
     - 239.5
     - 192.2 to 193.5 (54,716 cells)
     - 224.7 to 224.8

The A0 columns come from ``make idle-power`` on A0's ECO databases of the same hour (top
``12493a0c8b24``, slice ``a7f26b8b3bb8``), which ended ``8.74% to 8.74%`` from seeds 1 to 4 with
the same figures as the ``dce01f8`` record above (2,919.3 against 33,404.7 uW from seed 2), in
44 min.

B0's ratio is 0.6 points below A0's, from both sides. The idle power is 94 uW lower: the clock
network takes 121 uW less, the registers and the logic 28 uW more. The largest cells at idle
are again the trunk's BUFx24 repeaters (``clock_root`` 52.6 uW, ``trunk_north_2`` 48.8 uW).
Full load is 1.33 mW higher, in the clock network (+0.34 mW), the registers (+0.41 mW) and the
logic (+0.58 mW). Which cells make either difference was not traced. Each B0 slice copy takes
about 9 uW more at idle and 15 uW more at full load than A0's. The B0 slice has more hold cells
(5,761 against 4,913) and more SLVT cells (301 against 158); which of them adds the power was
not traced either.

Of 276,461 nets, 276,016 take their activity from the file and 406 lie on the clock trunk. 39
have none, all input ports whose loads are not only buffers and inverters (the two clocks,
scan inputs and some ``axi_rdata`` and ``fe_alloc_data`` bits). The first A0 record had 5, and
A0's run of the same hour has 109 (275,461 of 276,036 nets annotated, 466 on the trunk), which
was not looked into. The check allows 1%, and B0's 39 are 0.01%. 55 drivers have no parasitics, all without load, as in
the flat run.

``make test-idle-power-b0`` ran on the same pair of databases, copied aside because B0 had been
rebuilt in the main build by then (``POWER_SOURCE`` set to the copy), and passed in 4 min 49 s.
Each bad input failed as on A0:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result on B0
   * - Every clock pin at its clock's full rate, from every seed
     - ``FAIL  idle power is 73.29% of full load, above 15% (seed 1)``, and 73.26%, 73.35% and
       73.31% from seeds 2 to 4
   * - Seed 1 with every clock running, seeds 2 to 4 as measured
     - ``FAIL`` for seed 1, seeds 2 to 4 listed as passing
   * - No database for the slice
     - ``FAIL  missing .../faults/none/hwc_slice_b0/8_eco.odb``
   * - A window from ``idle_end_ns`` to ``idle_end_ns``
     - ``FAIL  no zero activity from seed 1``, with "window of zero length" in its log
   * - An empty activity file
     - ``FAIL  no empty power for block from seed 1``: "the file does not start with (SAIFILE"

B0 on the ECO stage of ``58cd95d``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-b0`` read the B0 build of ``58cd95d`` (``8_eco.odb`` of 19:39:12,
``0eccd68f8fe7``) and the same B0 slice. Every seed passes::

  seed 1 idle_uW 2826.0 workload_uW 34780.0 ratio_pct 8.13 pass
  seed 2 idle_uW 2825.7 workload_uW 34780.3 ratio_pct 8.12 pass
  seed 3 idle_uW 2826.4 workload_uW 34779.2 ratio_pct 8.13 pass
  seed 4 idle_uW 2825.3 workload_uW 34778.2 ratio_pct 8.12 pass
  pass  idle power is 8.12% to 8.13% of full load from seeds 1 2 3 4, within 15%

The fault cases were not run again on this build.

B0 on the ECO stage of ``d5bb92e``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-b0`` read the B0 build of ``d5bb92e`` (``8_eco.odb`` of 2026-12-22 02:56:31,
``855e81413027``) and the same B0 slice. Every seed passes::

  seed 1 idle_uW 2826.0 workload_uW 34810.7 ratio_pct 8.12 pass
  seed 2 idle_uW 2825.7 workload_uW 34811.0 ratio_pct 8.12 pass
  seed 3 idle_uW 2826.4 workload_uW 34809.9 ratio_pct 8.12 pass
  seed 4 idle_uW 2825.3 workload_uW 34808.9 ratio_pct 8.12 pass
  pass  idle power is 8.12% to 8.12% of full load from seeds 1 2 3 4, within 15%

The fault cases ran again on this build as part of ``make test-own-checks-b0`` and failed as
required.
