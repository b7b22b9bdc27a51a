Integration notes
=================

The write coalescer is delivered as one hard block, ``hwc``, with four
hardened copies of ``hwc_slice`` inside. It sits between the link controller
on its west side, the command front end on its south side, the CPU cluster on
its north side and the NAND channel sequencers across the die to the east.
The A0 outline is about 780 x 260 um, and B0 gives up the north 12% of its
height. The *Specification* gives the floorplan and its derivation, and
*Interface* gives the ports and their behaviour.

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
  running. The block's flip-flops use synchronous reset behind a synchronizer,
  and the logic is in reset within 4 edges of the assertion.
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
  firmware has staged that LBA again (*Interface*, Credits). Until then the
  slot holds a tracker entry.
- The link controller may interleave read data between IDs beat by beat.
  ``axi_rready`` can then fall for a few cycles, and whole bursts run at one
  beat a cycle.

Hand-off views
--------------

``make views`` builds the views from the routed database and writes them to
``build/hwc/views/``, with those of the slice in ``build/hwc_slice/views/``.
The B0 views are built the same way from the B0 database. Views are build
outputs and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - Merged layout of the top with the four slices and the SRAMs
   * - LEF
     - Abstract with signal pins, obstructions on M1 to M7 and the supply
       pins on M9
   * - Liberty
     - Timing model per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each
       written in a session with that corner alone
   * - Netlist
     - Final Verilog netlist of the top, and of ``hwc_slice`` for the
       instances
   * - SPEF
     - Extracted parasitics per corner, of the top and of ``hwc_slice``
   * - SDC
     - One file per mode, ``func`` and ``shift``

The timing models are written from constraints with no driving cell on the
clock ports, so their arcs do not include one and the chip top supplies the
driver.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Side
     - Ports
     - Position
   * - West
     - ``axi_*``
     - 150 to 225 um from the south edge
   * - East
     - ``seq_*``
     - 150 to 225 um from the south edge
   * - South
     - ``fe_*``, ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - ``fe_*`` in the middle of the edge
   * - North
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - Above the register file in the band

In B0 the west, east and south pins keep their positions measured from the
southwest corner, which A0 places clear of the strip that B0 removes. North
pins move with the new edge and may move along it. A pin comparison of the
two revisions' LEF shows that no west, east or south pin has moved.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, shared by the cells and
the SRAMs. Its mesh runs on M8 and M9, and the supply pins are on M9, where
the chip grid joins it. The mesh reaches the slices' M6 grid through M7. The
chip routes no signal over the block. The static drop inside the block
is held to 3% of the supply from its M9 pins, at the SRAM power estimates of
the *Specification*, so the chip grid's drop to those pins comes on top.

Scan
----

The block has 32 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, of
at most 2,000 flip-flops and in one clock domain. ``scan_en`` and
``test_mode`` are held at 1 during shift and at 0 in functional mode.
``test_mode`` opens all clock gates and takes the resets straight from their
pins. Shift runs both clocks at 100 MHz, and the chains of the register port
shift on ``clk_reg``. Only the ``func`` and ``shift`` modes are timed.

Timing at the ports
-------------------

The neighbors get the budgets below as their share of the ``clk_core`` period
(833 ps), or of the ``clk_reg`` period for the register port. All ports are
registered inside the block beside the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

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
   * - East
     - ``seq_*``
     - 455 ps
     - Channel sequencers across the die
   * - North
     - ``reg_*``
     - 1.65 ns
     - CPU cluster, on ``clk_reg``

The budgets hold at the SS corner with 5% OCV, 25 ps setup uncertainty and
8 ps hold uncertainty, and hold is also met at FF. The ``reg_*`` paths are
synchronized inside the block, and the chip needs no path between
``clk_reg`` and ``clk_core`` across the block's pins.
