Timing models of the top against its layout
===========================================

The chip times the block by the top's timing models, ``hwc_slow.lib``,
``hwc_typical.lib`` and ``hwc_fast.lib``, which the views step writes from the
ECO database and SPEF, one corner a session, with the slice by its own view.
Sign-off does not judge them against the layout. We timed 25 ports of each
revision both ways with ``make model-ports`` (``tests/views/``) on the scripts
of ``78cd007``. Both revisions at three corners took 29 s on four threads.
*Integration notes* (Hand-off views, Timing models against the layout) gives
what is compared and why the tolerance is 5 ps.

What was compared
-----------------

- The layout side reads the ECO database, its SPEF and the slice's view of the
  corner, then the functional constraints without driving cells, with
  propagated clocks, as the views step does.
- The model side times a wrapper whose one instance is the model ``hwc``,
  under the same constraints. Both sides set the clock uncertainty to zero.
- Inputs give a setup figure (data delay from the pin, less the capture
  clock's latency, plus the library setup, worst over the port's endpoints)
  and a hold figure (capture latency plus library hold, less the data delay).
  Outputs give the late and the early arrival at the pin from registers, into
  10 fF. All are counted from the clock edge at ``clk_core`` or ``clk_reg``.

The ports, on ``clk_core`` but for the register port's on ``clk_reg``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Side
     - Inputs
     - Outputs
   * - West
     - ``axi_arready``, ``axi_rvalid``, ``axi_rdata[0]``
     - ``axi_arvalid``, ``axi_rready``, ``axi_araddr[12]``
   * - South
     - ``fe_alloc_valid``, ``fe_lookup_valid``, ``fe_lookup_data[5]``
     - ``fe_alloc_ready``, ``fe_lookup_result_valid``,
       ``fe_alloc_result_data[3]``
   * - East
     - ``seq_tready``, ``seq_credit_valid``, ``seq_credit_slot[3]``
     - ``seq_tvalid``, ``seq_credit_ready``, ``seq_tdata[100]``
   * - North
     - ``reg_req``, ``reg_write``, ``reg_addr[2]``, ``reg_wdata[7]``
     - ``reg_ack``, ``reg_rdata[5]``, ``reg_rdata[20]``

Databases read
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 16 28

   * - Revision
     - Database
     - Written
     - sha256, first 12
     - Models written
   * - A0
     - ``build/hwc/8_eco.odb``
     - 2026-12-21 17:15:30
     - ``12493a0c8b24``
     - 17:16:35 to 17:17:01
   * - B0
     - ``build/hwc_b0/8_eco.odb``
     - 2026-12-21 17:48:55
     - ``34387af0f061``
     - 17:50:09 to 17:50:37

B0's database and views were read once its rebuild had written its fast
model, and again after the ECO stage began to size up inverters on slew
(the figures here are from that second reading). Its slice is the B0 slice, by the views in ``build/hwc_slice_b0``.

B0's ECO stage changed at ``d5bb92e`` (*B0 outline*, Port registers' clock). ``make
model-ports NUM_THREADS=2`` ran again on that B0 (database of 2026-12-22 02:56:31, models of
02:57), without drivers only: every corner of both revisions passes with 0 failures, and B0's
largest differences are 0.76, 0.92 and 0.45 ps at SS, TT and FF. The figures below are from the
earlier reading.

Results
-------

Every revision and corner passes, 50 figures each::

  PASS model-ports hwc SS, 0 failures
  PASS model-ports hwc TT, 0 failures
  PASS model-ports hwc FF, 0 failures
  PASS model-ports hwc_b0 SS, 0 failures
  PASS model-ports hwc_b0 TT, 0 failures
  PASS model-ports hwc_b0 FF, 0 failures

The largest difference, model less layout, of each run, in ps. The second
column of each revision is the run with the constraints' ``BUFx4`` driver kept
on every input and on the clock ports on both sides
(``make model-ports PORTS_DRIVERS=1``), which the tolerance was derived from.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 20

   * - Corner
     - A0
     - A0, driven
     - B0
     - B0, driven
   * - SS
     - 0.51 (``fe_alloc_ready`` late)
     - 1.82 (``axi_rvalid`` setup)
     - 0.76 (``seq_tvalid`` late)
     - 1.70 (``axi_rvalid`` setup)
   * - TT
     - 0.95 (``fe_lookup_result_valid`` late)
     - 1.61 (``axi_rvalid`` setup)
     - 0.93 (``seq_tvalid`` late)
     - 2.11 (``axi_rvalid`` setup)
   * - FF
     - 0.48 (``axi_rready`` late)
     - 1.31 (``axi_rvalid`` setup)
     - 0.45 (``fe_alloc_ready`` late)
     - 2.08 (``axi_rvalid`` setup)

Without drivers the setup and hold figures agree within 0.01 ps, since the
model is read exactly at its first slew point, except ``fe_lookup_data[5]``
setup at TT and FF (0.09 to 0.12 ps, the model the more pessimistic). The
outputs differ by up to 0.95 ps. We take that to be the linear reading of the
load tables between the pin's own capacitance and 23 fF, since the inputs,
read at a table point, agree. A few rows of each revision (``build/views_check/REV/model_SS.txt``
and ``model_FF.txt`` hold all 50):

.. list-table:: A0, ps
   :header-rows: 1
   :widths: 22 10 11 11 8 11 11 8

   * - Port
     - Figure
     - SS layout
     - SS model
     - SS diff.
     - FF layout
     - FF model
     - FF diff.
   * - ``axi_rvalid``
     - setup
     - -163.26
     - -163.26
     - 0.00
     - -103.33
     - -103.33
     - 0.00
   * - ``fe_alloc_valid``
     - hold
     - 463.66
     - 463.66
     - 0.00
     - 274.81
     - 274.81
     - 0.00
   * - ``seq_tready``
     - setup
     - -252.54
     - -252.54
     - 0.00
     - -170.91
     - -170.91
     - 0.00
   * - ``axi_rready``
     - late
     - 951.48
     - 951.64
     - +0.16
     - 595.58
     - 596.06
     - +0.48
   * - ``fe_alloc_ready``
     - early
     - 692.81
     - 692.56
     - -0.25
     - 398.55
     - 398.44
     - -0.11
   * - ``seq_tvalid``
     - late
     - 784.31
     - 784.49
     - +0.18
     - 480.81
     - 481.07
     - +0.26
   * - ``reg_write``
     - setup
     - 58.00
     - 58.00
     - 0.00
     - 23.28
     - 23.28
     - 0.00
   * - ``reg_ack``
     - late
     - 232.22
     - 232.24
     - +0.02
     - 121.91
     - 121.96
     - +0.05

.. list-table:: B0, ps
   :header-rows: 1
   :widths: 22 10 11 11 8 11 11 8

   * - Port
     - Figure
     - SS layout
     - SS model
     - SS diff.
     - FF layout
     - FF model
     - FF diff.
   * - ``axi_rvalid``
     - setup
     - -172.90
     - -172.90
     - 0.00
     - -119.41
     - -119.41
     - 0.00
   * - ``fe_alloc_valid``
     - hold
     - 432.51
     - 432.51
     - 0.00
     - 258.68
     - 258.68
     - 0.00
   * - ``seq_tready``
     - setup
     - -226.41
     - -226.41
     - 0.00
     - -169.73
     - -169.73
     - 0.00
   * - ``axi_rready``
     - late
     - 895.78
     - 896.13
     - +0.35
     - 572.57
     - 572.72
     - +0.15
   * - ``fe_alloc_ready``
     - early
     - 696.37
     - 695.87
     - -0.50
     - 405.16
     - 405.09
     - -0.07
   * - ``seq_tvalid``
     - late
     - 759.09
     - 759.85
     - +0.76
     - 467.53
     - 467.65
     - +0.12
   * - ``reg_write``
     - setup
     - 41.69
     - 41.69
     - 0.00
     - 10.65
     - 10.65
     - 0.00
   * - ``reg_ack``
     - late
     - 261.52
     - 261.57
     - +0.05
     - 135.85
     - 135.93
     - +0.08

Derates in the model
--------------------

The model's setup and hold arcs carry the block's 5% derate, but its
clock-to-output arcs carry none. The wrapper reads the constraints' derates,
which fall on the model's delay arcs as they will in the chip, so the model's
figures above agree with the layout. Without them the outputs come out 5%
short and the inputs are unchanged (A0 at SS, from ``model_SS.txt``)::

  port                     side   direction kind      layout     model     diff       arc
  axi_arready              west   input     setup    -241.50   -241.50    +0.00   -241.50
  axi_arvalid              west   output    late      848.98    849.27    +0.29    808.83
  axi_arvalid              west   output    early     725.25    724.89    -0.36    763.05

The chip must therefore derate the block's clock-to-output arcs as its own
cells and must not derate the setup and hold arcs again. A derate left off
changes an output by 5.5 ps (A0's ``reg_ack`` early at FF) to 45 ps (A0's
``axi_rready`` late at SS). That is more than the tolerance on every listed
output, so a model that carried the derate in its delay arcs, or a wrapper
that left it off, fails the check.

Bad inputs
----------

``make test-model-ports`` passes: each case fails as it must, on its own port.

::

  FAIL  hwc SS setup east seq_tready layout -252.54 model -202.54 difference +50.00 ps (u_delivery.u_stream_output.g_pins[3].u_pins_gate.u_icg/ENA)
  FAIL model-ports hwc SS, 1 failures
  FAIL  hwc SS late reg_rdata[5] no clk_reg path to read
  FAIL  hwc SS early reg_rdata[5] no clk_reg path to read
  FAIL model-ports hwc SS, 2 failures
  FAIL  hwc SS port axi_rdata[256] is missing

The first is A0's slow model with the setup tables of ``seq_tready`` moved by
50 ps, the second the same model with every arc of ``reg_rdata[5]`` removed,
and the third a port list that names a bit beyond ``axi_rdata``. The first
two models are written into the build folder by
``tests/cases/views/alter_model.py``. Before B0's rebuild had written its
database, ``make model-ports-hwc_b0`` failed at every corner on the missing
database and model, as it must.

Not checked
-----------

- Only 25 of the block's ports. About 70 ports have no arc in the model
  (inputs that no cell reads, such as ``axi_rlast``, ``scan_en`` and the high
  bits of ``fe_lookup_data``, and constant outputs such as
  ``axi_araddr[8:0]``), and we did not check that the layout has no timed
  path at them either.
- Each figure at one point of the model's tables, zero slew and 10 fF, and
  at the ``BUFx4`` driver in the second run. A fault in the rest of a table
  would pass.
- The combinational arcs from ``rst_core_n`` to the front end's ready and
  valid outputs, the pulse-width and period arcs of the clock pins, the
  clock-tree arcs and the shift mode.
- On the register port at FF a derate left off a delay arc moves the figure
  by only 5.5 to 6.8 ps, just over the tolerance, so there the check is a weak
  detector of that fault. The core's outputs show it by 19.9 ps and more.
- The layout side loads the design as the views step does, with the slice
  by its view and the top's own SPEF. A fault that both share, such as a
  stale slice view, is not seen here; the block read flat is the own check
  for that (*Flat timing of the block*).
