Release 1.0
===========

Release 1.0 is commit ``8352141``. A fresh clone of it, with ``build`` pointing at an empty
folder, ran ``make signoff SIGNOFF_RELEASE=--release`` alone on the machine (15 cores), from
18:35 to 22:53 UTC on 2026-12-22 (4 h 18 min), and ended with exit status 0. The make rebuilt
all four levels from the RTL to GDS and the hand-off views, ran the sign-off command whole with
the release bars on each level, and ran the 11 own checks beside the runs. Every level ends
SIGNOFF PASS and every own check passes.

Layouts and hand-off views
--------------------------

The layouts and hand-off views of all four levels took 20 minutes from the empty folder (18:35
to 18:55). The tops' ECO databases are the signed-off layouts again, ECO DEF MD5 ``bde39fce``
(A0) and ``ea9c364d`` (B0), and the slices' are ``17843f20`` (A0) and ``1e0f3133`` (B0). The
release bars compare each run's main figures with ``runs/signoff.csv`` (the record check, 2%),
and every level's record check passes, so the rebuilt layouts give the recorded figures. The
hand-off folder's checksum list (``build/handoff/SHA256SUMS``) has MD5 ``80afa74e``.

Verdicts
--------

The slices ran side by side from 18:55 (A0 ended 20:10, B0 20:14), then each top after its own
slice (B0 ended 22:45, A0 22:53). The last line of each run::

  SIGNOFF PASS hwc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hwc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS hwc_slice_b0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hwc_b0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A0's top, the last to end::

  PASS  slack        42 of 42 items passed, 2168 s
  PASS  clocks       16 of 16 items passed, 4986 s
  PASS  bench        16 of 16 items passed, 5309 s
  PASS  power        4 of 4 items passed, 5991 s
  PASS  gatesim      24 of 24 items passed, 6644 s
  PASS  ir           2 of 2 items passed, 7126 s
  PASS  mutants      2 of 2 items passed, 8361 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s

The lock check is not applicable in the clone, which has no folder of locked limits beside it,
so the run compared nothing there. ``signoff lock`` in the working checkout of the same commit
printed ``LOCK PASS`` (0 of 3 locked files missing or changed).

.. list-table:: Main figures of the release runs (SS for setup, FF for hold)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - hwc_slice
     - hwc
     - hwc_slice_b0
     - hwc_b0
   * - Setup slack
     - +77.6 ps
     - +15.9 ps
     - +96.0 ps
     - +14.5 ps
   * - Hold slack
     - +10.1 ps
     - +3.4 ps
     - +10.1 ps
     - +9.4 ps
   * - Clock slew at the registers, TT
     - 23.9 ps
     - 53.5 ps
     - 31.4 ps
     - 56.8 ps
   * - Port registers' spread (sign-off's port skew)
     - 10.7 ps
     - 24.4 ps
     - 8.4 ps
     - 32.6 ps
   * - Power on the workload, TT
     - 17.40 mW
     - 168.95 mW
     - 17.42 mW
     - 170.40 mW
   * - Static IR drop, worst rail
     - 0.28%
     - 1.58%
     - 0.28%
     - 1.86%
   * - Utilization, routed
     - 66.7%
     - 47.8%
     - 73.3%
     - 51.1%
   * - Die area
     - 15,557 um2
     - 175,576 um2
     - 14,247 um2
     - 154,506 um2
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 100%, 75%
     - 93.3%, 95%
     - 100%, 75%
     - 93.3%, 90%
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

A release does not count the extra bench, so the mutant figures come from the design file's
bench alone. The slices' surviving control mutants are 100, 103, 107, 108 and 111 (a way write
that writes all four SRAMs, three clock-gate enables held high, and a bypass term on lookups);
the tops' survivors are a row bit of the slice's directory clear (20), the offset table's SRAM
clock inverted (30), a bank's SRAM enable held high (94) and, on B0, the same bypass term (99).
*Coverage*, Surviving control mutants of the release run, gives what each slice mutant changes.

Own checks
----------

The own checks ran one after the other beside the slices' runs, on three threads, and ended at
20:46::

  own check scan: passed
  own check layout: passed
  own check xcheck-rtl: passed
  own check flat-timing: passed
  own check idle-power: passed
  own check scan-b0: passed
  own check layout-b0: passed
  own check flat-timing-b0: passed
  own check idle-power-b0: passed
  own check pin-comparison: passed
  own check model-ports: passed

Two tries before the release run
--------------------------------

The first clean ``make signoff`` of ``ee1ff99`` stopped after three minutes, when B0's slice
wrote its hand-off netlist before its timing views had made the views folder. ``3b8c1aa`` makes
the folder in the netlist's rule. Its clean ``make signoff`` was started with both
``SIGNOFF_RECORD=--record`` and ``SIGNOFF_RELEASE=--release``, and the sign-off command ended
every level at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its layouts were complete and gave the same top databases as above. ``8352141`` makes ``make
signoff`` refuse the two together, and the release run above used ``--release`` alone.

What stays open
---------------

- The specification's clock targets of the top are missed at both revisions (``signoff/pending``,
  row ``clock-report``, and *Specification*, Clock tree): mean insertion 577 ps (A0) and
  567.8 ps (B0) against 500 ps, set by the fetch scheduler's gate whose registers reach from the
  band to the west pins; the slice clock pins 15.4 ps apart on A0 against 15 ps; the slices'
  registers 23 to 38 ps after the top's mean against 15 ps, as the balance counts a slice's tree
  as 250 ps where the routed slice gives 267 ps; and B0's 3,572 hold buffers against 3,000. The
  variants tried are in *Top clock trunk*.
- Hold at A0's top has 3.4 ps in hand at FF.
- The B0 slice reads 68.3% utilization at placement and 73.3% routed, against the 66% that the
  specification sets at the floorplan (65.4% there).
- The release run was made once. It was not repeated on a second machine.
