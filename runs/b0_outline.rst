B0 outline
==========

B0 gives up the north 12% of the A0 height and keeps the A0 width, 725.76 um, and A0's west,
east and south pins. With the A0 slices its band did not route, so B0 stands on four slices of
a lower outline of their own, derived in the specification (B0 outline). Both levels are built
by the project's layout scripts and constraints from A0's netlists (Makefile section B0):

- The B0 slice by the slice's rules into ``build/hwc_slice_b0``, with its outline from
  ``FLOW_SLICE_OUTLINE`` (``make final-hwc_slice_b0 views-hwc_slice_b0``).
- B0 by the top's rules into ``build/hwc_b0`` (``make final-hwc_b0 views-hwc_b0``). The top
  reads the B0 slice's views from ``SLICE_VIEWS``, the cut from ``FLOW_NORTH_CUT``, and its die
  and its west, east and south pins from A0's placed DEF (``FLOW_PIN_REFERENCE``), so that the
  lower slice row stands in A0's die where A0's row does.

Every run below was made with ``NUM_THREADS=4``. A0 was first built afresh from commit
``5e5d979`` into the B0 work's own build folder, and its final DEFs matched the recorded ones
(md5 ``17843f20407d1b5bb812944d28e6cca7`` for the slice, ``f8575a25851f045be33568e9d6c2d238``
for the top). After the B0 changes ``make final-hwc views-hwc`` ran every stage of both levels
again, and gave the same final DEFs, the same placed DEF of the top and the same views of both
levels, byte for byte. The B0 slice was run on ``405a44f``, B0 to global route on ``efee4e5`` (first B0
run) and to the GDS and views on ``d71cc23`` (second B0 run).

Decision
--------

The four slices are reshaped alike to 151.632 x 93.960 um, which is 65.4% utilization on the
scan netlist at the floorplan (65.9% with the tap cells). The width stays at A0's, so the slice
row, its channels and the columns at its ends stay as in A0, and the band gets back 8.64 um.
The reorder buffer's SRAMs then end 14.41 um below the B0 edge, where they had 5.77 um with the
A0 slices. With the east guide ended at the highest east pin, B0 routes with no violation and
ends the ECO stage at -0.5 ps setup and +8.3 ps hold, which sign-off's timing check reads as
+13.8 ps and +7.1 ps. The first B0 run on the B0 slice had no
gcell edge short of free tracks either, but crowded the east guide's west edge.

Slice
-----

.. list-table:: hwc_slice and the B0 slice (WNS / TNS / hold in ps, SS setup, hold at both corners from the clock tree on)
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - A0, 151.632 x 102.600 um
     - B0, 151.632 x 93.960 um
   * - Floorplan, utilization (with taps)
     - 59.8% (60.3%)
     - 65.4% (65.9%)
   * - Placement
     - +97.2 / 0 / +8.9 (ideal), 62.6% placed
     - +61.4 / 0 / +2.6 (ideal), 68.3% placed
   * - Clock tree
     - +55.1 / 0 / +6.2
     - +58.6 / 0 / +6.8
   * - Global route
     - +26.4 / 0 / +1.6
     - +55.0 / 0 / +1.9
   * - Gcell edges short of free tracks
     - none (3 over the adjusted capacity)
     - none (2 over the adjusted capacity)
   * - Detailed route, extracted
     - +53.4 / 0 / +3.1, no violation
     - +84.5 / 0 / +5.8, no violation
   * - ECO stage, extracted
     - +53.1 / 0 / +10.5, no violation
     - +84.3 / 0 / +10.2, no violation
   * - Area after the ECO stage, share of the core
     - 10,011 um2, 66.7%
     - 10,057 um2, 73.3%
   * - Clock pin to registers at SS (timing view)
     - 239 to 280 ps
     - 234 to 273 ps

The router's summaries of the B0 slice read::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  8_eco wns_ps 84.3 tns_ps 0.0 hold_ps 10.2 area_um2 10057
  router_violations 0

The lower slice times better than A0's at every stage from the clock tree on. After the ECO
stage its worst setup path is the clock-gate check from a tracker entry's match register
(``u_tracker.g_entry[120].u_entry.g_port[1].match_port``) to ``u_tracker.u_gate_update`` (+84.3
ps). Its tree's insertion delay is close to A0's, so the 250 ps that the top allows for it
stands.
The slice's pin placer put 231 of the 243 pins at other x positions than in A0 (the six
``scan_out`` pins up to 15 um west), so the top's slice scan pins, which B0 takes from A0, no
longer stand right under the slice's own.

Top
---

.. list-table:: hwc and B0 (WNS / TNS / hold in ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - A0
     - B0, A0 slices (earlier record)
     - B0 slice, first run
     - B0 slice, second run
   * - Floorplan, placed utilization
     - 47.0%, 48.1%
     - 53.5%, 54.7%
     - 50.1%, 51.3%
     - 50.1%, 51.4%
   * - Placement
     - +62.9 / 0 / +7.3
     - -18.3 / -18.3 / +7.1
     - +46.8 / 0 / +7.2
     - +30.4 / 0 / +7.3
   * - Clock tree
     - -67.9 / -309.5 / +1.5
     - -127.5 / -455.0 / +7.9
     - -81.5 / -536.3 / +8.1
     - -18.1 / -51.9 / -5.6
   * - Global route
     - -299.4 / -3,813.4 / -21.2
     - -354.6 / -32,260.7 / -55.5
     - -86.4 / -7,668.8 / -20.4
     - -72.1 / -3,238.3 / -10.9
   * - Gcell edges short of free tracks
     - none (51 over the adjusted capacity)
     - 5,361
     - none (2,975 over the adjusted capacity)
     - none (1,119 over the adjusted capacity)
   * - Detailed route, extracted
     - -81.8 / -429.9 / -27.9, no violation
     - not run
     - not run
     - -18.3 / -125.5 / -5.1, no violation
   * - ECO stage, extracted
     - +8.7 / 0 / +5.0, no violation
     - not run
     - not run
     - -0.5 / -0.5 / +8.3, no violation
   * - SLVT share of cells after the ECO stage
     - 10.1%
     - not run
     - not run
     - 13.5%

The earlier record's run was made with the clock tree of that time, so only its congestion
compares directly. SLVT shares are counted from the final DEF without fill, decap and tap
cells (the B0 slice 0.55%, A0's 0.29%).

First run
~~~~~~~~~

On the B0 slice the reorder buffer's SRAMs stand from 114.48 to 198.48 um, and global route
left no gcell edge short of free tracks, against 5,361 with the A0 slices::

  [INFO GRT-9010] 2975 gcell edges exceed the adjusted capacity by 4883 tracks; all have free tracks.

Summed over the congestion report, 2,027 of the 2,032 listed edges are horizontal, and 1,827 of
them lie between x = 660 and 680 um, along the east guide's west edge (665.76 um) from the band's
bottom to the die edge. The placement shows why. The guide takes its cells by name, so it holds
the output queue's registers but not the queue's logic, which synthesis leaves without a module
name, and the placer keeps cells that are not members out of a guide (19 um2 of them inside it).
The 2,983 cells within 26 um west of the guide's edge sit on 5,851 nets whose other pins are
mostly the output queue's (10,165 of 11,248). In A0 those cells stand along the guide's west edge (223 um2 within
26 um of it) and in the 18.75 um between the guide's top (222.09 um, 20 um above the highest
east pin) and the core's north edge (188 um2). In B0 the guide's top lies above the die edge,
so all of them (359 um2) piled against its west edge.

Fix
~~~

With a cut, the floorplan now ends the east guide at the highest east pin (202.09 um), which
leaves 9.72 um above it. A0 evaluates the same box as before. In the second run, global route
fell to 1,119 edges over the adjusted capacity, now at the guide's top (x = 680 to 725 um,
y = 190 to 212 um), setup at global route from -86.4 to -72.1 ps and hold from -20.4 to -10.9
ps. Detailed route converged from 8,115 violations after its first pass to none (A0's from 5,211).

At the ECO stage 683 hold buffers went in, and three hold cells moved more than 12 rows, up to
47.5 um, since the detailed placer found no free place nearer in that corner::

  [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, hold29028 by 47.5 um, since no place was free nearer. Check the timing after the route.
  eco: 784 cells changed, 161 nets to route again
  8_eco wns_ps -0.5 tns_ps -0.5 hold_ps 8.3 area_um2 77963
  router_violations 0

The ECO stage's detailed route needed far more passes than A0's to clear the violations around
the guide's top, and ended with none. The worst setup
path runs from ``u_delivery.u_reorder_buffer.buffer_valid[1]`` into
``g_bank[0].u_ram_high`` (-0.5 ps), the only one below zero. One pin misses the slew limit, the
input of the repeater ``rebuffer12`` on the test-mode net to the reorder buffer's clock gates
(378 ps against 320 ps). Its wire from ``rebuffer11`` (a BUFx2 at 283.1, 201.4 um) to
``rebuffer12`` (126.9, 205.7 um) runs 156 um through the strip above the reorder buffer's
SRAMs, 136 um of it on M2, and read 376 ps already after the detailed route. The ECO stage's
repair holds ``test_mode`` at its constant and its move of weak drivers reaches only hold
cells, so neither touches this net. A0's ECO stage also leaves one pin over the limit
(``_62196_/C1``, 5.2 ps).

The pictures ``hwc_b0.place.png`` and ``hwc_b0.route.png`` show B0's placement and its layout
after the ECO stage, and ``hwc_slice_b0.route.png`` the B0 slice's, as ``make picture-hwc_b0
picture-hwc_slice_b0`` draws them from the second run's and the B0 slice's DEFs.

.. image:: hwc_b0.route.png

Pins
----

``make pin-comparison`` on the A0 databases and B0's views and placement passes::

  abstract: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 0 failed: PASS
  placed: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 0 failed: PASS

The 16 scan pins of the top's own chains, which failed in the earlier record, now keep A0's
places, since the placement stage leaves them when a pin reference is given. North pins moved
along the new edge by up to 7.8 um. ``make test-pin-comparison`` ended ``17 passed, 0 failed``.

Sign-off timing
---------------

Sign-off's timing check, run on each B0 level's final DEF and GDS after the ECO stage, passes
at SS and FF in both modes::

  signoff run -j 4 signoff/hwc_slice_b0.toml --only slack --out build/signoff/hwc_slice_b0_slack
  PASS  slack        36 of 36 items passed, 435 s
  figures: period_ns=0.833 setup_slack_ns=0.095976 hold_slack_ns=0.010095

  signoff run -j 4 signoff/hwc_b0.toml --only slack --out build/signoff/hwc_b0_slack
  PASS  slack        42 of 42 items passed, 883 s
  figures: period_ns=0.833 setup_slack_ns=0.013848 hold_slack_ns=0.007129

Sign-off reads B0 at +13.8 ps setup and +7.1 ps hold, where the flow's last reading was
-0.5 ps and +8.3 ps. Both runs end ``SIGNOFF PARTIAL``, since only the slack check ran. Paths
through the SRAMs rest on their typical-only views, and B0 is timed with the B0 slice's Liberty
views, not flat.

On the clock scripts of ``10f499e``
-----------------------------------

The runs above used the top's clock scripts of ``5e5d979``. With those of ``10f499e`` (the
SRAMs on copies of their gates, clocked 80 ps ahead of their registers, and the ECO stage's
test-mode slew step), make rebuilt B0 from the same B0 slice, whose ECO stage ended as above
(+84.3 ps setup, +10.2 ps hold).

.. list-table:: B0 on the clock scripts of ``10f499e`` (slack in ps, flow's reading)
   :header-rows: 1
   :widths: 30 24 24 22

   * - Stage
     - WNS / TNS
     - Hold
     - Router
   * - Placement
     - +30.4 / 0
     - +7.3
     - -
   * - Clock tree
     - -16.4 / -30.2
     - +8.0
     - -
   * - Global route
     - -127.0 / -1,278.3
     - -9.3
     - 1,064 edges over the adjusted capacity, all with free tracks
   * - Detailed route
     - -47.7 / -120.8
     - -2.6
     - 0 violations
   * - ECO stage
     - +13.3 / 0
     - +8.5
     - 0 violations, after a second round

The ECO stage's detailed route first ended with 5 violations (four shorts and a cut spacing,
all within 5 um of (720, 202) um, where the east guide's corner meets the north edge), and the
extraction refused the shorts. The ECO stage now takes up the wires of every net that a
violation names and routes them again; on B0 that round ended with none. A0 ends its first round
with none, so its layout does not change. B0 holds 3,460 hold buffers (cells named ``hold*``),
against A0's 2,504 and the 3,000 that the specification aims at.

``make pin-comparison`` passes on this B0 (989 pins, 83 of the 85 north pins moved along the
edge, every west, east and south pin kept)::

  placed: die 725.760 x 241.920 um in A0, 725.760 x 212.889 um in B0; 989 pins in A0, 989 in B0, 85 on B0's north edge, 83 moved along it, 0 failed: PASS

``signoff run -j 4 signoff/hwc_b0.toml --only slack,electrical --out
build/signoff/hwc_b0_slack2`` passes slack and fails the electrical check::

  FAIL  electrical   10 of 13 items passed, 1272 s
        fail slew/func/SS: 2 pins over; worst u_delivery.u_reorder_buffer.g_bank[3].entry_data_1[187]$_DFF_P_/D 0.3251 ns (at most 0.32), ...
        fail port_buffers: 1 ports meet logic with no buffer or pad between: seq_tready
  PASS  slack        42 of 42 items passed, 1275 s
  figures: period_ns=0.833 setup_slack_ns=0.018169 hold_slack_ns=0.007109

The test-mode repeater that broke the slew limit by 58 ps in the run above is within the limit
now. Two write-buffer inputs of the reorder buffer read 5.1 ps over the limit at sign-off,
which the flow's own reading left under it. ``seq_tready`` has no input buffer in B0: from the
clock tree stage on it drives a repair buffer and an ``OA21x2`` directly, where A0 keeps a
``BUFx12f`` at the pin.

The ECO stage now gives an input that meets logic other than buffers and inverters a buffer at
its pin (commit ``8206dce``; none in A0, whose DEF stays the same). On B0 it buffered
``seq_tready``, the ECO stage ended as before (+13.3 ps, +8.5 ps, no router violation), and
``--only slack,electrical`` (``build/signoff/hwc_b0_slack3``) passes the port check and still
fails the two write-buffer pins at 0.3251 ns::

  FAIL  electrical   11 of 13 items passed, 1108 s
  PASS  slack        42 of 42 items passed, 1111 s
  figures: period_ns=0.833 setup_slack_ns=0.014686 hold_slack_ns=0.007167

These B0 runs predate ``dce01f8``, which changes the top's small clock gates, and B0 has not been
built on it.

On the current scripts
----------------------

B0 was built again on the clock scripts of ``dce01f8`` (small gates drive a buffer at their
registers' middle). The own clock report then read 72.6 ps of clock slew at TT, 11 pins over
60 ps, on the stream output's pin registers: the gate ``g_pins[5]`` clocks 32 registers over
205 um of wire from one buffer that the ECO stage had already sized up to a BUFx24, and its
clock-slew step had nothing larger. A timing repair had also left an ``INVx2`` 130 um from four
reorder-buffer registers (399 ps at SS on their data pins), which the ECO stage did not touch,
since it sized buffers alone. Two changes to the ECO stage, each checked to leave A0's ECO DEF
the same (MD5 ``bde39fce``):

- ``460381e``: inverters over the slew limit are sized up like buffers, and data pins are
  checked against 310 ps, under the library's 320 ps, since sign-off's extraction had read
  5 ps more than the flow's on B0's reorder buffer.
- ``58cd95d``: a clock buffer whose registers stay over the clock limit once it is sized gets a
  twin of its size, and each takes half of the registers, split along the longer side of their
  box, from its middle. On B0 this split ``g_pins[5]`` and ``g_pins[0]``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - B0, ECO stage
     - Setup, SS
     - Hold, FF
     - Router violations
     - Clock slew, TT
   * - Scripts of ``dce01f8``
     - +10.9 ps
     - +9.1 ps
     - 0
     - 72.6 ps, 11 pins over
   * - ``460381e``
     - +11.1 ps
     - +9.1 ps
     - 0
     - 60.3 ps, 3 pins over
   * - ``58cd95d``
     - +10.3 ps
     - +3.6 ps
     - 0
     - 57.5 ps, none over

The split moves the clock of 64 registers earlier than the hold repair saw, and hold at FF falls
to +3.6 ps on ``g_pins[0]``, read the same flat. The worst data slew on B0 is 311 ps at SS.
B0's pins are unchanged by either change, and ``make pin-comparison`` passes as before.

The B0 slice's first recorded whole run (``signoff run -j 4 signoff/hwc_slice_b0.toml
--record``) passes::

  PASS  slack        36 of 36 items passed, 5623 s
  PASS  clocks       10 of 10 items passed, 9033 s
  SIGNOFF PASS hwc_slice_b0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with +96.0 ps setup at SS and +10.1 ps hold at FF, static IR drop 0.28%, 73.3% of the core
filled after routing, lines and branches 100%, mutants 100% and 90% in control logic. B0's
configuration names that run as its slice's report.

B0's first recorded whole run (``signoff run -j 6 signoff/hwc_b0.toml --record``, on the B0 of
``58cd95d``, final GDS of 19:39, beside two A0 runs, 2 h 47 min) passes every check but one::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed, 7501 s
  FAIL  clocks       15 of 16 items passed, 7708 s
        fail port_skew/func/FF/clk_core: 0.046302 ns (at most 0.04165), u_delivery.u_reorder_buffer.port_data[52]$_DFF_P_/CLK at 0.379, mean 0.3327; 27 of 842 port registers over
  PASS  mutants      2 of 2 items passed, 8659 s
  PASS  drc          3 of 3 items passed, 10025 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL hwc_b0 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +15.2 ps at SS and hold +1.0 ps at FF. The clock slew at the registers passes (56.8 ps
at TT). Static IR drop is 1.77% on VDD and 1.86% on VSS against the top's 2%, worst at the
north-east corner. The outline goals pass (725.76 x 212.889 um, 154,506.3 um2). DRC, LVS by
tracing, the gate-level runs, lines and branches (100%) and mutants (93.3%, 100% in control
logic) pass, and the levels check reads the B0 slice's run above. The run wrote B0's figures to
``runs/signoff.csv``.

The failure is the skew among the port registers at FF. The 256 ``port_data`` registers behind
the reorder buffer's port gate get their clock from the tree builder's tree under that gate, one
of whose leaf buffers stands 69.7 ps behind its driver at FF, on a long wire between two levels
of the tree. ``axi_rdata[52]``'s register is clocked at 395.7 ps, 37 ps after the mean of the
256, and 46.3 ps from the mean of all port registers. A0's run passes the same item. The gated
trees are not balanced against the port registers' mean, and B0 had no fix for it then.

Port registers' clock
---------------------

The three late leaves of the reorder buffer's port gate (``clkbuf_leaf_1``, ``_2`` and ``_4``
of its tree) stood together at (36, 110) um, at the south-west corner of the west guide that
holds the gate's 256 ``port_data`` registers, 67 to 90 um from their registers, which the guide
spreads over x = 55 to 116 um and y = 125 to 210 um. Around their registers' middle the rows
were empty (fill only, within 10 um). The tree builder's cells join no guide, and the legalizer
keeps other cells out of a guide's region: a first try that moved the leaves to their
registers' middle in the ECO stage saw the legalizer put them back at (36, 110). The ECO stage
now takes a leaf buffer that clocks a port register more than 2.4% of the period after the port
registers' mean at FF, moves it to its registers' middle, adds it to their guide, and routes
and extracts its nets before the repairs (specification, Clock tree). The port registers are
those that a data input reaches at D, or that reach an output, through logic alone: 918 on
``clk_core`` and 86 on ``clk_reg`` in the flow's count, where sign-off counts 842 and 83.

The routed ECO database then read +3.0 ps hold at FF, and after one more hold repair on the
extracted wires sign-off's first whole run of that layout (``8634618``) failed the data slew
at the end of the test mode net; the run was stopped 47 minutes in, once that was reported::

  FAIL  electrical   11 of 13 items passed, 2234 s
        fail slew/func/SS: 1 pins over; worst rebuffer12/A 0.3286 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 2244 s

The ECO stage had sized ``rebuffer12`` up to BUFx12f, whose input then loaded the 156 um wire
from ``rebuffer11`` (BUFx4) more than the check before routing had seen (322 ps in the flow
after routing). The ECO stage now ends with routed rounds: while the extracted hold slack lies
under the 8 ps margin or a pin breaks the flow's limits (310 ps data, 66 ps clock at SS), the
hold repair and the electrical fixes run again and their cells are placed, routed and
extracted, up to three rounds, the last being one that changes nothing (``rebuffer11`` became
a BUFx8; 244 ps). A0 runs one round that changes nothing, and its ECO DEF stays ``bde39fce``.

Flow figures of B0 (``make final-hwc_b0``, ``NUM_THREADS=4`` and 6 give the same DEF, MD5
``ea9c364d``) and the flow's own port-register reading at FF (slow corner out, late arrivals,
mean of the 918 ``clk_core`` port registers):

.. list-table::
   :header-rows: 1

   * - B0, ECO stage
     - Setup, SS
     - Hold, FF
     - Router violations
     - Latest port register after the mean, FF
   * - ``58cd95d``
     - +10.3 ps
     - +3.6 ps
     - 0
     - 38.7 ps (``port_data[52]``)
   * - Leaves moved and routed rounds
     - +8.5 ps
     - +10.2 ps
     - 0
     - 27.2 ps (``g_pins[0].data[31]``)

The flow reads the port skew lower than sign-off did (38.7 ps against 46.3 ps for the same
layout), since its mean takes in more registers.

B0's second whole run (``signoff run -j 7 signoff/hwc_b0.toml --record``, on the B0 of
``d5bb92e``: ECO DEF MD5 ``ea9c364d``, beside A0's top run for its first 48 minutes, 2 h 20 min)
passes every item but one, the pending row of the first run's port-skew failure, which was still
in ``signoff/pending``::

  PASS  electrical   13 of 13 items passed, 2690 s
  PASS  slack        42 of 42 items passed, 2696 s
  PASS  ir           2 of 2 items passed, 5136 s
  PASS  mutants      2 of 2 items passed, 7466 s
  FAIL  clocks       16 of 17 items passed, 7605 s
        fail pending/port_skew/func/FF/clk_core: nothing fails under the pending row hwc_b0:clocks:port_skew/func/FF/clk_core: remove the row
  PASS  drc          3 of 3 items passed, 8408 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL hwc_b0 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The port registers now lie within 31.8 ps of their mean at FF (``g_pins[0].data[31]``, behind
the split buffer of the stream's first pin gate), 31.8 ps at TT and 31.5 ps at SS, against
41.65 ps; the first run read 46.3 ps at FF and 41.4 ps at TT. Setup is +14.5 ps at SS and hold
+9.4 ps at FF (``reg_addr[3]``; +1.0 ps in the first run). The worst data slew is 291 ps at SS,
the clock slew 56.8 ps at TT. Static IR drop is 1.77% on VDD and 1.86% on VSS, with 137.2 mW in
the slices; lines and branches 100%, mutants 93.3% and 100% in control logic. The run renewed
B0's rows of ``runs/signoff.csv``.

The stale row should have been taken out before the run; it was removed once the run had read
no failure under it. A run of the clock check alone after that (``signoff run -j 7 -v
signoff/hwc_b0.toml --only clocks --out build/signoff/hwc_b0_clk``) is no sign-off.
It ran from 05:20 to 06:19 and passes all 16 items, with the same figures::

  PASS  clocks       16 of 16 items passed, 2925 s
        pass port_skew/func/FF/clk_core: 0.031839 ns (at most 0.04165), u_delivery.u_stream_output.g_pins[0].data[31]$_DFF_P_/CLK at 0.3645, mean 0.3327; 0 of 842 port registers over
  SIGNOFF PARTIAL hwc_b0 (not signed off): 1 passed; not run: lock, design, bench, (the rest of the list cut here)

B0's top is therefore not yet signed off by a whole run: the next whole run, with the row
gone, is the release run's.

Not run or not met
------------------

- At this run B0's top was not signed off (the release run of ``8352141`` later signed it off,
  *Release 1.0*): its second whole run passes every check item but the stale
  pending row of the port skew that the first run failed (46.3 ps against 41.65 ps), which now
  reads 31.8 ps.
- B0 holds 3,572 hold buffers (``d5bb92e``), over the 3,000 aimed at, and its mean clock
  insertion is 567.8 ps at SS against 500 ps.
- The project's floorplan check has no make target for B0, and was run by hand on both B0
  placements with the B0 environment. On B0 it passes all 11 items. On the B0 slice it fails
  one of 16, since it judges utilization on the placement, where the slice reads 68.3%,
  against the 66% that the specification sets at the floorplan::

    FAIL  utilization: 68.3% of the core, target 60%, at most 66%

  The check and the specification disagree on the stage here, and the failure stands.
- The B0 slice's pins were placed anew for its outline, and 231 of its 243 pins stand at other
  x positions than in A0. B0 keeps A0's south scan pins, which therefore no longer stand right
  under the slices' own scan pins (up to 15 um apart).
- The project's own equivalence run has a B0 target since ``4c1db11`` (``make equiv-hwc_b0``,
  EQUIVALENT on the B0 of ``d5bb92e``). Flat timing, the idle-power ratio, the scan shift, the layout
  check and the clock report run on B0 (*Own checks on B0*).
