Line and branch coverage
========================

The sign-off command measures line and branch coverage of the RTL over all
testbench runs together, in Verilator, against a bar of 90% for each. A
module's instances count as one, so the four slices and the two reset
synchronizers are each measured once. The slice level takes the same eleven
runs as the top, with ``dut.u_slice0`` as the design under test.

We measured both levels on the frozen RTL and read ``coverage/uncovered.txt``
of each::

  signoff run signoff/hwc_slice.toml --only coverage --out build/cov/slice -j 4
  signoff run signoff/hwc.toml --only coverage --out build/cov/top -j 4

Figures
-------

The slice level last read 84.8% of branches when it had only the
``workload`` run. With all eleven runs it read 100% before any change to the
testbench, so the runs added since then already reach the lookup, stale-mark
and FULL branches that were missed. The top level missed five branches and
eight lines.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Before (lines, branches)
     - After (lines, branches)
   * - ``hwc_slice``
     - 100% (210 of 210), 100% (46 of 46)
     - 100% (210 of 210), 100% (46 of 46)
   * - ``hwc``
     - 99.24% (1044 of 1052), 98.73% (389 of 394)
     - 100% (1052 of 1052), 100% (394 of 394)

The top's misses before the change::

  rtl/lib/hwc_reset_sync.sv:23                 cond_then  assign rst_sync_n = test_mode ? rst_pin_n : stage2;
  rtl/top/delivery/hwc_fetch_scheduler.sv:317  if         if (walk_drop_hit) begin
  rtl/top/delivery/hwc_fetch_scheduler.sv:359  if         if (walk_drop_hit) begin
  rtl/top/delivery/hwc_offset_table.sv:251     elsif      if (push_row && push_flush) begin
  rtl/top/front/hwc_unit_table.sv:210          case       3'b011: begin

Each of them can be reached from the ports, so nothing was excluded and
neither configuration has a ``[[coverage.exclude]]`` entry. Nothing is missed
at either level after the change.

Cases added
-----------

No run was added. The bench already has eleven of the twelve runs that the
sign-off command allows, so each case is a new phase at the end of an
existing run, checked by the reference model like the rest of it.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Phase
     - What it reaches
   * - ``delivery``
     - Read data is held, so eight sectors of a nine-sector unit take all 64
       tags and the ninth is fetched but waits for a tag. Its LBA is then
       allocated again, and the run checks that the sector is delivered void
       with no read.
     - The walk's drop hit while it waits for its first read tag
       (``hwc_fetch_scheduler.sv`` lines 317 and 359)
   * - ``units``
     - Unit 0 is allocated one row at a time. The allocation that completes
       each row is followed 0 to 10 cycles later by the seal of a unit with
       one committed sector, which queues that unit with a partial row. The
       48th allocation is followed by a seal 6 cycles later.
     - A full row and a partial row pushed into the offset table's write
       queue in one cycle (``hwc_offset_table.sv`` line 251), and a fill
       result beside a seal in the unit table's open count
       (``hwc_unit_table.sv`` line 210)
   * - ``resets``
     - A core reset with ``test_mode`` at 1 through the reset and the
       directory clear, then a short unit with ``test_mode`` at 0
     - The test-mode arm of the reset synchronizer (``hwc_reset_sync.sv``
       line 23)
   * - ``dirrate``
     - Twelve sectors of slice 0 are fetched while allocations take its two
       banks in turns of one and two cycles. Read data is held, and each
       fetched LBA is then allocated again. Every one of the twelve sectors
       must be delivered void.
     - An allocation with another key one and two cycles behind a fetch in
       its bank pipeline, where the tracker's bypass adds the insert. No
       earlier run had this, and line coverage cannot see it.

The gaps of the ``units`` phase were found with temporary probes in a copy of
the testbench in the simulator. A seal 5 cycles after a row-completing
allocation meets it in the offset table, and one 6 cycles after the 48th
allocation meets its fill result in the unit table. The rows keep the sweep
of gaps, so a path that changes by a cycle still meets one of them.

The ``resets`` phase checks what the bench can see in test mode. The ports
stay closed through the reset and the 128 cycles of the clear, and the block
works after ``test_mode`` falls. It runs no traffic with ``test_mode`` at 1,
where every clock gate is open, because the specification defines only the
``func`` and ``shift`` modes.

The ``dirrate`` phase answers a surviving control mutant of the slice,
``insert_equal3`` inverted in bank 0 (``hwc_bank_pipeline.sv``). It marks
the entry of a fetch dropped whenever an allocation with another key follows
one cycle behind. The sector then keeps its entry out of later LBA searches,
and its next overwrite sends no drop. The phase was checked in the simulator
against a copy of the RTL with the bypass term inverted in every bank, where
it fails::

  BENCH FAIL cycle 1851: stream beat at 1851 (tuser slot 0000002f error 0 void 0 unit 31 offset 0 last 0):
    whole sector 212 cycles after an overwrite at 1639

The same copy passes the bench without the phase. The new check of the
``delivery`` phase was seen to fail with the second allocation left out::

  BENCH FAIL cycle 8862: sector overwritten while it waited for a tag: 8 reads, delivered whole

Run time
--------

The four phases add 2,300 cycles to ``dirrate`` (1,099 to 3,399), 9,487 to
``units`` (22,493 to 31,980), 2,033 to ``delivery`` (7,232 to 9,265) and
1,581 to ``resets`` (6,044 to 7,625), about 6% of the bench's cycles. Most of
it is the walk of unit 0's 48 whole sectors in ``units``. The machine carried
other jobs during the measurements, so times vary by about a fifth between
readings.

Results
-------

With the four phases in, both levels were measured again, and each level's
design and bench checks and the slice's mutants were run::

  signoff run signoff/hwc.toml --only design,bench --out build/cov/bench_top -j 4
  signoff run signoff/hwc_slice.toml --only design,bench --out build/cov/bench_slice -j 4
  signoff run signoff/hwc_slice.toml --only mutants --out build/cov/mut_slice -j 4

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Coverage, ``hwc``
     - Pass, 1052 of 1052 lines and 394 of 394 branches
   * - Coverage, ``hwc_slice``
     - Pass, 210 of 210 lines and 46 of 46 branches
   * - Design and bench, ``hwc``
     - Pass, all eleven runs, 45 s of runs
   * - Design and bench, ``hwc_slice``
     - Pass, all eleven runs, 44 s of runs
   * - Mutants, ``hwc_slice``
     - Pass, 30 of 30 over all modules and 15 of 20 in control logic
       (14 of 20 before the ``dirrate`` phase)

The eleven runs also pass in the four-state simulator (``tools/sim.mk``,
``bench-poppy``) from seed 1, and ``units``, ``delivery``, ``resets`` and
``dirrate`` from seed 2. All eleven were run from seed 3 before the ``dirrate``
phase was added, and not after.

The bench check notes that the runs take more than 40 s together, which slows
the gate-level and mutant checks. ``capacity`` alone took 21 s of the 45 s,
and the four phases about 2.5 s. With the first three phases and before the
``dirrate`` phase, the same check read 43 s.

Five control mutants of the slice survive. Each of them changes a clock gate
enable or an SRAM write that the ports cannot see, as far as we can tell from
the RTL. None was proved equivalent, so they stay counted as survivors.

- 100: a way write of a fetch, credit or release writes all four SRAMs of
  bank 0 rather than the one that holds its way. The other three get the rows
  of the forwarded set, which they already hold.
- 103: the SRAM clock gate of bank 1 stays open in every cycle.
- 107: a lookup in bank 1 also loads the tracker's match registers, which
  only allocations, credits and releases use.
- 108: the slice's root clock gate stays open.
- 111: the tracker's update gate stays open, and the entries load the values
  they hold.

The gate-level runs of the new phases were not part of this work. The
``resets`` phase drives ``test_mode`` from the bench, and how the gate-level
check treats that input on a netlist is not known until it runs.

Surviving control mutants of the release run
--------------------------------------------

The release run's draw of slice control mutants left the same five
survivors, 100, 103, 107, 108 and 111, with 15 of 20 caught against the bar
of 14. None of them changes a port of the slice, as the list above says, so
the design file's bench cannot see them. Each one shows only in a clock-gate
enable or in the pins of a directory SRAM, inside the slice.

We first listed the checks bound to the gate cell and the SRAM macro among
the design file's bench files. The sign-off command's design check fails such
a bench::

  signoff run signoff/hwc_slice.toml --only design
  FAIL  design       13 of 14 items passed, 10 s
          fail bench/inside: 2 places where the bench reaches inside the design:
          tb/hwc_cell_checks.sv:32 bind ICGx1_ASAP7_75t_L, tb/hwc_cell_checks.sv:33 bind fakeregfile_128x64

The bound checks therefore stay in the extra bench of each configuration,
which now repeats ``directory`` as well as ``idle``. It counts for mutants
outside a release only, so at a release the five stay survivors and the slice
still reads 15 of 20. With the checks back in the extra bench, the design
check passes on both levels (14 of 14 items).

.. list-table::
   :header-rows: 1
   :widths: 8 30 37 25

   * - Mutant
     - Change
     - What it changes
     - Caught by
   * - 100
     - Way term of bank 0's SRAM write enables stuck at 1
       (``hwc_bank_pipeline.sv`` line 360)
     - A credit, a release or a fetch of a STALE way writes all four SRAMs
       of bank 0, where *Specification*, Directory pipeline, allows only the
       one that holds its way. The other three get rows of the forwarded
       set, which they already hold, so no read, result or message differs.
     - Extra bench, ``directory``: the SRAM writes of a lone credit in bank 0
   * - 103
     - Bank 1's SRAM clock gate enable stuck at 1 (line 349)
     - The gate's enable stays high at idle, and the SRAMs are clocked with
       no read or write in every cycle that the slice runs
     - Extra bench, ``idle``: every clock-gate enable low through the window
   * - 107
     - ``!op.lookup`` stuck at 1 in bank 1's ``bypass_valid``
       (``hwc_slice_pkg.sv`` line 73)
     - A lookup in bank 1 also opens the gate of the tracker's second match
       registers, which then load. They are read only while an allocation,
       credit or release of that bank is in the update stage, and each of
       these loads them on its own edge, so no result or message differs.
     - Not caught. Lookups are traffic, so the idle check does not see it,
       and the specification gives no rule for this gate on a lookup.
       A check would only restate the RTL line.
   * - 108
     - ``|busy`` stuck at 1 in the root gate enable (``hwc_slice.sv`` line
       81)
     - The slice clock runs at idle, against *Specification*, Power. The
       registers behind it hold their values.
     - Extra bench, ``idle``
   * - 111
     - ``|insert`` stuck at 1 in the tracker's update gate enable
       (``hwc_tracker.sv`` line 54)
     - The update gate's enable stays high at idle, and the 144 entries load
       the values they hold in every cycle that the slice runs
     - Extra bench, ``idle``

The ``directory`` phase holds the credits of one sector in each bank of
slice 3 until both are delivered, then sends each alone while counters
bound to the 32 directory SRAMs count their writes. Without the counters, as
in the design file's bench, it prints that the writes were not counted and is
left out. The counters see the number of writes and not which SRAM took one,
so a credit written into the wrong SRAM of its bank passes this check.

Each mutant was applied by hand to a copy of its RTL file outside ``rtl/``.
The five changes sat in one Verilator build of the extra bench, each switched
on by a plusarg and limited to the bank that the draw names, and mutant 107
was written into bank 1's ``bypass_valid`` line rather than into the package
function that every call shares. The runs were made with the release run's
build and run commands, pointed at our own build folder::

  bench +verilator+seed+1 +test=directory +period_ns=0.833 +mutant=100
  BENCH FAIL cycle 7552: credit of slot 00001947: 4 directory SRAM writes, expected 1
    (last in hwc_tb.dut.u_slice3.g_bank[0].u_pipeline.g_ram[3].u_ram.u_ram.u_write_count)
  bench +verilator+seed+1 +test=idle +period_ns=0.833 +mutant=103
  BENCH FAIL cycle 4221: clock-gate enable high at idle in 16000 gate cycles,
    first at hwc_tb.dut.u_slice0.g_bank[1].u_pipeline.u_gate_ram.u_icg.u_idle_check
  bench +verilator+seed+1 +test=idle +period_ns=0.833 +mutant=108
  BENCH FAIL cycle 4221: clock-gate enable high at idle in 16000 gate cycles,
    first at hwc_tb.dut.u_slice0.u_gate_root.u_icg.u_idle_check
  bench +verilator+seed+1 +test=idle +period_ns=0.833 +mutant=111
  BENCH FAIL cycle 4221: clock-gate enable high at idle in 16000 gate cycles,
    first at hwc_tb.dut.u_slice0.u_tracker.u_gate_update.u_icg.u_idle_check

The same build with no mutant passes all twelve runs, with the idle check on
735 gate cells and the write counts on 32 SRAMs. With mutant 107 it also
passes all twelve. Mutant 100 passes ``idle``, and 103, 108 and 111 pass
``directory``, so each is caught by one check alone.

In the design file's bench the phase is left out and the idle check prints
that no check is bound, where it used to pass with a count of 0 and no word.
Its ``idle`` and ``directory`` runs also pass from three random starts and
from all ones (``+verilator+rand+reset+2`` with seeds 1 to 3, and
``+verilator+rand+reset+1``), with both counts still 0. The counts start at
0 in their declarations, since a gate-level run fills uninitialised bench
variables.

Bench time
~~~~~~~~~~

Every run of the design file's bench keeps its cycle count (``directory``
7,236, ``capacity`` 113,408). We ran the twelve runs two at a time with the
bench of before and after the change in turn, on a machine that carried a
release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - First reading (s)
     - Second reading (s)
   * - Before, sum of the twelve runs
     - 54.8
     - 50.7
   * - After, sum of the twelve runs
     - 53.2
     - 55.8

The difference lies within the spread between readings. The release run read
47 s, above the 40 s that the sign-off command asks for, and this change
leaves that figure as it was. In the extra bench ``idle`` takes about 1.0 s
against 0.5 s, for the checks bound to 735 gate cells, and ``directory``
1.7 s over 7,905 cycles.

After the change, ``signoff run --only design,bench`` passed at both levels on commit
``f6c039e`` (slice: design 14 of 14, bench 15 of 15; top: design 14 of 14, bench 16 of 16), the
extra bench's ``idle`` and ``directory`` runs among them. No whole run and no mutant check has
read the changed extra bench.

Not run
~~~~~~~

- The sign-off command's mutant, coverage and gate-level checks. No netlist
  was at hand in our build folder, so the bound checks have never run on one.
  The top's flow turns small clock gates into ``ICGx8DC_ASAP7_75t_L``, which
  the idle check, bound to ``ICGx1_ASAP7_75t_L``, would not watch there.
- The four-state simulator, on either bench.
- The extra bench of the top level. Its files are the same, and the runs
  above used the slice's build, which holds the whole block.
