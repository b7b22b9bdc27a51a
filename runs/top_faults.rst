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

On the last A0 layout:

- ``signoff run --only slack,electrical`` passed both checks: setup +18.6 ps and hold +4.6 ps
  (``setup_slack_ns=0.018594 hold_slack_ns=0.004582``). The flow's -5.5 ps (tracker
  ``drop_slot`` to ``u_scheduler.walk_drop_stop``) is listed in ``signoff/pending``.
- ``make flat-timing`` passed hold at every corner and mode and the new port hold item, and
  failed setup at SS in functional mode by 5.0 ps on the same path and 3.1 ps on
  ``seq_tdata[29]`` (listed in ``signoff/pending``).
- B0, laid out with the same scripts, ends the ECO stage at -1.5 ps setup and +9.9 ps hold
  (flow's reading). ``signoff run --only slack,electrical`` passed both checks there at
  +0.025 ps setup and +9.9 ps hold, a margin of nothing on setup.
- Equivalence of A0's ECO netlist with the RTL passed (``EQUIVALENT (exit 0)``, registers paired
  by behaviour), as did the floorplan and scan check and the four-state reset check.

Not run
-------

- No whole sign-off run of either top on the changed RTL, and so no bench, coverage, mutant,
  crossing, DRC, LVS, IR or record check by the sign-off command on its layouts; the slices'
  whole runs were not repeated either. The top's design, bench, coverage and mutant checks on
  the changed RTL are recorded below.
- The own checks on B0 (scan, layout, flat timing, idle power, clock report), equivalence of
  B0's netlist, the idle-power check of A0, the pin comparison and the timing models against
  the new layouts.
- A0's clock report on the first layout of the changed RTL read 625.5 ps mean insertion at SS
  with 62.8% of registers within 20 ps of the mean and 4,233 hold cells; it was not repeated on
  the last layout.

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
