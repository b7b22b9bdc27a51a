Sign-off of the slice, first whole run
======================================

``signoff run signoff/hwc_slice.toml --out build/signoff/hwc_slice.full -j 4`` on the slice of
the committed scripts: synthesized netlist, final DEF and GDS from the ECO stage
(``slice_route.rst``). The run took 77 minutes while other simulations shared the machine.

The verdict::

  SIGNOFF FAIL hwc_slice (not signed off): 23 passed; failed: coverage, mutants, gatesim,
  electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Checks that passed, with the lines that matter::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
        note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
        note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
        note: 19977 markers lie in 11 rules that stock blocks break too, and are not judged

Failing items, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - Cause
   * - ``electrical:port_buffers``
     - 10 ports meet logic with no buffer between
     - The slice's placement puts no buffers on its ports (``fe_op_valid``, ``int_op_valid``,
       ``scan_out`` among them). The top's placement now does (``buffer_ports -inputs
       -outputs``); the slice's was not rebuilt while this run read its layout.
   * - ``coverage:branches``
     - 84.8%, at least 90%
     - Seven branches of ``hwc_bank_pipeline`` and ``hwc_way_update`` are not reached by the
       benches (``coverage/uncovered.txt``), among them the lookup branch at
       ``hwc_bank_pipeline.sv:300`` and the stale mark at ``hwc_way_update.sv:105``.
   * - ``mutants:all``, ``mutants:control``
     - 4 of 30 caught (at least 85%), 10 of 20 control mutants (at least 70%)
     - Stuck tracker entry bits, a forwarding select of the bank pipeline and inverted state
       constants survive the benches (``mutants/mutants.csv``); not analysed further here.
   * - ``record:run``
     - no row in ``runs/signoff.csv``
     - No run with ``--record`` has been made yet.
   * - ``gatesim:synth/test=workload``, ``gatesim:final/test=workload``
     - fails from seed 3
     - ``BENCH FAIL cycle 2: reg_ack rose while the core is in reset``, on the synthesized and on
       the final netlist alike, so the layout is not its cause.

The slack of the sign-off reading passes at both corners, as the flow's extracted reading did
(+67.6 ps setup, +9.7 ps hold after the ECO stage). The DRC deck ran on a sample of 36 windows,
as sign-off does for a die of this size.

Second whole run
----------------

``signoff run signoff/hwc_slice.toml --out build/signoff/hwc_slice -j 4`` on the slice rebuilt
with a buffer on every port and its outline held at RTL freeze (``runs.rst``, the slice's last
row), with the top's assertions waiting for the reset. It took 124 minutes beside the top's flow
and other simulations. The verdict::

  SIGNOFF FAIL hwc_slice (not signed off): 24 passed; failed: coverage, gatesim, electrical;
  open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check measured passes. The three failures are the pending rows of the first run, which the
run found stale and asked to remove::

  FAIL  electrical   13 of 14 items passed
        fail pending/port_buffers: nothing fails under the pending row
        hwc_slice:electrical:port_buffers: remove the row
  FAIL  coverage     3 of 4 items passed
        fail pending/branches: nothing fails under the pending row ...: remove the row
  FAIL  gatesim      22 of 24 items passed
        fail pending/synth/test=workload: nothing fails under the pending row ...: remove the row
        fail pending/final/test=workload: nothing fails under the pending row ...: remove the row

The rows were taken out of ``signoff/pending`` during the run, but the command reads the list
when it starts. The gate-level runs now pass from three random starts and from all ones on both
netlists. ``record`` stays open until a run with ``--record`` (below).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS (ps)
     - passed
     - +77.6
   * - Hold slack, FF (ps)
     - passed
     - +10.1
   * - Lines and branches covered
     - 84.8% branches
     - 100% and 100%
   * - Mutants caught, all and control
     - 4 of 30, 10 of 20
     - 30 of 30 (100%), 14 of 20 (70%)
   * - Ports without a buffer
     - 10
     - 0
   * - Static IR drop
     - passed
     - 0.28% (1.97 mV), limit 1.0%
   * - Power in the workload window
     -
     - 17.40 mW, of it 17.18 mW SRAMs (estimates) and 1.12 mW leakage
   * - Clock latency and skew
     -
     - 245 ps at SS, 21.8 ps
   * - DRC
     - 0
     - 0 (20,087 markers in the 11 rules that stock blocks break, not judged)

The deck ran on 36 of the 176 windows, as for the first run. SRAM paths and power rest on the
SRAMs' typical-only views and are estimates.

Third whole run, recorded
-------------------------

``signoff run signoff/hwc_slice.toml --record --out build/signoff/hwc_slice.rec -j 4``, on the
same layout, with the stale rows gone from ``signoff/pending`` and the bench of commit 45550de
(the ``dirrate`` phase that catches the tracker's insert bypass). It wrote ``runs/signoff.csv``,
which the command generates and which is committed as it wrote it. The verdict::

  SIGNOFF PASS hwc_slice: 27 passed; not applicable: record

  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv

Setup +77.6 ps at SS, hold +10.1 ps at FF, lines and branches 100%, mutants 30 of 30 (100%) and
15 of 20 in control logic (75%), IR drop 0.28%, 17.40 mW in the workload window (17.18 mW of it
the SRAMs' estimates). The slice is signed off at A0 by the command. Later runs compare their
main figures with this row.

Fourth whole run, recorded, on the changed RTL
----------------------------------------------

``signoff run -j 4 signoff/hwc_slice.toml --record --out build/signoff/hwc_slice`` at commit
``cd2d32d`` (the slice's assertions armed by the reset, the bench with the ``latency`` run and the
idle clock-gate check), on the slice layout of the third run: the slice's synthesized netlist
is the same file byte for byte, so no layout stage ran again. It ran beside the top's flow, the
CI clone and the idle-power build and took 2 h 49 min. The last lines of the report::

  PASS  rtl          6 of 6 items passed, 5274 s
  PASS  coverage     3 of 3 items passed, 6448 s
  PASS  bench        15 of 15 items passed, 6563 s
  PASS  slack        36 of 36 items passed, 7889 s
  PASS  gatesim      24 of 24 items passed, 9782 s
  PASS  drc          3 of 3 items passed, 9784 s
  PASS  mutants      2 of 2 items passed, 10127 s
  SIGNOFF PASS hwc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal the third run's (setup +77.6 ps, hold +10.1 ps, 17.40 mW, 44,805 cells), with
``bench_latency_stream_gbps`` 16 added to ``runs/signoff.csv``. Coverage is 100% of lines and
branches. Mutants are caught at 100% over all modules and 75% in control logic; the survivors
are ``hwc_bank_pipeline.sv:360`` (a way compare of the RAM write enable stuck at 1) and
``hwc_slice_pkg.sv:73`` (a bypass term stuck at 1). The gate-level runs pass from every start,
all ones included.

Fifth whole run, recorded, on a rebuilt machine
-----------------------------------------------

The build folder was lost with the machine, so make rebuilt both levels from commit
``5e5d979``. The slice's ECO DEF came out byte for byte as before (the same MD5 as the layout
of the fourth run), and ``signoff run -j 6 signoff/hwc_slice.toml --record --out
build/signoff/hwc_slice`` ran on it beside the top's experiments. It took 89 minutes::

  PASS  routing      6 of 6 items passed, 3337 s
  PASS  bench        15 of 15 items passed, 4090 s
  PASS  coverage     3 of 3 items passed, 4664 s
  PASS  drc          3 of 3 items passed, 5102 s
  PASS  gatesim      24 of 24 items passed, 5110 s
  PASS  mutants      2 of 2 items passed, 5332 s
  SIGNOFF PASS hwc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The 20 figures written to ``runs/signoff.csv`` equal the fourth run's, so the file did not
change. The top's sign-off reads this run for its check of the levels.

The routed slice holds 4,913 hold buffers (cells named ``hold*``, ``make clock-report``), a
ninth of its cells. They were not traced by path in this run; the slice's registers lie
within 22 ps of each other at SS (254.6 to 276.5 ps behind the clock pin), so they are not
skew between leaves, and scan steps in shift mode and the directory SRAMs' 50 ps hold are the
likely share.

Sixth whole run, recorded
-------------------------

``make final-hwc`` rebuilt the slice from its power grid on at the start of the next session.
Its ECO DEF came out the same (sha256 ``16fc32c3``), but its GDS did not (``e05be27e`` against
``6e312fca``), since the GDS writer stamped the file with the time, and the top's levels check
then found no slice run on that GDS (*Sign-off of the top*, fourth whole run). ``signoff run -j 4
signoff/hwc_slice.toml --record --out build/signoff/hwc_slice`` ran again on the same DEF and the
new GDS, beside the top's fifth run and B0's first, in 2 h 33 min::

  PASS  slack        36 of 36 items passed, 2605 s
  PASS  coverage     3 of 3 items passed, 6642 s
  PASS  bench        15 of 15 items passed, 6808 s
  PASS  drc          3 of 3 items passed, 8860 s
  PASS  mutants      2 of 2 items passed, 9152 s
  SIGNOFF PASS hwc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal the fifth run's (+77.6 ps setup at SS, +10.1 ps hold at FF). The GDS writer
now writes no time stamp, so a rebuild from the same DEF keeps the file that a run judged.
