Flat timing of the block
========================

The block is the top ``hwc`` with four copies of the hardened slice, ``u_slice0`` to
``u_slice3``. The flow and sign-off time each level alone, the top against the slice's timing
view, so neither sees the slice's registers driven and loaded by the top's wires, nor both halves
of a path that crosses a slice pin. ``make flat-timing`` times the block as one design in the
router's timer, and ``make test-flat-timing`` shows it failing on a bad input. Both belong to the
own checks (``tests/flat/flat.mk``).

How it runs
-----------

- Each level's netlist is written from its ECO database (``8_eco.odb``, without fill, decap and
  tap cells), and its ``8_eco.spef`` is copied beside it. A level whose SPEF is older than its
  database, or whose files change while they are read, is refused.
- Before each flat session, a session of the top alone reads the top's netlist and SPEF with
  the slice copies by their abstract and timing view of that corner, one corner a session as
  in the top's sign-off, and then the mode's constraints as written. It records the register
  that the constraints take as each clock's port reference, with its early and late clock
  arrival.
- One session per corner and mode links the top's netlist with the slice's, keeping the
  hierarchy. It reads the top's SPEF, then the slice's SPEF once for each copy with
  ``read_spef -path``, and then the mode's constraints with the top's reference register in
  place of the mean-arrival call (see Port reference, below). The tree is marked as built,
  the clocks are propagated, the specification's 5% derate is set and the router's hook file
  gives the sign-off reading by tables, as in the flow.
- One corner is loaded per session, since with several the clock latencies mix. SS and FF are
  judged for setup and hold in both modes. TT ran once for this record and is not in the
  default set. The SRAM views are typical at every corner, so every SRAM path is an estimate.
- A run fails on negative setup or hold slack, on an unconstrained endpoint, on a missing or
  unread input, on a driver with a load but no parasitics, on a cell or slice copy that the
  link leaves unresolved, and on a budgeted port that does not count from the top's reference
  register, or a reference whose clock arrives more than 0.5 ps away from the top's session.
  Input ports that no cell reads (45, all in the top's allowed list of unread inputs) and
  drivers without a load (45 in this build, such as unused full-adder carries and unread SRAM
  bits) are counted, not failed.
- It also compares the slice's pins in the top's abstract with the slice's own database. A
  difference, which means that the two databases were never built together, is a warning only.

One run takes about 30 s and peaks at 2.6 GB for 288,262 cells, and the top alone about 8 s in
0.6 GB. The six runs of ``FLAT_CORNERS="SS TT FF"`` took 2 min 36 s on four threads, before the
top-alone sessions were added. SS and FF in both modes, with them, took 2 min 45 s on two
threads. Each run writes ``build/own_checks/flat/<corner>_<mode>.txt`` (``FLAT_DIR`` moves the
folder): one result line per figure, the worst path through each slice boundary and from and to
the ports, clock insertion delay by level, the skew report and the worst paths in full. The
top's session writes ``reference/<corner>_<mode>.txt`` there, with its worst paths alone, and
each session leaves the constraints as it read them beside its results.

Databases read
--------------

The top was rebuilt twice while this check was written, and the figures below are of its last
database, built against the slice's current views. All 245 slice pins in the top's abstract match
the slice's database. A rebuild of the slice began after the final runs.

.. list-table::
   :header-rows: 1
   :widths: 14 34 24 14 14

   * - Level
     - Database
     - Written
     - sha256, first 12
     - SPEF written
   * - hwc
     - ``build/hwc/8_eco.odb``
     - 2026-12-20 23:18:54
     - ``de22cb6f5a41``
     - 23:19:02
   * - hwc_slice
     - ``build/hwc_slice/8_eco.odb``
     - 2026-12-20 22:51:57
     - ``a7f26b8b3bb8``
     - 22:52:01

Results
-------

Slack in ps, with the uncertainty, the 5% derate and the SRAMs' 10% in. "Between registers"
leaves out the paths that start or end at a port. The boundary columns give the worst path
through the input or the output pins of any copy.

.. list-table::
   :header-rows: 1
   :widths: 9 8 12 13 9 15 15 14

   * - Corner
     - Mode
     - Setup
     - Between registers
     - Hold
     - Into a slice, setup
     - Out of a slice, setup
     - Boundary, hold
   * - SS
     - func
     - **-10.7**
     - **-5.1**
     - +17.1
     - +4.3 (u_slice3)
     - +40.0 (u_slice3)
     - +57.8
   * - SS
     - shift
     - +4,244.6
     - +9,161.9
     - +17.1
     - +4,587.3
     - +4,623.0
     - +57.8
   * - TT
     - func
     - +99.3
     - +211.4
     - +14.1
     - +127.2
     - +136.5
     - +41.2
   * - TT
     - shift
     - +4,440.5
     - +9,378.4
     - +14.1
     - +4,710.2
     - +4,719.5
     - +41.2
   * - FF
     - func
     - +151.6
     - +287.8
     - +5.2
     - +196.1
     - +196.7
     - +24.3
   * - FF
     - shift
     - +4,553.8
     - +9,454.8
     - +5.9
     - +4,779.1
     - +4,779.7
     - +24.3

Inside the copies, setup at SS is +53.3 ps in ``u_slice0`` to ``u_slice2`` and +4.3 ps in
``u_slice3``, where the worst endpoint takes a scan input from the top's port. Hold at FF is
+10.5 ps in every copy. The failing SS functional paths are both in the top::

  FAIL  SS func setup -10.7 ps at u_front.alloc_index_q[7]$_DFF_P_/D
        (from fe_alloc_data[17], input budget 375 ps)
  FAIL  SS func setup registers -5.1 ps from u_delivery.u_tracker.beat_bank[1]$_DFFE_PP_/QN
        to u_delivery.u_reorder_buffer.g_bank[0].u_ram_high.u_ram/wd_in[122]
  pass  FF func hold +5.2 ps from u_delivery.u_reorder_buffer.g_bank[0].entry_data_0[98]$_DFF_P_/QN
        to u_delivery.u_reorder_buffer.g_bank[0].u_ram_low.u_ram/wd_in[98]

The worst functional paths across the slice pins meet with some margin::

  pass  SS func setup into u_slice0 +83.7 ps from u_front.skid_valid_q$_DFF_P_/QN
        to u_slice0/g_bank[0].u_pipeline.u_gate_fe_input.u_icg/ENA
  pass  SS func setup out of u_slice0 +92.2 ps from u_slice0/g_bank[1].u_pipeline.fe_result_status[0]$_DFF_P_/QN
        to u_front.lookup_result_q[9]$_DFF_P_/D
  pass  FF func hold out of u_slice2 +24.3 ps from u_slice2/g_bank[0].u_pipeline.alloc_done_context[0]$_DFF_P_/QN
        to u_delivery.u_offset_table.g_intake[2].position[0]$_DFF_P_/D

Against the levels alone
------------------------

The flow's summaries are the worst over SS and FF, read in one session with the scan enable
left free. For a like reading of the top alone we also ran one session a corner of the top with
the slice's view, with the same constraints, order and derates as the flat run (not part of the
check).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, ps
     - Flow summary
     - Top alone, one corner
     - Flat
   * - Top, setup (SS)
     - -5.4
     - -5.4
     - -10.7
   * - Top, setup between registers (SS)
     - -5.4
     - -5.4
     - -5.1
   * - Top, hold (FF)
     - +5.9
     - +5.1
     - +5.2
   * - Slice, setup (SS)
     - +53.1
     -
     - +53.3
   * - Slice, hold (FF)
     - +10.5
     -
     - +10.5

Paths between registers read within 0.3 ps of the top alone, and the worst setup path is the
same reorder-buffer write in every reading. The slice reads the same in every copy as alone.
The worst hold path, from ``entry_data_0[98]`` into the reorder buffer SRAM's ``wd_in[98]``, reads
+5.1 ps alone and +5.2 ps flat, but +7.8 ps in the flow's report, which loads both corners in
one session. The flow's summary therefore overstates hold at FF by 0.7 ps.

Port paths do not compare directly. The constraints take every port budget from the register
nearest the mean clock arrival of the registers that the session sees. Alone, the top sees its
own registers and SRAMs, whose mean in the flat run is 489.6 ps at SS, and the session took
``u_delivery.u_offset_table.queue_address[37]`` at 489.6 ps. Flat, the 34,204 sinks of the copies
come in, the mean is 509.1 ps and the reference is ``u_delivery.u_drop_intake.g_slice[0].set[10]``
at 506.4 ps. Every ``clk_core`` input path therefore loses 16.8 ps in the flat run, and every
output path gains as much. The fe_alloc_data[17] path reads +6.1 ps alone and -10.7 ps flat,
and ``u_slice3``'s scan input path +22.9 ps alone and +4.3 ps flat. This comes from the
constraints, not from the layout. The check now takes the top's own reference register (Port
reference, below).

The top-alone session reads the SPEF before the constraints, so that the reference register is
chosen on the extracted tree. The flow's ECO stage reads them the other way round. On the first
top read (below) that moved the top-alone setup by 1.8 ps.

Clock insertion delay
---------------------

Late arrival of the rising edge at register and SRAM clock pins, SS, functional mode, derates
included (ps):

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 12 12

   * - Clock
     - Level
     - Sinks
     - Min
     - Max
     - Mean
     - Spread
   * - clk_core
     - hwc
     - 11,573
     - 458.5
     - 576.7
     - 489.6
     - 118.2
   * - clk_core
     - u_slice0
     - 8,551
     - 441.2
     - 463.6
     - 454.4
     - 22.4
   * - clk_core
     - u_slice1
     - 8,551
     - 446.2
     - 468.6
     - 459.4
     - 22.4
   * - clk_core
     - u_slice2
     - 8,551
     - 527.4
     - 549.8
     - 540.6
     - 22.4
   * - clk_core
     - u_slice3
     - 8,551
     - 595.3
     - 617.7
     - 608.5
     - 22.4
   * - clk_core
     - block
     - 45,777
     - 441.2
     - 617.7
     - 509.1
     - 176.4
   * - clk_reg
     - hwc
     - 88
     - 127.3
     - 130.5
     - 128.1
     - 3.3

Each copy's own tree spreads 22.4 ps, but the copies sit 154 ps apart. The spine reaches
``u_slice0`` through one repeater and ``u_slice3`` through five (``slice_spine_1`` to
``slice_spine_5``), and its delay chain balances only the mean of the four pins against the
top's registers. The largest related skew at SS (``report_clock_skew``) is 378.1 ps, from
``u_slice3``'s ``int_result_valid`` to the fetch scheduler's clock gate, a path that meets on
this build. At FF the copies' means are 278.3 to 383.9 ps against the top's 311.3 ps.

Failure on bad input
--------------------

``make test-flat-timing`` scales every resistance and capacitance of ``u_slice2``'s SPEF by 3
(``tests/cases/flat/scale_spef.py``, 2,118,960 values) and times SS functional mode. The check
must fail with a setup line for ``u_slice2``, which it does::

  FAIL  SS func setup u_slice2 -556.5 ps at u_slice2/u_tracker.g_entry[121].u_entry.g_port[0].early_match_port$_DFF_P_/D
  FAIL  SS func hold u_slice2 -134.3 ps at u_slice2/g_bank[0].u_pipeline.fe_tag1[24]$_DFF_P_/D

A second case names a SPEF file that does not exist for ``u_slice1``, and the run stops before
anything is read::

  FAIL  SS func input build/own_checks/flat/cases/none.spef is missing or empty

A third case gives the flat run a reference file that names
``u_slice2/u_tracker.g_entry[63].u_entry.dropped`` for ``clk_core``, the register that the flat
mean took at SS. The run must fail on the reference line, and on the databases of Port
reference (below) the port paths fail again as they did before the change::

  FAIL  SS func reference clk_core u_slice2/u_tracker.g_entry[63].u_entry.dropped$_DFF_P_/CLK
        for 898 ports, 438.2 ps early and 512.3 ps late, 57.70 ps from the top's session
  FAIL  SS func setup inputs -45.6 ps from fe_alloc_data[33] to u_front.alloc_index_q[3]$_DFF_P_/D
  FAIL  SS func hold outputs -20.1 ps from u_delivery.u_stream_output.g_pins[7].data[6]$_DFF_P_/QN
        to seq_tdata[230]

The first two cases still fail on those databases (setup in ``u_slice2`` -556.5 ps, and the
missing file).

Outside the check, with scratch inputs, a slice netlist whose module has another name
and one with a cell of an unknown type both failed the link, and the top's SPEF given for a
slice copy was refused by the reader.

The earlier tops
----------------

The first runs read the top's database of 20:10:08 (``95caa16aaecd``), built before the slice was
rebuilt at 22:52. That pair read -42.3 ps setup at SS, on ``seq_tready`` into a stream output
clock gate, with the reference register 34.7 ps later than alone (an SRAM clock pin at
516.8 ps). Between registers it read -13.9 ps, from ``u_slice1``'s ``int_result_valid`` into
the fetch scheduler's clock gate. The top alone read that gate at -16.5 ps against the new slice
view, while its own summary, against the older view, gave -5.6 ps. Hold at FF was +1.4 ps, as
in the flow. The top of 23:10:04 (``edf409219a7b``) read -13.3 ps flat against -12.6 ps in the
flow, -12.2 ps between registers, and +7.0 ps hold at FF as in the flow. On both later tops the
gate paths out of the slices meet.

Open and unchecked
------------------

- SS functional setup fails at -10.7 ps on a port path and at -5.1 ps between registers. The
  second is the flow's own -5.4 ps reorder-buffer path.
- Every SRAM path rests on typical views, with a 10% derate on the top's SRAMs and the 5% of
  every cell on the slices' register files.
- While the copies' SPEF is read, the reader warns for 26 nets that several entries are summed.
  The two looked up by name (``net15591``, ``net21088``) are top nets that each drive two pins of
  one copy, so two of the copy's port wires join one top net. The other 24 were not looked up.
  The joining itself was checked on one boundary net of the first top (``net21174``), whose wire
  capacitance went from 5.95 fF with the top's SPEF alone to 6.07 fF with the copy's, and no
  driver is left partly annotated.
- Crosstalk is not timed, as in the flow's sign-off reading by tables.
- The check shows that the slice's pins match the top's abstract, not that the top was timed
  against the slice's current views.

Run on the rebuilt top
----------------------

The check ran again (SS and FF, both modes) on the top rebuilt with its SRAMs on the tree and
padded slice taps (``top_sram_clock.rst``), and on the slice with buffered ports. Between
registers the block meets timing flat: +9.2 ps setup at SS (a reorder-buffer SRAM write path)
and +8.7 ps hold at FF. It fails on port paths::

  FAIL  SS func setup -45.6 ps at u_front.alloc_index_q[3]$_DFF_P_/D
  FAIL  SS func hold -20.1 ps at seq_tdata[230]
  FAIL  FF func hold -10.5 ps at fe_lookup_result_valid

(and the same holds in shift mode). Clock arrivals at SS, read flat:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14

   * - Level
     - Sinks
     - Min (ps)
     - Max (ps)
     - Mean (ps)
   * - hwc (own registers)
     - 11,573
     - 428.5
     - 474.4
     - 453.8
   * - u_slice0
     - 8,551
     - 546.4
     - 568.8
     - 559.6
   * - u_slice3
     - 8,551
     - 492.4
     - 514.8
     - 505.6
   * - block
     - 45,777
     - 428.5
     - 568.8
     - 511.5

Two causes show. The constraints anchor every port budget to the register nearest the mean
arrival of all registers in the session, and flat that mean takes in the slices' 34,204
clock sinks, 58 ps after the top's own. And the slices' taps were padded by the placement's wire
estimate, so the copies, 10 ps apart then, are 54 ps apart routed, and all four lie 50 to 105 ps
after the top's registers, which the tree stage had estimated at 553 ps where routing gives 454.
The level-by-level reading passes (the top's sign-off reads +8.0 ps hold at FF). The fix is open:
the slice taps should be padded and aimed on routed wires, and the ports' reference in a flat
session should stay the top's own registers.

Port reference
--------------

The constraints set every port budget against the register nearest the mean clock arrival of
the registers in the session, chosen when the constraints are read. The top's sign-off sees the
slice copies as macros, so its mean is that of the top's own registers. Read flat, the copies'
34,204 registers join the mean and the reference moves into a slice. At SS it became
``u_slice2/u_tracker.g_entry[63].u_entry.dropped`` at 512.3 ps late, 57.7 ps after the register
that the top's session takes, and at FF a ``u_slice3`` register 28.6 ps later. The budgets then
meant something else flat than at sign-off, and that alone turned the three port paths above
negative.

We left the constraints as they are. The check now times the top alone first, at the same
corner and mode (``tests/flat/top_reference.tcl``), and records the register that the
constraints took there for each clock. The flat session reads a copy of the constraints in which
each ``at_mean_arrival`` call gives that register as ``-reference_pin``. Every other line reads
as written. The register is kept, not only its latency, because the timer gives port paths the
reconvergence credit of the clock path that they share with it (51.6 ps on the
``seq_tdata[230]`` hold path at SS), and a plain latency would lose that. The flat session checks
that each budgeted port counts from that register and that its clock arrives as in the top's
session.

.. list-table:: Reference registers
   :header-rows: 1
   :widths: 8 10 46 12 12 12

   * - Corner
     - Clock
     - Register (clock pin), top alone
     - Early (ps)
     - Late (ps)
     - Flat, late
   * - SS
     - clk_core
     - ``u_delivery.u_stream_output.g_pins[3].data[16]``
     - 389.1
     - 454.6
     - 454.6
   * - SS
     - clk_reg
     - ``u_reg_port.wdata_q[13]``
     - 68.9
     - 83.7
     - 83.7
   * - FF
     - clk_core
     - ``u_delivery.u_reorder_buffer.out_data[78]``
     - 253.1
     - 291.5
     - 291.5
   * - FF
     - clk_reg
     - ``u_reg_port.wdata_q[13]``
     - 41.7
     - 49.9
     - 49.9

The same registers serve both modes. They count 898 ``clk_core`` ports and 85 ``clk_reg`` ports
(83 in shift mode), and the flat arrival is 0.00 ps from the top's session in every run. The
``clk_reg`` register was already the same flat, since that clock has no sink in the slices. As a
cross-check outside the check, OpenROAD's timer on the same top-alone inputs, where the
constraints' helper takes its other branch, chose
``u_delivery.u_stream_output.g_entry[5].entry[159]`` at SS, whose mean of early and late lies
0.02 ps from the register above (421.89 against 421.87 ps).

Results
~~~~~~~

Both runs read the top's database of 2026-12-21 00:59:02 (``944b90a38629``) and the slice's of
2026-12-20 23:26:16 (``a7f26b8b3bb8``) with its views of 23:26:25, in ``build/flat_ref``. The
"before" runs are the check as committed before the change, which give the figures of Run on the
rebuilt top line for line. Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Corner
     - Mode
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - SS
     - func
     - **-45.6**
     - +9.2
     - **-20.1**
     - +20.9
   * - SS
     - shift
     - +4,239.8
     - +4,297.5
     - **-20.1**
     - +20.9
   * - FF
     - func
     - +139.2
     - +167.9
     - **-10.5**
     - +8.7
   * - FF
     - shift
     - +4,550.5
     - +4,579.1
     - **-10.5**
     - +8.7

Nothing fails flat now. The worst setup and hold are the paths between registers, which did not
move (+9.2 ps setup at SS into a reorder-buffer SRAM, +8.7 ps hold at FF into a stream-output
scan input). The three paths that failed read +12.1 ps (``fe_alloc_data[33]``, SS setup),
+89.2 ps (``seq_tdata[230]``, SS hold) and +34.8 ps (``fe_lookup_result_valid``, FF hold). The
top alone, in the same session that gives the reference, reads the same worst slacks to the
tenth of a ps in every corner and mode, except the setup of ``scan_out[0]``, which starts in
``u_slice0`` and reads 2.2 ps worse by the slice's view than flat (+25.1 against +27.3 ps in
functional mode at SS).

The tightest port paths, functional mode (the hold paths read the same in shift mode):

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 8 30 16

   * - Corner
     - Check
     - Path
     - Slack
     - Clock and data (ps)
     - Margin set by
   * - SS
     - setup
     - ``fe_alloc_data[33]`` to ``u_front.alloc_index_q[3]``
     - +12.1
     - reference late 454.6 with the 375 budget, data 319.1, capture clock 372.7 early
     - the data path: ten hold buffers give 241.3 of the 319.1, and hold on the same path at FF
       is +82.5
   * - SS
     - setup
     - ``u_slice0`` ``fe_tag1[8]`` to ``scan_out[0]``
     - +27.3
     - launch clock 564.3 late, data 189.5, reference early 389.1 with the 416 budget
     - the slice taps: the same path reads +39.1, +60.0 and +80.1 from ``u_slice1`` to
       ``u_slice3``
   * - SS
     - hold
     - ``axi_rdata[244]`` to ``u_delivery.u_reorder_buffer.port_data[244]``
     - +33.5
     - reference early 389.1, data 118.4, capture clock 461.2 late
     - the port register's own arrival, 6.6 after the reference's late arrival
   * - FF
     - hold
     - ``reg_wdata[17]`` to ``u_reg_port.wdata_q[17]``
     - +10.8
     - reference early 41.7, data 30.9, capture clock 49.5 late
     - the port register's own arrival and a short data path, on ``clk_reg``
   * - FF
     - hold
     - ``axi_rdata[197]`` to ``u_delivery.u_reorder_buffer.port_data[197]``
     - +16.4
     - reference early 253.1, data 78.0, capture clock 301.5 late
     - the port register's own arrival, 10.0 after the reference's late arrival
   * - FF
     - hold
     - ``u_delivery.u_stream_output.g_pins[7].data[1]`` to ``seq_tdata[225]``
     - +31.1
     - launch clock 250.4 early, data 67.3, reference late 291.5, 12.9 of reconvergence credit
     - the port register's own arrival

The slice taps reach the port paths only where a slice register starts or ends one. The worst
of these are the slices' scan chains (``scan_in`` and ``scan_out``), and the taps' 54 ps spread
shows there as 52.8 ps between the ``u_slice0`` and ``u_slice3`` scan output paths at SS. The
other tight paths begin or end at the top's own port registers.

Open and unchecked, port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top-alone session reads the flow's ECO SPEF, as the flat run does. The top's sign-off
  extracts its own, and the register that it takes there was not compared by the check.
- The 0.5 ps bound on the reference's flat arrival is our choice. Every run read 0.00 ps.
- The reference register rests on the slice's timing views of the same build. The check
  compares the slice's pins against the top's abstract, but not the views' dates against the
  slice's database (they are recorded in the reference file).
- TT was not run with the change.

Rebuilt top with the clock trunk of our own
-------------------------------------------

``make flat-timing`` on the top rebuilt with the clock trunk of *Top clock trunk* (RTL of
``aa807ae``, the flow of the commit that sets the ECO stage's setup margin, ECO stage +1.7 ps
setup and +8.1 ps hold) and the signed-off slice, TT included, ended with ``failures 0`` in
every run. Worst slack in ps, from ``build/own_checks/flat/<corner>_<mode>.txt``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner, mode
     - Setup, registers
     - Setup, inputs
     - Setup, outputs
     - Hold, registers
     - Hold, inputs
     - Hold, outputs
   * - SS func
     - +2.3
     - +20.6
     - +4.9
     - +23.8
     - +16.9
     - +32.0
   * - FF func
     - +315.0
     - +174.6
     - +149.4
     - +8.2
     - +10.2
     - +24.3

Shift mode gives the same hold figures and setup margins of several microseconds. The worst
setup path runs from the reorder tracker into a reorder-buffer SRAM's write data, and the worst
hold path is a scan step inside the output queue. The slices' clock pins lie within 12 ps of
each other at SS and 2 ps at FF, so the slice scan outputs no longer differ by the taps' spread.

On the layout before the ECO stage's setup margin (flow -0.4 ps), the same check failed on one
output path, ``seq_tuser[4]`` at -25.1 ps at SS, which the flow's own reading of the port
budgets did not show. The flow's session has both corners loaded when its constraints choose the
reference register, where the check and sign-off have one, which is the likely cause; it was
not traced further. The layout above passes it at +4.9 ps for the outputs.

SRAM gates ahead of their registers
-----------------------------------

``make flat-timing`` on the top of ``10f499e`` (the SRAMs on copies of their gates, 80 ps ahead
of the registers at SS; ECO stage +7.0 ps setup and +8.2 ps hold) with the slice as signed off
ended with ``failures 0`` in every corner and mode. Worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner, mode
     - Setup, registers
     - Setup, inputs
     - Setup, outputs
     - Hold, registers
     - Hold, inputs
     - Hold, outputs
   * - SS func
     - +31.5
     - +7.6
     - +27.5
     - +23.8
     - +25.8
     - +41.0
   * - FF func
     - +310.5
     - +163.6
     - +172.9
     - +8.3
     - +17.1
     - +29.0

The worst setup path is now ``seq_tready`` into a pin gate of the stream output. The write
data into the reorder buffer's SRAMs, which set the registers' figure before, has moved off the
list with the SRAMs clocked earlier. Shift mode gives the same hold figures (+8.3 ps at FF, a
scan step inside the output queue).

B0
--

``make flat-timing-b0`` (``make flat-timing REV=b0``) reads B0 flat with four copies of the B0
slice, and takes the port references from a session of B0 alone with the B0 slice's views
(``build/hwc_slice_b0/views``, of 17:09:37). It read the ECO databases listed in *Own checks on
B0* (Layout read): B0's ``8_eco.odb`` of 2026-12-21 17:30:52 (``e0304aeb784d``) and the B0
slice's of 17:09:06 (``7972c7a072dd``), with their SPEF. SS and FF in both modes ended with
``failures 0``, in 1 min 55 s on four threads. All 245 slice pins in B0's abstract match the B0
slice's database, every loaded driver has parasitics, and no endpoint is unconstrained.

For comparison the same check ran on A0 from the main build of the same hour (top
``12493a0c8b24`` of 17:15:30, slice ``a7f26b8b3bb8``), with ``failures 0`` as well. Worst slack
in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - B0, setup at SS
     - B0, hold at FF
     - A0, setup at SS
     - A0, hold at FF
   * - func
     - +9.8
     - +9.2
     - +9.4
     - +3.9
   * - shift
     - +4,269.2
     - +9.2
     - +4,238.8
     - +3.9

B0's worst setup path at SS is an output, from the stream output's pin register
``g_pins[7].data[7]`` to ``seq_tdata[231]``; the worst input path, ``seq_tready`` into the stream
output, reads +11.6 ps and the worst path between registers +26.2 ps. The worst hold path at FF
is a scan step inside the output queue, from ``middle_entry[28]`` into ``g_entry[1].entry[31]``
(+9.2 ps), with the register port's ``reg_addr[3]`` input next at +9.3 ps. Inside the copies,
setup at SS reads +44.9 to +88.0 ps, the worst at the slices' scan inputs, and hold at FF
+10.3 ps in every copy. B0 alone in the reference session reads the same worst setup and hold as
flat, to the tenth of a ps.

.. list-table:: Reference registers of B0 (flat arrival 0.00 ps from B0's own session in every run)
   :header-rows: 1
   :widths: 10 12 50 14 14

   * - Corner
     - Clock
     - Register (clock pin), B0 alone
     - Early (ps)
     - Late (ps)
   * - SS
     - clk_core
     - ``u_delivery.u_reorder_buffer.g_bank[0].entry_data_0[25]``
     - 489.8
     - 568.4
   * - SS
     - clk_reg
     - ``u_reg_port.reg_rdata[28]``
     - 92.1
     - 111.6
   * - FF
     - clk_core
     - ``u_delivery.u_offset_table.assembly[518]``
     - 305.5
     - 351.3
   * - FF
     - clk_reg
     - ``u_reg_port.reg_rdata[28]``
     - 52.6
     - 62.9

Flat at SS, in functional mode, B0's own registers and SRAMs take the clock at 486.2 to
596.7 ps (mean 567.5 ps) and the copies' registers at 561.8 to 594.8 ps, each copy spread over
18.5 ps (A0: 495.1 to 605.9 ps, and 22.4 ps in each copy).

The later B0 build of 19:21 (*Own checks on B0*, Clock report) also passes flat, at +8.8 ps
setup at SS and +8.3 ps hold at FF in both modes.

``make test-flat-timing-b0``, run with ``FLAT_DIR=build/own_checks_b0/flat_cases`` so as to
keep the results above, read the B0 build that followed (``8_eco.odb`` of 17:48:55,
``34387af0f061``, with the ECO stage's inverter sizing of ``460381e``) and the same B0 slice.
Each of the three bad inputs failed as the target requires::

  FAIL  SS func reference clk_core u_slice2/u_tracker.g_entry[63].u_entry.dropped$_DFF_P_/CLK
        for 898 ports, 502.5 ps early and 579.6 ps late, 12.46 ps from the top's session
  FAIL  SS func setup u_slice2 -840.3 ps at u_slice2/u_tracker.g_entry[116].u_entry.tag[21]$_DFF_P_/D
  FAIL  SS func input build/own_checks_b0/flat_cases/cases/none.spef is missing or empty

The B0 run of 17:38 began two minutes after the main build had started B0's next build. Its
ECO files did not change while they were read (the check compares their size and date before
and after), and the idle power check copied files of the same sha256 at 17:41. The check's note
of a rebuild under way was missing from that run, because ``find`` did not enter a build folder
that is a symbolic link; it does now.

B0 on the ECO stage of ``58cd95d``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-b0`` read the B0 build of ``58cd95d`` (``8_eco.odb`` of 19:39:12,
``0eccd68f8fe7``), whose ECO stage split two clock buffers of the stream output's pin gates, and
the same B0 slice. SS and FF in both modes end with ``failures 0``::

  pass  SS func setup +9.0 ps at seq_tdata[231]
  pass  SS shift setup +4268.4 ps at u_reg_port.wdata_q[0]$_DFF_P_/SI
  pass  FF func hold +3.6 ps at u_delivery.u_stream_output.g_pins[0].data[31]$_DFF_P_/D
  pass  FF shift hold +3.6 ps at u_delivery.u_stream_output.g_pins[0].data[31]$_DFF_P_/D

Hold at FF is 5.6 ps less than on the build of 17:31, on the registers behind a split buffer,
which now take their clock earlier than the ECO stage's hold repair saw.

B0 on the ECO stage of ``d5bb92e``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-b0`` read the B0 build of ``d5bb92e`` (``8_eco.odb`` of 2026-12-22 02:56:31,
``855e81413027``), whose ECO stage moves three port-register leaves and repairs hold once more
on the routed wires, and the same B0 slice. SS and FF in both modes end with ``failures 0``::

  pass  SS func setup +10.5 ps at seq_tdata[231]
  pass  SS shift setup +4269.7 ps at u_reg_port.wdata_q[0]$_DFF_P_/SI
  pass  FF func hold +9.3 ps at u_reg_port.addr_q[3]$_DFF_P_/D
  pass  FF shift hold +9.3 ps at u_reg_port.addr_q[3]$_DFF_P_/D

The split buffers' registers are no longer the worst for hold: the routed round repaired them.
