Integration notes
=================

The write coalescer is delivered as one hard block, ``hwc``, with four
hardened copies of ``hwc_slice`` inside. It sits between the link controller
on its west side, the command front end on its south side, the CPU cluster on
its north side and the NAND channel sequencers across the die to the east.
It comes in two revisions from the same RTL and constraints. A0 is 725.76 x
241.92 um. B0 gives up the north 12% of the height and is 725.76 x 212.889 um,
on four slices of a lower outline of their own. The *Specification* gives the
floorplan and its derivation (Floorplan, B0 outline), and *Interface* gives
the ports and their behaviour.

Clocks and resets
-----------------

The block needs two clocks and two resets:

- ``clk_core`` (1.2 GHz) on the south edge. It keeps running at idle for
  wake latency, as the block gates its trees internally, and it must run
  while ``rst_core_n`` is asserted.
- ``clk_reg`` (300 MHz) on the north edge, from the CPU cluster and
  asynchronous to ``clk_core``.
- ``rst_core_n`` on the south edge and ``rst_reg_n`` on the north edge, both
  asserted low. Either may be asserted asynchronously and in either order.

Sequencing of the core reset:

- Hold ``rst_core_n`` low for at least 8 ``clk_core`` cycles with the clock
  running. The ports close at the reset's first edge (*Specification*,
  Clocks, resets and modes), and the rest of the block's synchronous-reset
  flip-flops are in reset at the edge after it.
- The link controller and the sequencers are reset with the block's core, or
  cancel every read and credit issued before the reset, before ``rst_core_n``
  is released (*Interface*, Resets). A read beat or credit from before the
  reset would otherwise be taken for a new one.
- After release the directory is cleared, and ``fe_alloc_ready`` rising marks
  the end of the reset for the front end. ``STATUS`` bit 0 shows it to
  firmware. A register access during the core reset or the clear waits for
  ``reg_ack`` until the clear ends.
- Firmware writes ``HMB_BASE_LO`` and ``HMB_BASE_HI`` before the front end
  stages its first sector, because ``CONTROL.FETCH_ENABLE`` resets to 1.

``rst_reg_n`` is held for at least two ``clk_reg`` cycles with ``reg_req``
low. It resets the register port's ``clk_reg`` side alone (*Interface*,
Resets).

Rules for the neighbors
-----------------------

The block relies on these rules, which its ports do not check:

- The front end sends a unit's next allocation or seal only after the result
  of the previous allocation of that unit, and commits each allocated offset
  once (*Interface*, Allocation port).
- A host read that hits a slot waits for that slot's commit, and a newly
  allocated slot is written only after earlier host reads of it have finished
  (*Interface*, Front-end rules).
- The sequencers return a credit for each whole sector once it is programmed,
  and none for void sectors. For a sector delivered with the error bit, the
  sequencer reports the slot to firmware and returns the credit only after
  firmware has staged that LBA again. If that allocation is answered FULL or
  BUSY, firmware reads the errored slots' data from host memory itself and
  returns their credits, since the set, or every tracker entry of a slice
  while all numbers are in use, may be held by errored sectors alone
  (*Interface*, Credits). Until its credit returns, a slot holds a tracker
  entry.
- The link controller may interleave read data between IDs beat by beat, but
  only among the eight oldest outstanding reads, to keep the stream at the
  link's 16 GB/s with 1.5 us of read latency. ``axi_rready`` can then fall for
  a few cycles, and whole bursts run at one beat a cycle. Read data
  interleaved more widely is still taken correctly, at a lower stream rate
  (*Specification*, Tags and reorder buffer).

Hand-off views
--------------

``make handoff`` builds both levels of both revisions to their ECO stage and
GDS and collects each level's views in ``build/handoff/LEVEL/``, with a
``SHA256SUMS`` list: ``hwc_slice`` and ``hwc`` for A0, ``hwc_slice_b0`` and
``hwc_b0`` for B0. B0's files keep the names ``hwc_slice`` and ``hwc``, so the
chip reads one revision's folder in place of the other's. ``build/`` is never
committed.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - Source
   * - Layout
     - ``LEVEL.gds``
     - The ECO stage's DEF, merged with the kit's cells (and at the top
       with the slice's GDS)
   * - Abstract
     - ``LEVEL.lef``
     - The ECO database, written at the SS corner
   * - Timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - The ECO database and its extracted SPEF, one session per corner
       (SS, TT, FF), with the built tree's latency
   * - Netlist
     - ``LEVEL.v``
     - The ECO database (the top's instantiates ``hwc_slice`` four times)
   * - Parasitics
     - ``LEVEL.spef``
     - The ECO stage's extraction
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/``, written back from a session with the ECO database
       and its SPEF at SS, so that each port budget's clock reference stands
       resolved as a register's clock pin and the file sources nothing

The timing models are written from the functional constraints without the
driving cells, so no arc includes one. One corner is loaded per session,
since with several loaded the fast model took the slow clock-to-output.
SRAM paths in them rest on the SRAMs' typical-only views and are estimates.
The chip reads the block by its abstract and its timing model, and the
netlist with its SPEF serves a flat check of the chip's paths into the block.
A session with only a revision's hand-off netlist, SPEF and functional
constraints and the kit's and slice's Liberty at SS read the constraints
without an error, on the hand-off of the layouts in *Runs*, Five faults of the
top. Worst setup was +1.3 ps (A0) and +3.1 ps (B0), both at a stream pin
gate's enable, on the flow's own SPEF; sign-off, which extracts its own, read
+1.6 ps and +9.6 ps. The only endpoints without a check were 45 inputs that
the netlist does not read: the ignored bits of the two request words,
``axi_rlast`` and ``axi_rresp[0]``.

Timing models against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off does not judge a level's timing model against its layout, so we
check each revision's model of the top against its routed layout on 25
ports: three inputs and three outputs on each of the west, south and east
sides, and four inputs and three outputs of the register port.
``make model-ports`` runs A0 and B0 at SS, TT and FF, one corner a session
and one session a side. The layout side reads the ECO database and SPEF with
the slice by its own view, as the models are written. The model side times a
wrapper whose one cell is the model ``hwc``. Both read the functional
constraints without driving cells, propagate the clocks and set the clock
uncertainty to zero, since the model carries none and the chip adds its own.

Every figure is taken from the clock edge at the clock port:

- Input setup: the worst, over the endpoints that the port reaches, of the
  data delay from the pin less the capture clock's latency plus the library
  setup. The model gives it by its ``setup_rising`` arc.
- Input hold: the worst of the capture clock's latency plus the library hold
  less the data delay (``hold_rising``).
- Output, late and early: the arrival at the pin after the launching edge,
  from registers alone, into the constraints' 10 fF (``rising_edge``).

The model's setup and hold arcs carry the block's 5% derate, but its delay
arcs carry none (808.8 ps from ``clk_core`` to ``axi_arvalid`` on A0 at SS,
against 849.0 ps in the layout). The chip must therefore derate the block's
clock-to-output arcs by 5%, as the block's constraints do for every cell,
and must not derate its setup and hold arcs again. The wrapper reads the
same derates, so its figure is the one the chip will see.

Each figure must agree within 5 ps. Both sides see zero slew at every input
and at the clock port and 10 fF on every output, so the chip's own slews and
loads, which the model's tables index, do not enter. What remains is how the
model stands for a port: one capacitance at the pin, tables read by linear
interpolation between their index points, and values rounded to 0.01 ps.
These left at most 0.95 ps on either revision. With the budgets' ``BUFx4``
kept on every input, clock included (``PORTS_DRIVERS=1``), the slew tables
and the lumped input load come in as well, and the largest difference was
2.11 ps (B0 at TT). The tolerance leaves more than twice that and stays under
the smallest faults that the check must find: the 8 ps hold uncertainty
counted into a check arc, or the 5% derate left off a delay arc, which is
5.5 ps on A0's ``reg_ack`` at FF and 28 to 45 ps on the slowest core output.

A run also fails on a port missing from either side, on a figure that can't
be read and on a model or SPEF older than its database.
``make test-model-ports`` shows it failing on a model with one arc moved by
50 ps, on one with a port's arcs removed, and on a port missing from the
layout. The figures stand in the run record *Timing models of the top
against its layout*.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Side
     - Ports
     - Position
   * - West
     - ``axi_*``
     - 130.68 to 202.09 um from the south edge
   * - East
     - ``seq_*``
     - 130.68 to 202.09 um from the south edge
   * - South
     - ``fe_*``
     - 262.96 to 462.83 um from the west edge, the middle of the edge
   * -
     - ``clk_core``
     - 362.89 um from the west edge
   * -
     - ``rst_core_n``, ``scan_en``, ``test_mode``
     - 262.86, 208.24 and 223.60 um from the west edge
   * -
     - ``scan_in``, ``scan_out``
     - 105.76 to 705.37 um from the west edge, under each slice's own scan
       pins for its chains, under the chains' ends for the top's own
   * - North
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - A0: 332.94 to 341.00 um from the west edge, at 241.92 um. B0: 332.94
       to 343.98 um, at 212.889 um

Positions are pin centres, measured from the southwest corner, as placed in
the final DEF of each revision. West and east pins are on M4, the others on
M5, each 84 x 24 nm. In B0 the west, east and south pins keep their
positions, which A0 places clear of the strip that B0 removes. North pins
move with the new edge and may move along it. The B0 pin comparison
(*Specification*, Verification) checks that no west, east or south pin has
moved. Its last run found 989 pins in each revision, 85 on B0's north edge,
83 of them moved along it by at most 7.8 um, and none other moved (run
record *Pin comparison*).

Clocks at the pins
------------------

The timing models give each clock's insertion from its pin to the block's
registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The
table gives their rising-edge values at the first slew point, in ps, from the
models that ``make views-hwc`` and ``make views-hwc_b0`` wrote from the
layouts that the tops' whole sign-off runs read (A0 of ``dce01f8``, B0 of
``d5bb92e``). ``clk_core`` reaches the slices' registers through
their own trees as well, and the models include them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - A0 min
     - A0 max
     - B0 min
     - B0 max
   * - ``clk_core``
     - SS
     - 439.4
     - 566.3
     - 431.7
     - 558.7
   * -
     - TT
     - 336.7
     - 438.0
     - 333.7
     - 433.8
   * -
     - FF
     - 278.0
     - 366.4
     - 278.5
     - 363.2
   * - ``clk_reg``
     - SS
     - 18.8
     - 104.4
     - 19.9
     - 121.0
   * -
     - TT
     - 14.6
     - 75.6
     - 15.6
     - 89.7
   * -
     - FF
     - 12.2
     - 59.8
     - 13.1
     - 72.6

The chip balances its own tree to these figures, or lets its tree builder
read them from the model. The ports' budgets already allow for them, since
the constraints take each budget against the mean arrival at the block's
registers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, shared by the cells and
the SRAMs. Its mesh runs on M8 and M9, and the supply pins are on M9, where
the chip grid joins it. M7 straps cross the whole die and reach the slices'
M6 grid. The chip routes no signal over the block. The static drop inside the
block is held to 3% of the supply from its M9 pins, at the SRAM power
estimates of the *Specification*, so the chip grid's drop to those pins comes
on top. The 3% is shared out as 2.0% for the top's grid and 1.0% for the
slices' own. Sign-off's static drop, fed over the 34 M9 pin shapes of each
rail:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Drop, % of 0.7 V
     - A0
     - B0
     - Run
   * - Top, VDD and VSS
     - 1.45, 1.58
     - 1.77, 1.86
     - the tops' whole sign-off runs on ``dce01f8`` (sixth) and ``d5bb92e`` (second)
   * - Slice
     - 0.28
     - 0.28
     - the slices' whole sign-off runs
   * - Block, worst rail
     - 1.86
     - 2.14
     -

Both tops' figures take in the slices' current (137.1 mW of macro power on the
workload in A0's sixth run, 137.2 mW in B0's). A0's fifth run, which did not
find its slice's run, left that current out and read the same drop, since the
worst point lies at the die's north-east corner, away from the slices and the
pins, in both revisions. Of the block's 3% per rail, A0 leaves 1.14% and B0
0.86% unused. The chip's own grid drop to the M9 pins adds to the block's figure, so
a chip that holds the cells to 3% per rail, as the block does, has that much
left for its grid above the block. The figures rest on the SRAMs' power
estimates and are estimates too.

A0 and B0
---------

B0 is built by make from the same RTL, constraints and layout scripts as A0,
with the cut and its own build folders set from outside. What changes:

- The die loses the north 29.03 um. Its width, the west, east and south pins
  and the slice row's place stay as in A0.
- The four slices are 151.632 x 93.960 um instead of 151.632 x 102.600 um
  (65.4% utilization at the floorplan instead of 59.8%), which gives the band
  above them 8.64 um back. They are the same RTL, placed and routed anew, with
  pins of their own, so A0's and B0's slices are not interchangeable.
- The reorder buffer's SRAMs sit 8.64 um lower, and the output queue's east
  guide ends at the highest east pin.
- The register port's pins move down with the north edge and a few um along
  it. No other pin moves.

The ports, their budgets and behaviour, the clocks, resets and scan chains
are the same in both revisions.

Scan
----

The block has 32 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, of
at most 2,000 flip-flops and in one clock domain. Chain c of slice s is on
bit 6s + c, so the slices take bits 0 to 23. The top's own ``clk_core`` chains
are bits 24 to 30, and bit 31 is its ``clk_reg`` chain. ``scan_en`` and
``test_mode`` are held at 1 during shift and at 0 in functional mode.
``test_mode`` opens all clock gates and takes the resets straight from their
pins. Shift runs both clocks at 100 MHz. Only the ``func`` and ``shift``
modes are timed.

Timing at the ports
-------------------

The neighbors get the budgets below as their share of the ``clk_core`` period
(833 ps), or of the ``clk_reg`` period for the register port. All ports are
registered inside the block beside the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Side
     - Ports
     - Budget
     - Neighbor
   * - West
     - ``axi_*``
     - 330 ps
     - Link controller, adjacent
   * - South
     - ``fe_*``
     - 375 ps
     - Command front end
   * - South
     - ``scan_*``, ``test_mode``
     - 416 ps
     - Chip test controller, functional mode. Bit 31 gets 1.666 ns of
       ``clk_reg``.
   * - East
     - ``seq_*``
     - 455 ps
     - Channel sequencers across the die
   * - North
     - ``reg_*``
     - 1.65 ns
     - CPU cluster, on ``clk_reg``

The budgets hold at the SS corner with 5% OCV, 25 ps setup uncertainty and
8 ps hold uncertainty, and hold is also met at FF. Inputs are taken as driven
by a ``BUFx4`` and outputs as loaded with 10 fF. In shift every port gets
half of the 10 ns period. Each reset pin reaches only its synchronizer, with a
bound of one period of its clock and no hold check, and the core
synchronizer's output reaches only the block's registered copies of the
reset, so every output changes only at its clock's edges. The ``reg_*`` paths are
synchronized inside the block, and the chip needs no path between
``clk_reg`` and ``clk_core`` across the block's pins.
