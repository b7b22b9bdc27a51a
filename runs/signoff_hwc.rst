Sign-off of the top, first whole run
====================================

``signoff run signoff/hwc.toml --out build/signoff/hwc.full -j 6`` on the top of the committed
scripts: the outline of 725.76 x 241.92 um, the slices on their spine, final DEF and GDS from
the ECO stage (``top_route.rst``), with the slice's views and GDS from its own first run
(``signoff_hwc_slice.rst``). This record holds the checks that had ended after 23 minutes; the
run went on with routing, DRC, power, IR drop, the benches, mutants, gate simulation and the
levels check, whose lines are not in it yet.

Checks that had passed::

  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
        note: traced to their pins, and not checked inside: hwc_slice

Slack, open under the pending row ``hwc:slack``::

  OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.005196 ns, seq_tready to
             u_delivery.u_stream_output.g_pins[4].u_pins_gate.u_icg/ENA; 9 of 25028 endpoints miss
        fail hold/func/FF: -0.006088 ns, u_delivery.u_reorder_buffer.port_data[129] to
             u_delivery.u_reorder_buffer.g_bank[0].u_ram_high.u_ram/wd_in[1]; 2 of 25025 endpoints miss
        fail hold/shift/FF: the same path

Sign-off reads the routed top within 6 ps of the period and of hold, close to the flow's own
extracted reading after the ECO stage (-5.6 ps setup, +1.4 ps hold). The setup misses are the
stream's pin register gates enabled from ``seq_tready``; the hold misses are the reorder buffer's
write data into its first SRAM at the fast corner, where the SRAM asks 50 ps of hold.

Failing items, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure
   * - ``structure:constant_output``
     - 22 constant outputs not listed under an allowance (``axi_araddr[0]`` to ``[4]`` among them)
   * - ``structure:unread_input``
     - 45 unread inputs not listed under an allowance (``axi_rlast``, ``axi_rresp[0]``,
       ``fe_alloc_data[47]`` among them)
   * - ``crossings:unlisted/func``
     - 6,022 crossings with no entry, among them the register port's synchronisers, both resets
       and the register port's data into the register file
   * - ``crossings:synchroniser/reg_req``
     - ``reg_req`` reaches the register port's input gate enable besides its first stage

The top's levels check needs the slice's own run to pass; that run failed, so the top cannot
pass before it does.

Second whole run
----------------

``signoff run signoff/hwc.toml --out build/signoff/hwc -j 4`` on the top rebuilt with its SRAMs
on the tree, padded slice taps and 8 ps of hold margin (``top_sram_clock.rst``), on the slice of
the slice's second run. It ran beside that slice run, a second slice run and the own checks, so
its times are long. Lines from the report as the checks ended::

  PASS  structure    7 of 7 items passed
        note: constant outputs that are listed: 22
        note: unread inputs that are listed: 45
  PASS  crossings    8 of 8 items passed
        note: listed with a reason, and not verified: other/rst_core_n
  PASS  lvs          7 of 7 items passed
        note: traced to their pins, and not checked inside: hwc_slice
  PASS  electrical   13 of 13 items passed
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row hwc:slack: remove the row
        note: timed by the project's Liberty views as given, not flat: hwc_slice
  PASS  power        4 of 4 items passed
        note: each hwc_slice counts with the 17.4 mW of its own run
  PASS  coverage     3 of 3 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 34 pin shapes on M9; VSS over its 34
        pin shapes on M9
  PASS  routing      6 of 6 items passed
  PASS  clocks, constrained, exceptions, sdc
  FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: fails from seed3, ones: %Error: hwc_tracker_entry.sv:101:
        Assertion failed in hwc_tb.dut.u_u_slice1.u_tracker.g_entry[52].u_entry
  PASS  mutants      2 of 2 items passed

Every run passes on the top's synthesized and final netlists from seeds 1 and 2; from seed 3 and
from all ones each stops at time 0 on the slice RTL's own assertions (the top's gate-level runs
simulate the slice by its RTL), which are judged before any reset has acted. The top's own
assertions wait for the reset since commit e44ce77; the slice's do not yet (``signoff/pending``,
``hwc:gatesim``). The DRC check had not reported when this record was written.

The slack check's only failure is the first run's pending row, which the run read at its start;
the row is gone from ``signoff/pending`` since. Worst slack by mode and corner, from the run's
timing reports:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - First run
   * - func
     - SS
     - +16.7
     - +21.1
     - -5.2 setup
   * - func
     - TT
     - +126.1
     - +15.6
     -
   * - func
     - FF
     - +168.6
     - +8.0
     - -6.1 hold
   * - shift
     - SS, FF
     - +4,299.6, +4,577.3
     - +21.1, +8.0
     -

The static IR drop is 1.38% on VDD and 1.46% on VSS (9.7 and 10.2 mV), against the top's share
of 2.0%. With the slice's own 0.28% the block drops 1.74%, within the specification's 3% per rail.
The top's supplies are fed over its M9 pins, not over bump positions, which the command's note
states. Power and IR drop rest on the SRAMs' typical-only views and are estimates.

Third whole run, recorded, on the top of 10f499e
------------------------------------------------

``signoff run -j 6 signoff/hwc.toml --record --out build/signoff/hwc`` on the top of ``10f499e``
(the clock trunk of our own, the SRAMs on copies of their gates; the same layout as ``8206dce``
gives, DEF MD5 ``26562e79``) and the slice of its fifth recorded run, which the levels check
read. It took 3 h 24 min beside other runs::

  PASS  equiv        6 of 6 items passed, 4434 s
  PASS  electrical   13 of 13 items passed, 5175 s
  PASS  slack        42 of 42 items passed, 5190 s
  PASS  bench        16 of 16 items passed, 5231 s
  PASS  gatesim      24 of 24 items passed, 7895 s
  PASS  ir           2 of 2 items passed, 7908 s
  FAIL  clocks       14 of 16 items passed, 9149 s
        fail slew/func/TT: 162.92 ps (at most 60), u_reset_tree.rst_slice_n[2]$_DFF_P_/CLK; 199 of 11652 pins over
        fail slew/shift/TT: 162.92 ps (at most 60), u_reset_tree.rst_slice_n[2]$_DFF_P_/CLK; 199 of 11652 pins over
  PASS  mutants      2 of 2 items passed, 10019 s
  PASS  drc          3 of 3 items passed, 12240 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/run: nothing fails under the pending row hwc:record:run: remove the row
  SIGNOFF FAIL hwc (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Every check but the clock's slew passes: setup +14.1 ps and hold +5.9 ps over all modes and
corners, DRC with no marker outside the rules that stock blocks break too (the deck ran on 365
of 1,825 windows), LVS by tracing, the gate-level runs from seeds 1 to 3 and all ones, static IR
drop 1.42% on VDD and 1.54% on VSS against the top's share of 2%, lines and branches 100%, and
mutants 28 of 30 (93.3%) and 19 of 20 in control logic (95%). The survivors are a row bit of the
slice's directory clear, the offset-table SRAM's gated clock inverted, and a bypass term of the
bank pipeline stuck at 1. The run wrote the top's 22 figures to ``runs/signoff.csv``; the
record check failed only because ``signoff/pending`` still named the missing row.

The clocks failure is the small gates' slew (*Runs*, Top clock trunk, Clock slew at the small
gates). The top of ``dce01f8`` fixes it in the flow: ``make clock-report`` reads 53.9 ps at TT
there. A run of ``--only clocks,slack,electrical`` meant for that layout read the final DEF and
GDS of ``10f499e`` instead, because only the ECO stage had been rebuilt and not the final
files, and gave the same figures as above (clocks failing at 162.92 ps, slack +14.1 and +5.9
ps). Sign-off has therefore not read the layout of ``dce01f8`` at all.

Fourth whole run, recorded, on the top of dce01f8
-------------------------------------------------

``signoff run -j 6 signoff/hwc.toml --record --out build/signoff/hwc``, after ``make final-hwc``,
on the top of ``dce01f8`` (ECO DEF MD5 ``bde39fce``, final GDS sha256 ``c0cae35e``), beside the
B0 slice's whole run. It took 3 h 8 min::

  PASS  electrical   13 of 13 items passed, 3386 s
  PASS  slack        42 of 42 items passed, 3392 s
  PASS  clocks       16 of 16 items passed, 7286 s
  PASS  ir           2 of 2 items passed, 7715 s
  PASS  gatesim      24 of 24 items passed, 7778 s
  PASS  mutants      2 of 2 items passed, 9391 s
  PASS  drc          3 of 3 items passed, 11306 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail hwc_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL hwc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The clock check passes: the small gates' buffers hold the clock slew at the registers to
53.5 ps at TT. Setup is +15.9 ps at SS and hold +3.4 ps at FF, static IR drop 1.58% (11.1 mV),
lines and branches 100%, mutants 93.3% and 100% in control logic. The top's 22 figures went to
``runs/signoff.csv``.

The one failure is the levels check. ``make final-hwc`` had rebuilt the slice from its power
grid on, with the same DEF (sha256 ``16fc32c3``) but a new GDS (``e05be27e`` against
``6e312fca`` in the slice's fifth run), since the GDS writer stamped the file with the time. No
slice run had judged that file. The slice's whole run and the top's were started again side by
side on the same files, so that the top's levels check, which comes last, reads a slice run on
its GDS. The GDS writer now writes no time stamp, so that a rebuild from the same DEF gives the
same file.

Fifth whole run, on the same files
----------------------------------

The slice's sixth run and the top's fifth were started two seconds apart on the same files
(``signoff run -j 4 signoff/hwc_slice.toml --record`` first, then ``signoff run -j 6
signoff/hwc.toml --record``). The slice's ended SIGNOFF PASS at 23:03 on GDS ``e05be27e``, and
the top's, 2 h 55 min long, gave every figure of the fourth run again and the same verdict::

  PASS  ir           2 of 2 items passed, 7863 s
  PASS  mutants      2 of 2 items passed, 8926 s
  PASS  drc          3 of 3 items passed, 10312 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail hwc_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL hwc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top takes its view of the slice's run when it starts, when the slice's run had just
emptied its folder, although its levels line is printed last. Its power and IR drop left out
the slices' own power for the same reason: the macros' power is 67.5 mW against 137.2 mW in
B0's run, which found its slice's run, and 4 x 17.4 mW is the difference. The top's static IR
drop of 1.58% therefore stands without the slices' current, and is not the block's figure.
B0's run, with it, reads 1.86%. The top must run again after the slice's run has ended, which
``make signoff`` does by its order (each top after its slice); that run was not made in this
session.

Sixth whole run, after the slice's run
--------------------------------------

The top's sixth whole run (``signoff run -j 7 signoff/hwc.toml --record``) was started after
the slice's sixth run had ended, on the same layout (ECO DEF MD5 ``bde39fce``, GDS sha256
``c0cae35e``, slice GDS ``e05be27e``), beside B0's runs, and took 2 h 35 min. It ends SIGNOFF
PASS::

  PASS  slack        42 of 42 items passed, 1673 s
  PASS  clocks       16 of 16 items passed, 5224 s
  PASS  power        4 of 4 items passed, 5553 s
  PASS  gatesim      24 of 24 items passed, 6242 s
  PASS  ir           2 of 2 items passed, 6366 s
  PASS  mutants      2 of 2 items passed, 7844 s
  PASS  drc          3 of 3 items passed, 9265 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS hwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +15.9 ps at SS (``u_slice0/int_result_valid[1]`` to the fetch scheduler's gate
enable) and hold +3.4 ps at FF (``axi_rdata[139]`` into its port register), as in the fourth and
fifth runs. The clock slew at the registers is 53.5 ps at TT, and the port registers lie within
20.5 ps of their mean at FF (24.4 ps at SS) against 41.65 ps. The levels check reads the slice's
sixth run. With the slices' power read this time, the block's power on the workload is 169 mW
at TT (137.1 mW of it in the four slices), against 99.3 mW in the fifth run. The static IR drop
is the same as there, 1.45% on VDD and 1.58% on VSS against the top's 2%, worst at a hold buffer
at the north-east corner (724.5, 223.8 um), away from the slices. Lines and branches are 100%,
mutants 93.3% (28 of 30, one set aside) and 95% in control logic (19 of 20). The run renewed the
top's row of ``runs/signoff.csv`` (only ``power_mw`` changed).

This is the first whole run that signs A0's top off. It was run from the build of the session,
not from a clean checkout's ``make signoff``, so release 1.0 still waits for that.

The release run of ``8352141`` later ran the top whole again from a clean checkout, with the
release bars, and ended SIGNOFF PASS with the same figures (*Release 1.0*).
