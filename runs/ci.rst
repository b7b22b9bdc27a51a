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

Not in CI yet: global route, and a slack gate against the pending list.
