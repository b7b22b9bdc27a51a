CI run time
===========

``make ci`` runs each step on its own, counts it once, prints one line a step
and ends with the counts. It was timed from fresh clones of the repository
into ``/tmp/ci-try``, with ``build`` pointing at an empty folder, at
``NUM_THREADS=8``, while other simulations shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14

   * - Step
     - First clone (s)
     - Second clone (s)
     - Third clone (s)
   * - bench-hwc_slice (lock, design, bench)
     - 155
     - 164
     - 135
   * - bench-hwc (lock, design, bench)
     - 160, failed
     - 144
     - 119
   * - flow-hwc_slice (synthesis to clock tree)
     - 87
     - 61
     - 58
   * - flow-hwc (synthesis to clock tree, slice views)
     - 224
     - 170
     - 149
   * - early-hwc_slice (placed DEF)
     - 186
     - 168
     - 154
   * - check-floorplan-hwc_slice
     - 2
     - 1
     - 1
   * - early-hwc (placed DEF)
     - 290
     - 277
     - 267
   * - check-floorplan-hwc
     - 2
     - 2, failed
     - 2
   * - test-check-floorplan (bad case must fail)
     - 2
     - 1
     - 1
   * - Total
     - 1,108
     - 988
     - 886

The first two clones ended ``8 passed, 1 failed``, and the third, after the
chain trace's fix, ``9 passed, 0 failed``. A fourth clone, of the scripts with
the slice's columns on the track grid and the freed reorder tracker, also
ended ``9 passed, 0 failed``, in 1,022 s. In the first, the block's bench
failed its reset test (``port active in reset: ... tvalid 1``), which later
RTL mended. In the second, the top's chain trace stopped at clock inverters
that repair had put on three chain ends, which the check now counts as wire.
The two early runs take half the time; the flow itself takes under five
minutes for both levels.

Later clones ran the reworked ``make ci``: both levels' bench and mutant
runs beside the flow, the flow through detailed route, the ECO stage and the
GDS with slack and router-violation gates against ``signoff/pending``, the own
checks and their faults, and the equivalence proofs. The clone of commit
8a25cfa ended ``14 passed, 0 failed`` in 25 minutes 43 seconds:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time (s)
   * - flow-hwc_slice (synthesis to GDS)
     - 149
   * - flow-hwc (synthesis to GDS, slice views)
     - 348
   * - early-hwc_slice, early-hwc
     - 176, 237
   * - check-floorplan of both levels and its bad case
     - 7
   * - own-checks (scan shift, layout, four-state reset)
     - 348
   * - test-own-checks (each check on its fault)
     - 91
   * - equiv-hwc_slice, equiv-hwc, test-equiv
     - 15, 23, 49
   * - bench-hwc_slice with mutants, beside the above
     - 1,423 (mutants open at 24 of 30, listed)
   * - bench-hwc with mutants, beside the above
     - 1,543

The bench and mutant runs set the total, since the serial steps end after
about 24 minutes. The clone of commit 83a97f3, with the capacity run's
refills, ended ``14 passed, 0 failed`` in 33 minutes 20 seconds, the slice's
mutants now caught 30 of 30 over all modules and 14 of 20 in control logic,
and the top's 28 of 30 and 19 of 20.

The clone of commit 7e816cf, the first with coverage in the bench steps, the top's SRAMs on its
tree and the equivalence proofs on the ECO stage's netlists, ended ``14 passed, 0 failed`` in
about 56 minutes, beside two whole sign-off runs and the idle-power check's simulator builds:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time (s)
   * - flow-hwc_slice (synthesis to GDS)
     - 209
   * - flow-hwc (synthesis to GDS, slice views)
     - 292
   * - early-hwc_slice, early-hwc
     - 185, 345
   * - check-floorplan of both levels and its bad case
     - 8
   * - own-checks (scan shift, layout, four-state reset)
     - 481
   * - test-own-checks (each check on its fault, flat timing's included)
     - 157
   * - equiv-hwc_slice, equiv-hwc, test-equiv
     - 19, 30, 61
   * - bench-hwc_slice with mutants and coverage, beside the above
     - 3,403
   * - bench-hwc with mutants and coverage, beside the above
     - 3,534

The flow's last stages matched the working builds exactly (top +7.6 ps setup and +8.7 ps hold,
slice +53.1 and +10.5 ps, no router violation). Coverage was 100% of lines and branches at both
levels; mutants were caught 28 of 30 and 19 of 20 at the top, 30 of 30 and 14 of 20 at the slice.
The bench steps set the total, now near an hour on a loaded machine, against the aim of 30
minutes. Commit 45550de, which followed, changes only the bench (a phase of ``dirrate``); its two
bench steps ran again from a clone of their own and passed (bench, coverage and mutants at both
levels, 3,279 s for the top and 3,073 s for the slice, the machine still loaded). Later commits
change only records and documents.

Steps side by side
------------------

``make ci`` now starts the steps as make jobs, four at a time, each after the steps whose
results it reads, with the flow at four threads (six in this clone) and the bench steps at
three. A fresh clone of commit ``05a0607`` ran ``.ci/run`` from 08:37 to about 10:07 beside the
slice's whole sign-off run, the top's flow, a sign-off slack run and the idle-power build, so
the machine stayed loaded throughout. It ended ``15 passed, 1 failed``:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time (s)
   * - mutants-hwc_slice, mutants-hwc
     - 2,647, 2,888
   * - bench-hwc_slice, bench-hwc (lock, design, bench, coverage)
     - 3,442, 3,430
   * - flow-hwc_slice, flow-hwc (synthesis to GDS)
     - 273, 511
   * - early-hwc_slice, early-hwc
     - 220, 413
   * - check-floorplan of both levels and its bad case
     - 10
   * - equiv-hwc_slice, test-equiv
     - 23, 94
   * - equiv-hwc
     - 1,811, failed: no answer when the 1,800 s budget ran out
   * - own-checks, test-own-checks
     - 535, 133

The flows matched the working builds exactly (slice +53.1 ps setup and +10.5 ps hold, top +0.7
and +7.9 ps). The top's proof failed because that layout changed the function: the scan
regrouping of that commit reconnected the first cell on the path to some chains' ``scan_out``,
which also fed functional loads (*Top clock trunk*). Commit ``9e8a04a`` keeps each chain's last
flop, and the proof of its ECO netlist ends EQUIVALENT in seconds; the clone was not run again.
In that clone the top's flow waited for a free job until the slice's mutants ended, which the
order of the steps now avoids. The bench steps still take close to an hour on a loaded machine,
against the aim of 30 minutes.

Clones of 3584f57 and 6b4506d
-----------------------------

A clone of ``3584f57`` ran ``.ci/run`` with an empty ``HOME`` and an empty build folder, with
``CI_JOBS=3`` in place of the default 4, since the top's whole sign-off run and other runs
shared the machine. It took 1 h 50 min and ended ``14 passed, 2 failed``:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Result, time (s)
   * - mutants-hwc_slice, mutants-hwc
     - passed, 3,090 and 3,367
   * - bench-hwc_slice, bench-hwc
     - passed, 3,844 and 3,498
   * - flow-hwc_slice, flow-hwc
     - passed, 388 and 639
   * - early-hwc_slice, early-hwc
     - passed, 350; failed, 0
   * - check-floorplan, test-check-floorplan
     - passed
   * - equiv-hwc_slice, equiv-hwc
     - passed, 21 and 49
   * - test-equiv
     - failed, 14
   * - own-checks, test-own-checks
     - passed, 396 and 136

Both failures were CI's own. The top's early run started while another step was evaluating the
same content stamps, and one make moved the other's temporary stamp file away (``mv: cannot
stat 'build/hwc/stamps/synth.new'``); each make now writes a temporary file of its own.
``test-equiv`` made its mutant from its first prerequisite, which had become the new copies
case (``sed: can't read test-equiv-copies``); the netlist is named first again.

A clone of ``6b4506d`` then ran ``make ci`` with the same environment and ``CI_JOBS=3``, and with
``CI_STEPS`` set to every step but the bench and mutant steps, whose inputs (RTL, testbench and
sign-off configuration) are the same as in the clone above. It ended ``12 passed, 0 failed``
in 26 minutes. Its flows matched the working builds (slice +53.1 ps setup and +10.5 ps hold, top
+9.3 and +8.3 ps, no router violation), the top's early run passed in 423 s and ``test-equiv``
(with the copies case) in 99 s.

The bench and mutant steps still take about an hour each, so a whole CI run takes close to two
hours on a shared machine, against the aim of 30 minutes.

CI run of ``c69f503``
---------------------

A fresh clone of ``c69f503`` with ``build`` pointing at an empty folder ran ``.ci/run`` with an
empty ``HOME``, alone on the machine. It took 2,372 s (39.5 min) and ended ``22 passed, 1
failed``. The longest steps were the bench steps (1,753 s slice, 1,777 s top) and the mutant
steps (1,372 s and 1,642 s), which run side by side; the flows took 99 s (slice), 230 s (top),
84 s (B0 slice) and 484 s (B0 top). The flows gave the same ECO databases as the signed-off
layouts: A0's top DEF MD5 ``bde39fce`` (+9.3 ps setup, +8.3 ps hold) and B0's top ``ea9c364d``
(+8.5 ps setup, +10.2 ps hold), no router violation at any level. The new hand-off step built
the hand-off folder of all four levels in 11 s, after the port-model step had written the views.

The one failure was CI's own: ``equiv-hwc_b0`` copied the top's reference and hints into a
folder that the step's netlist rule had not made yet (``cp: cannot create directory``). Commit
``9869aea`` makes the folder first; the step then proved B0's netlist with ``make -j 4`` from an
empty proof folder (EQUIVALENT, exit 0, 12 s). The whole run has not been repeated on
``9869aea``.
