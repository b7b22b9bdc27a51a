Release 1.1
===========

Release 1.1 is commit ``6e13534``: release 1.0 with the five faults of the top mended (*Five
faults of the top*). A fresh clone of it, with ``build`` pointing at an empty folder, ran
``make signoff SIGNOFF_RELEASE=--release SIGNOFF_THREADS=7`` alone on the machine (15 cores),
from 02:52 to 05:13 UTC on 2026-12-24 (2 h 21 min), and ended with exit status 0. The make
rebuilt all four levels from the RTL to GDS and the hand-off views, ran the sign-off command
whole with the release bars on each level, and ran the 11 own checks beside the runs. Every
level ends SIGNOFF PASS and every own check passes.

The layouts and hand-off views took 9 minutes. The ECO DEFs are those of the whole runs recorded
in *Five faults of the top*: MD5 ``17843f20`` and ``1e0f3133`` (slices), ``e136f1d5`` (A0 top)
and ``d0c8006f`` (B0 top). The hand-off folder's checksum list (``build/handoff/SHA256SUMS``)
has MD5 ``2d7c7f24``. The slices ran side by side from 03:01 to 03:49, then both tops side by
side (B0 ended 05:09, A0 05:13). The last line of each run::

  SIGNOFF PASS hwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hwc_slice_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hwc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hwc_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares each run's main figures with ``runs/signoff.csv`` as renewed by the
whole runs (2% tolerance), and passes at every level (22, 24, 22 and 23 items); the lock check
passes at every level.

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
     - +1.6 ps
     - +96.0 ps
     - +9.6 ps
   * - Hold slack
     - +10.1 ps
     - +10.2 ps
     - +10.1 ps
     - +9.9 ps
   * - Clock slew at the registers, TT
     - 23.9 ps
     - 55.3 ps
     - 31.4 ps
     - 53.6 ps
   * - Port registers' spread (sign-off's port skew)
     - 10.7 ps
     - 28.2 ps
     - 8.4 ps
     - 31.6 ps
   * - Power on the workload, TT
     - 17.40 mW
     - 170.58 mW
     - 17.42 mW
     - 171.90 mW
   * - Static IR drop, worst rail
     - 0.28%
     - 1.85%
     - 0.28%
     - 1.79%
   * - Mutants caught, all and control
     - 100%, 75%
     - 93.3%, 95%
     - 100%, 75%
     - 93.3%, 95%

A release counts the design file's bench alone. The tops' survivors are 20 (a row bit of the
slice's directory clear) and 30 (the offset table's SRAM clock inverted); the slices' survivors
are those of release 1.0 (*Coverage*, Surviving control mutants of the release run). What these
runs do not judge is as in *Five faults of the top*, Whole sign-off runs: the DRC deck runs on a
fifth of each die's windows, LVS traces metal and vias to the cells' pins, and the SRAMs' power
rests on their typical views.

The own checks ran one after the other beside the runs, on three threads, and ended at 04:07::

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
