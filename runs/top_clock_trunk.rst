Top clock trunk, scan order and hold
====================================

The top's tree was 12 to 14 cells deep, the tree builder's own from the pin through
ten levels to the pin-fed gates and three more below them. It put 9,576 hold buffers in at the
tree stage and the ECO stage 3,036 more, 12,612 in a top of about 39,400 synthesized cells. The
slices' pins arrived 54 ps apart after routing (260.4 to 314.3 ps at SS), since their taps were
padded on the placement's estimate. These runs rebuilt the tree above the gates and found where
the hold buffers went.

Each variant ran from one placed database (``FLOW_BUILD`` runs of the layout scripts, top RTL
of ``e0a2f66``, the clock pin already moved to the middle of the south edge), four threads,
through detailed routing and the ECO stage.

Where the hold buffers went
---------------------------

After the tree and before any repair, 2,488 endpoints missed hold at FF on the new trunk. Read by
the pin they end on (``find_timing_paths -path_delay min``, FF, one path an endpoint):

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Endpoint pin
     - Endpoints
   * - Scan input (``SI``) from the previous flip-flop of a chain
     - 2,192
   * - Data input (``D``)
     - 240
   * - SRAM inputs
     - 26
   * - Ports and scan ports
     - 30

The chains are stitched by place after global placement, before the tree exists. A chain runs
up and down a stripe a seventh of the die wide, so that neighbours in it hang on different
leaves of the tree, and every such step is a shortest path across two leaves' skew. The SRAMs'
write data, which took about 6,200 buffers on the old tree, needed almost none: the reorder
buffer's SRAMs sit on their gates' trees and are clocked a little before the registers that
write them.

Changes
-------

- ``clk_core`` moved from x = 208.2 um to the middle of the south edge (362.88 um), under the
  middle channel, so that the trunk and the slice spine start at the centre.
- A trunk of our own from the pin to 9 taps, BUFx24 every 100 um at most, on M6 and M7
  (``set_routing_layers -clock``, which binds nets that reach no register), with a repeater at
  the corner where the trunk turns into the band. The tree builder only works below the gates
  (``-clk_nets`` with the gated nets and ``clk_reg``).
- Delay above the gates: every trunk sink (64 gates, 4 pin-fed registers, 4 slices) is brought
  to the latest unpadded sink with BUFx4 delay buffers, shared ahead of a tap where all its sinks
  need them, once on the placement's estimate and again on the global routes.
- Scan order: after the tree, each chain's flip-flops are regrouped by the leaf net that clocks
  them, each group in the place of its first member. Steps between leaves fell from 8,994 to
  924 over the eight chains; chain lengths and ends stay.
- The kit's delay cells ``HB1xp67`` to ``HB4xp67`` (LVT) are freed for hold repair alone.

Runs
----

Hold buffers are the cells named ``hold*`` in the stage's DEF. Slack in ps, flow's reading.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Variant
     - Tree stage (setup / hold)
     - Global route
     - ECO stage
     - Hold buffers (tree / total)
     - Note
   * - Before (``e0a2f66``, tree builder from the pin)
     - +4.2 / +8.0
     - -107.8 / -33.2
     - +7.6 / +8.7
     - 9,576 / 12,612
     -
   * - Trunk, delay cells free
     - +1.6 / +8.1
     - -64.6 / -28.2
     - +15.4 / +7.7
     - 5,816 / 9,968
     -
   * - and scan order
     - -7.4 / +8.1
     - -51.2 / -3.6
     - -5.1 / +4.8
     - 1,841 / 3,457
     - misses are ``seq_tready`` into the pin gates
   * - and balance on global routes, aim fixed at the first pass
     - -1.5 / +8.0
     - -48.6 / -23.6
     - -0.2 / +7.9
     - 1,597 / 4,155
     - the balance drifted up, dropped
   * - balance aim at the latest unpadded sink
     - +1.1 / +8.2
     - -45.6 / -8.8
     - +5.8 / +8.3
     - 1,651 / 3,381
     -
   * - and tree skew bound 15 ps
     - +1.1 / +8.2
     - -45.6 / -8.8
     - not run
     - 1,651 / -
     - same tree as at 30 ps, dropped
   * - and hold repair at global route too
     - +1.1 / +8.2
     - -43.9 / +8.7
     - -0.1 / +8.7
     - 1,651 / 4,094
     - 2,042 buffers at global route, dropped
   * - delay buffers HB4xp67 in place of BUFx4
     - -38.2 / +8.2
     - -125.4 / -96.9
     - not run
     - 3,158 / -
     - balance spread 80 ps, dropped
   * - corner repeater, delay shared at taps (kept)
     - -0.3 / +8.0
     - -72.6 / -12.1
     - +3.7 / +8.0
     - 1,813 / 2,896
     -

No variant left a router violation. The global-route figures are read before detailed routing,
which recovers the reorder buffer's output mux, as before.

The tree, routed
----------------

From the routed databases of the first and last rows (``read_spef`` of the ECO stage, one corner
a session, ``arrival_max_rise`` at every register and SRAM clock pin of the top's own, 11,573;
cells counted from the pin through buffers and gates):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - Last row of the first table
     - Kept, rebuilt top
   * - Top registers' arrival at SS, min / mean / max
     - 428.5 / 453.8 / 474.4 ps
     - 437.4 / 505.3 / 531.8 ps
     - 526.1 / 568.2 / 598.9 ps
   * - The same at FF
     - 274.9 / 292.4 / 311.1 ps
     - 271.2 / 309.7 / 341.4 ps
     - 320.7 / 349.3 / 376.1 ps
   * - Slice clock pins at SS
     - 260.4 to 314.3 ps (54 ps)
     - 253.1 to 264.1 ps (11 ps)
     - 331.0 to 343.9 ps (13 ps)
   * - Slice clock pins at FF
     - 172.2 to 187.0 ps (15 ps)
     - 160.6 to 161.4 ps (1 ps)
     - 206.1 to 208.0 ps (2 ps)
   * - Cells from the pin to a register, most
     - 12 to 14
     - 13 to 15 (up to 19 behind the front end's delay)
     - 14 to 18 (up to 21)
   * - Hold buffers
     - 12,612
     - 2,896
     - 4,254

In the kept top 98.4% of the registers lie between 540 and 590 ps at SS. The insertion is set
by the latest gate before any delay is added, the fetch scheduler's (584 ps on the placement's
estimate), whose registers reach from the middle of the band to the west pins. In the first
table's runs, the mean insertion rose by 51 ps against the old tree, because the old tree left the slices' registers 56 to 110 ps
after its own (their pins plus about 250 ps inside), while the new one clocks both alike. The
earliest registers of the kept tree are the reorder buffer's SRAMs (437 to 477 ps), which helps
their write-data hold. 98.5% of the top's registers lie between 480 and 520 ps.

On the frozen RTL's successor
------------------------------

The runs above took the RTL of ``e0a2f66``, and, as it turned out, ran without the router's
hook file (``tools/pnr_hooks.tcl``), which make exports and which sets the sign-off reading of
timing, the effort and the tree's skew bound; that is also why the skew bound of 15 ps changed
nothing. The top was then rebuilt by make from the RTL with the index fixes (``aa807ae``), with
the hooks.

- The first rebuild ended the ECO stage at -21.2 ps setup. The misses were the enables of the
  reorder buffer's and the credit intake's port gates, which come straight from ``axi_rvalid``
  and ``seq_credit_valid``. Both gates had been placed 40 to 110 um from their registers, and
  seven of the reorder buffer's 256 port registers had drifted into the south strip, so the
  trees below the gates were deep and the gates were clocked up to 280 ps before their
  registers. The port gates and the reorder buffer's port registers now belong to the west and
  east placement guides beside their pins. Moving every gate to the middle of its registers
  instead gave -115.6 ps at the tree stage and was dropped.
- The stream's pin gates (``seq_tready``) missed by 8 ps for the same reason: the tree builder
  puts two or three levels below even a gate of 32 registers. A gate of 40 registers or fewer
  now drives them itself as ICGx8DC (29 of the 64 gates), so its clock leads its registers by
  about 40 ps, not 180.
- Balancing again on the routed parasitics in the ECO stage clocked the output queue later,
  which had served its east outputs, and took setup to -64.7 ps (``seq_tuser``). It was
  dropped: the queue stays 40 to 60 ps ahead of the rest after routing.
- Sign-off's electrical check failed on 64 pins at SS (slew up to 0.46 ns against 0.32, all on
  the reorder buffer's port registers behind delay cells) and one delay cell's load (24.0 fF
  against 23.04). The tree stage now runs the slew repair after hold repair, and the ECO stage
  moves a delay cell that still breaks the slew or load limit beside its only load (3 cells).
  Moving every delay cell beside its load (1,444) left 5,773 router violations.

.. list-table:: Rebuilt top, the make flow with its hooks (slack in ps)
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Variant
     - Tree stage
     - Global route
     - ECO stage
     - Hold buffers (tree / total)
     - Slew limit
   * - Trunk as committed in ``6982103``
     - -4.9 / +7.8
     - -228.1 / -19.9
     - -3.0 / +2.6
     - 2,820 / 5,669
     - 64 pins over
   * - and slew repair after hold, delay cells beside their loads
     - -48.0 / +4.2
     - -221.8 / -26.2
     - +0.7 / +7.9
     - 2,820 / 5,170
     - none over in the flow; sign-off: one pin (a gate's test enable, 0.337 ns)
   * - and the test-mode net freed for the slew repair at the tree stage
     - -49.4 / +4.2
     - -185.0 / -22.4
     - -0.4 / +8.1
     - 2,820 / 5,487
     - none over in the flow; sign-off: 15 test enables, up to 0.365 ns
   * - last flop of each chain kept, test-mode net freed at placement, ECO setup aim 10 ps,
       six threads (kept)
     - -67.9 / +1.5
     - -299.4 / -21.2
     - +8.7 / +5.0
     - 3,068 / 4,254
     - one pin over in the flow, by 5.2 ps

Sign-off's slack check read the first row at +7.9 ps setup and +1.5 ps hold over all modes and
corners (``--only slack,electrical``), where the flow read -3.0 and +2.6. On the second row it
passed slack and failed the slew limit on one pin, the test enable of the credit intake's gate
(0.337 ns against 0.32 at SS). The constraints hold ``test_mode`` at 0, so that the flow's
repair never saw the net's slew; the tree stage now frees it for the slew repair alone. The
remaining -0.4 ps in the flow is the reorder tracker's read address into a reorder-buffer SRAM.

The scan regrouping broke the function of those layouts. It moved each chain's last flop, and
with it reconnected the input of the first cell on the path to ``scan_out``, which on some chains
was a buffer or inverter that also fed the flop's functional loads. The equivalence proof of the
ECO netlist ran out of its 1,800 s budget with one output unresolved (in CI's clone as well),
and the idle-power check's gate-level workload run failed from every seed at cycle 1489 (a
stream beat one bit off, then the same beat again), where the idle run passed. Each chain's
last flop now stays last, so that path is not touched. The proof of the rebuilt ECO netlist then
ends EQUIVALENT in seconds, as the synthesized netlist's does. The same rebuild frees
``test_mode`` for the placement's design repair, which the constraints' constant had hidden, and
has the ECO stage's setup repair aim 10 ps past zero, since the hold repair after it took the
reorder tracker's SRAM path and the output queue's head mux back to -1.9 ps at 5 ps.

SRAMs ahead of their registers
------------------------------

On the layout above, 1,167 of the 4,254 hold buffers stood in front of the reorder buffer's
SRAM inputs, and tracing the hold path through each buffer (``find_timing_paths -through``,
one path a buffer) put 1,511 on the bank write buffers' paths to ``wd_in`` and 316 on the port
registers' paths to the same pins. The SRAMs hold their inputs 50 ps past the clock at every
corner. At FF the data leaves its register about 55 ps after the clock (clock to QN, the write
mux and an inverter), and the SRAMs sat on the reorder buffer's main gate, whose tree clocked
them within 5 ps of the write buffers' registers. With the early and late derates and the
uncertainty, each bit needed 20 to 40 ps, which the repair met with one to three delay cells.
The SRAM read side had 140 to 240 ps of setup slack, the write side 9 to 52 ps with the delay
cells in.

Three ways of clocking the SRAMs earlier were run from the same placed database:

- Taking the SRAMs off the tree and giving each a leaf buffer of its own beside its pin, fed
  from the net ahead of the nearest leaf, as the slice does: 5,726 hold buffers at the tree
  stage (2,795 before). The nearest leaf of the main gate lay far from some SRAMs, which were
  then clocked 117 ps after their registers at FF.
- Moving each SRAM's clock pin up its gate's tree to the net nearest 50 ps earlier: the SRAMs
  came only 3 ps earlier, since the longer branch took back what the level gave.
- A branch of its own from the gate's output for each SRAM: the eight branches loaded the
  main gate's output and slowed its whole tree (9,797 hold buffers), dropped.

What was kept: a gate that clocks SRAMs and registers is copied with the same enables, the
copy clocks the SRAMs alone, and the trunk's balance counts such a gate 80 ps late, so that it
is clocked that much early, without letting it set the aim. The reorder buffer's and the offset
table's gates are copied. Placed beside its original gate, the copy shares its tap, so that the
clock paths part as late as before. 50 ps of advance left the SRAMs 27 ps ahead of the write
buffers' registers at FF and 1,050 buffers on the same paths (the copy then stood at the SRAMs'
middle on a tap of its own); 80 ps, with the copy beside its gate, took them off.

The ECO stage stopped 9 ps short of its aim on the stream's pin gates (``seq_tready``), where
the repair judged the next steps not worth their area, and the run ended at -5.9 ps. The
router's hook for the ECO stage now lets it spend area there (``tools/pnr_hooks.tcl``), and the
ECO stage frees ``test_mode`` for its slew check and sizes up the buffers that break the limit
(three on that net; sign-off had read 0.343 ns at the credit intake gate's test enable).

.. list-table:: Make flow of ``10f499e`` against ``9e8a04a`` (slack in ps, flow's reading)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Top
     - Tree stage
     - Global route
     - Detailed route
     - ECO stage
     - Hold buffers (tree / total)
   * - ``9e8a04a``
     - -67.9 / +1.5
     - -299.4 / -21.2
     - -81.8 / -27.9
     - +8.7 / +5.0
     - 3,068 / 4,254
   * - ``10f499e``
     - -50.5 / -0.5
     - -255.8 / -13.4
     - -124.6 / -8.8
     - +7.0 / +8.2
     - 1,937 / 2,504

From ``make clock-report`` on the ECO database of ``10f499e`` (one corner a session, every
register and SRAM clock pin of the top's own):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - Registers and SRAMs, min / mean / max
     - 464.5 / 568.7 / 591.4 ps
     - 293.3 / 349.2 / 374.3 ps
   * - In the fullest 40 ps window
     - 89.7%
     - 99.6%
   * - Slice clock pins
     - 330.9 to 342.5 ps (11.6 ps)
     - 205.9 to 207.2 ps (1.3 ps)
   * - Cells from the pin
     - 12 to 21
     - 12 to 21
   * - Hold buffers
     - 2,504
     - 2,504

The earliest pins are the SRAMs'. The slice's own routed tree puts its registers 254.6 to
276.5 ps behind its pin at SS (mean 267.2), against the 250 ps that the balance assumes, and
the slice holds 4,913 hold buffers of its own.

Clock slew at the small gates
-----------------------------

Sign-off's clock check, run on the layout of ``10f499e`` (``--only slack,electrical,clocks``)
and again in the recorded whole run, fails at TT::

  FAIL  clocks       14 of 16 items passed, 3611 s
        fail slew/func/TT: 162.92 ps (at most 60), u_reset_tree.rst_slice_n[2]$_DFF_P_/CLK; 199 of 11652 pins over

Of the 199 pins, 194 belong to the stream output's pin registers and 5 to the reset tree. Both
hang on gates of 40 registers or fewer, which drove their registers themselves as ICGx8DC. At
SS the pin gates gave their 32 registers 80 to 112 ps over boxes of up to 35 x 88 um, and the
reset tree's gate 166 ps over six registers 142 x 144 um apart, one beside each destination.
The earlier layout of ``9e8a04a`` had the same fault (212 pins, 204 ps); the flow never read
the clock's slew against this limit, and the clock report did not give it.

The fix, in ``dce01f8``: a small gate drives one BUFx16f at the middle of its registers' box,
which drives them all, and a small gate whose registers lie more than 150 um apart (width plus
height) gets a tree like the others (the reset tree's). The ECO stage checks the clock's slew at
the registers against 66 ps at SS (TT reads about 0.84 of SS) and sizes up the buffer that
drives a pin over it. The clock report now gives the worst slew at the pins at each corner.

.. list-table:: Top, make flow (slack in ps, flow's reading; clock slew from ``make clock-report``)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Commit
     - Tree stage
     - Global route
     - Detailed route
     - ECO stage
     - Hold buffers
     - Clock slew, TT
   * - ``10f499e``
     - -50.5 / -0.5
     - -255.8 / -13.4
     - -124.6 / -8.8
     - +7.0 / +8.2
     - 2,504
     - 151.0 ps, 213 pins over 60
   * - ``dce01f8``
     - -35.4 / +8.0
     - -152.2 / -14.8
     - -6.8 / -6.3
     - +9.3 / +8.3
     - 2,568
     - 53.9 ps, none over 60

The routed slack before the ECO stage improved by 118 ps; which paths gained was not traced. With the new tree the top's registers lie 495.6 to 606.3 ps at SS
(mean 577.1), 95.9% of them in the fullest 40 ps window, and the slice pins within 15.4 ps.
Sign-off has not read this layout yet (*Sign-off of the top*, third whole run).

What is open
------------

- Hold buffers: 2,504 against the 3,000 that the specification aims at, met, but not the small
  share aimed at. The stream output (572), the reorder buffer's port paths (365) and the offset
  table (201) take the most. Each slice has 4,913 of its own.
- The balance takes a slice's tree as 250 ps where the routed slice gives 267 ps, so that the
  slices' registers come 29 to 41 ps after the top's mean at SS.
- The depth in cells and the insertion are larger than the old tree's: groups near the pin take
  up to 12 delay buffers of about 25 ps, and the insertion follows the fetch scheduler's gate,
  whose registers are spread. A delay cell of 60 ps in place of the buffers broke the balance
  (first table). Splitting that gate's branch or placing its registers together is the next
  thing to try.
- The first table's runs were made without the router's hook file, so their figures are not
  those of make's flow.
- The tree stage reads the ``seq_tready`` gate enables about 0 to 7 ps short before the ECO
  stage mends them, since the pin gates are clocked a tap's depth before their registers.
- Power of the new trunk was not read per variant; the sign-off run's power and the idle-power
  check of the rebuilt top give it.
