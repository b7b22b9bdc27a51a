// Front end: request ports, hash, lookup skid buffer, dispatch to the slices and result collection.
module hwc_front
  import hwc_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    rst_n,          // synchronous, from the reset tree
  input  logic                                    rst_ports_n,    // reset copy beside the pins
  input  logic                                    test_mode,
  input  logic                                    ready,

  // ALLOCATION PORT
  input  logic                                    fe_alloc_valid,
  output logic                                    fe_alloc_ready,
  input  logic [63:0]                             fe_alloc_data,
  output logic                                    fe_alloc_result_valid,
  output logic [ALLOC_RESULT_BITS-1:0]            fe_alloc_result_data,

  // LOOKUP PORT
  input  logic                                    fe_lookup_valid,
  output logic                                    fe_lookup_ready,
  input  logic [63:0]                             fe_lookup_data,
  output logic                                    fe_lookup_result_valid,
  output logic [LOOKUP_RESULT_BITS-1:0]           fe_lookup_result_data,

  // SLICE SOUTH EDGES, SLICE S BANK B AT INDEX 2*S+B
  output logic [SLICES*BANKS-1:0]                 fe_op_valid,
  output logic [SLICES*BANKS-1:0]                 fe_op_lookup,
  output logic [SLICES*BANKS-1:0][SET_BITS-1:0]   fe_op_set,
  output logic [SLICES*BANKS-1:0][TAG_BITS-1:0]   fe_op_tag,
  output logic [SLICES*BANKS-1:0][10:0]           fe_op_context,
  input  logic [SLICES*BANKS-1:0]                 fe_result_valid,
  input  logic [SLICES*BANKS-1:0][1:0]            fe_result_status,
  input  logic [SLICES*BANKS-1:0][WAY_BITS-1:0]   fe_result_way,

  // INTERNAL OPERATIONS
  output logic [SLICES*BANKS-1:0]                 fe_claim,       // banks that front-end operations may take
  input  logic                                    int_starved,

  // DELIVERY
  input  logic                                    offset_write_headroom,
  output logic                                    unit_queue_valid,
  output logic [UNIT_BITS-1:0]                    unit_queue_number,
  output logic [OFFSET_BITS-1:0]                  unit_queue_count,
  input  logic                                    unit_free_valid,
  input  logic [UNIT_BITS-1:0]                    unit_free_number,

  // REGISTER FILE
  output logic [UNIT_BITS-1:0]                    open_units,
  output logic                                    event_full,
  output logic                                    event_busy,
  output logic                                    event_order
);

  // Slice input register to slice output register, in edges.
  localparam int SLICE_LATENCY = 4;
  localparam int TARGET_BITS   = 3;              // {slice, bank}
  localparam int ALLOC_LINE    = 1 + TARGET_BITS + SET_BITS + 3 + OFFSET_BITS + UNIT_BITS + 2;
  localparam int LOOKUP_LINE   = TARGET_BITS + SET_BITS;

  // PORT REGISTERS
  logic                      alloc_ready_q;
  logic                      lookup_ready_q;
  logic                      alloc_take;
  logic                      lookup_take;
  logic                      alloc_valid_q;
  logic                      lookup_valid_q;
  logic [9:0]                alloc_index_q;
  logic [TAG_BITS-1:0]       alloc_tag_q;
  logic [OFFSET_BITS-1:0]    alloc_offset_q;
  logic [UNIT_BITS-1:0]      alloc_unit_q;
  logic [UNIT_NUMBERS-1:0]   alloc_select_q;   // alloc_unit_q one-hot
  logic [UNIT_NUMBERS-1:0]   pin_select;
  logic [1:0]                alloc_kind_q;
  logic [9:0]                lookup_index_q;
  logic [TAG_BITS-1:0]       lookup_tag_q;

  // HASH
  logic [TARGET_BITS-1:0]    alloc_target;
  logic [TARGET_BITS-1:0]    port_lookup_target;

  // SKID AND DISPATCH
  logic                      skid_valid_q;
  logic [TARGET_BITS-1:0]    skid_target_q;
  logic [SET_BITS-1:0]       skid_set_q;
  logic [TAG_BITS-1:0]       skid_tag_q;
  logic                      alloc_to_bank;
  logic                      conflict;
  logic                      alloc_stall;
  logic                      alloc_leave;
  logic                      lookup_leave;
  logic                      lookup_go;
  logic [TARGET_BITS-1:0]    lookup_target;
  logic [SET_BITS-1:0]       lookup_set;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic                      alloc_ready_d;
  logic                      lookup_ready_d;

  // UNIT TABLE
  logic                      unit_dispatch;
  logic [2:0]                unit_status;
  logic                      table_result_valid;
  logic                      table_result_placed;

  // RESULTS
  logic                      alloc_out_valid;
  logic [ALLOC_LINE-1:0]     alloc_out;
  logic                      alloc_out_dispatched;
  logic [TARGET_BITS-1:0]    alloc_out_target;
  logic [SET_BITS-1:0]       alloc_out_set;
  logic [2:0]                alloc_out_status;
  logic [OFFSET_BITS-1:0]    alloc_out_offset;
  logic [UNIT_BITS-1:0]      alloc_out_unit;
  logic [1:0]                alloc_out_kind;
  logic                      alloc_placed;
  logic [2:0]                alloc_status;
  logic [SLOT_BITS-1:0]      alloc_slot;
  logic                      lookup_out_valid;
  logic [LOOKUP_LINE-1:0]    lookup_out;
  logic [TARGET_BITS-1:0]    lookup_out_target;
  logic [SET_BITS-1:0]       lookup_out_set;
  logic                      lookup_hit;
  logic                      alloc_result_valid_q;
  logic [ALLOC_RESULT_BITS-1:0] alloc_result_q;
  logic                      lookup_result_valid_q;
  logic [LOOKUP_RESULT_BITS-1:0] lookup_result_q;

  logic                      clk_port;
  logic                      clk_alloc_data;
  logic                      clk_lookup_data;
  logic                      clk_control;
  logic                      clk_skid;
  logic                      clk_result;

  // PORT HANDSHAKE
  // The port registers reset one edge after the reset copies fall, so the copy beside the pins
  // closes the ports at the edge at which the copies take the reset. A request taken at that edge
  // is cleared from the port register with the rest of the front end.
  assign fe_alloc_ready  = alloc_ready_q & rst_ports_n;
  assign fe_lookup_ready = lookup_ready_q & rst_ports_n;
  assign alloc_take      = fe_alloc_valid & fe_alloc_ready;
  assign lookup_take     = fe_lookup_valid & fe_lookup_ready;

  // PORT REGISTERS
  hwc_clock_gate u_gate_port (
    .clk       (clk_core),
    .enable    (fe_alloc_valid | fe_lookup_valid | alloc_valid_q | lookup_valid_q | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_port)
  );

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      alloc_valid_q  <= 1'b0;
      lookup_valid_q <= 1'b0;
    end else begin
      alloc_valid_q  <= alloc_take | (alloc_valid_q & !alloc_leave);
      lookup_valid_q <= lookup_take | (lookup_valid_q & !lookup_leave);
    end
  end

  assign pin_select = UNIT_NUMBERS'(1) << fe_alloc_data[46:42];

  hwc_clock_gate u_gate_alloc_data (
    .clk       (clk_core),
    .enable    (alloc_take),
    .test_mode (test_mode),
    .gated_clk (clk_alloc_data)
  );

  // The hash and the unit's one-hot decode are taken on the way in, two gate levels behind the pins,
  // so the dispatch picks the unit's registered decision with one AND-OR level.
  always_ff @(posedge clk_alloc_data) begin
    alloc_index_q  <= lba_index(fe_alloc_data[35:0]);
    alloc_tag_q    <= fe_alloc_data[35:10];
    alloc_offset_q <= fe_alloc_data[41:36];
    alloc_unit_q   <= fe_alloc_data[46:42];
    alloc_select_q <= pin_select;
    alloc_kind_q   <= fe_alloc_data[49:48];
  end

  hwc_clock_gate u_gate_lookup_data (
    .clk       (clk_core),
    .enable    (lookup_take),
    .test_mode (test_mode),
    .gated_clk (clk_lookup_data)
  );

  always_ff @(posedge clk_lookup_data) begin
    lookup_index_q <= lba_index(fe_lookup_data[35:0]);
    lookup_tag_q   <= fe_lookup_data[35:10];
  end

  // SLICE BANK
  // index = {set, bank, slice}, while banks are numbered 2*slice+bank.
  assign alloc_target       = {alloc_index_q[1:0], alloc_index_q[2]};
  assign port_lookup_target = {lookup_index_q[1:0], lookup_index_q[2]};

  // SKID BUFFER
  // An allocation and a lookup on one bank in one cycle: the allocation goes, the lookup waits one
  // cycle in the skid buffer and then goes ahead of every later request. The test looks at the
  // allocation's kind and bank only, not at the unit table, to keep the table off this path.
  assign alloc_to_bank = alloc_valid_q & (alloc_kind_q == REQ_ALLOC);
  assign conflict      = lookup_valid_q & !skid_valid_q & alloc_to_bank & (alloc_target == port_lookup_target);
  assign alloc_stall   = skid_valid_q & alloc_to_bank & (alloc_target == skid_target_q);
  assign alloc_leave   = alloc_valid_q & !alloc_stall;
  assign lookup_leave  = lookup_valid_q & !skid_valid_q;
  assign lookup_go     = skid_valid_q | (lookup_valid_q & !conflict);
  assign lookup_target = skid_valid_q ? skid_target_q : port_lookup_target;
  assign lookup_set    = skid_valid_q ? skid_set_q : lookup_index_q[9:3];
  assign lookup_tag    = skid_valid_q ? skid_tag_q : lookup_tag_q;

  hwc_clock_gate u_gate_skid (
    .clk       (clk_core),
    .enable    (conflict),
    .test_mode (test_mode),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_target_q <= port_lookup_target;
    skid_set_q    <= lookup_index_q[9:3];
    skid_tag_q    <= lookup_tag_q;
  end

  // READYS
  // Both readys fall for the cycle after a conflict, since the skid buffer then holds a lookup that
  // may stall the next allocation. They also fall while an internal operation has waited too long.
  assign alloc_ready_d  = ready & !conflict & !int_starved & offset_write_headroom;
  assign lookup_ready_d = ready & !conflict & !int_starved;

  hwc_clock_gate u_gate_control (
    .clk       (clk_core),
    .enable    (conflict | skid_valid_q | (alloc_ready_d ^ alloc_ready_q) | (lookup_ready_d ^ lookup_ready_q) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      skid_valid_q   <= 1'b0;
      alloc_ready_q  <= 1'b0;
      lookup_ready_q <= 1'b0;
    end else begin
      skid_valid_q   <= conflict;
      alloc_ready_q  <= alloc_ready_d;
      lookup_ready_q <= lookup_ready_d;
    end
  end

  // UNIT TABLE
  assign table_result_valid  = alloc_result_valid_q & (alloc_result_q[28:27] == REQ_ALLOC) &
                               ((alloc_result_q[15:13] == RESULT_OK) | (alloc_result_q[15:13] == RESULT_FULL));
  assign table_result_placed = alloc_result_q[15:13] == RESULT_OK;

  hwc_unit_table u_unit_table (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .pin_valid         (fe_alloc_valid),
    .pin_offset        (fe_alloc_data[41:36]),
    .take_pin          (alloc_ready_q),
    .request_valid     (alloc_valid_q),
    .request_leave     (alloc_leave),
    .request_kind      (alloc_kind_q),
    .request_unit      (alloc_unit_q),
    .request_select    (alloc_select_q),
    .request_offset    (alloc_offset_q),
    .request_dispatch  (unit_dispatch),
    .request_status    (unit_status),
    .result_valid      (table_result_valid),
    .result_placed     (table_result_placed),
    .result_unit       (alloc_result_q[26:22]),
    .result_offset     (alloc_result_q[21:16]),
    .unit_queue_valid  (unit_queue_valid),
    .unit_queue_number (unit_queue_number),
    .unit_queue_count  (unit_queue_count),
    .unit_free_valid   (unit_free_valid),
    .unit_free_number  (unit_free_number),
    .open_units        (open_units)
  );

  // DISPATCH
  // fe_claim leaves out the unit table's answer, so an internal operation never waits on it.
  always_comb begin
    for (int index = 0; index < SLICES * BANKS; index++) begin
      logic alloc_here;
      logic lookup_here;

      alloc_here  = alloc_to_bank & !alloc_stall & (alloc_target == TARGET_BITS'(index));
      lookup_here = lookup_go & (lookup_target == TARGET_BITS'(index));

      fe_claim[index]      = alloc_here | lookup_here;
      fe_op_valid[index]   = (alloc_here & unit_dispatch) | lookup_here;
      fe_op_lookup[index]  = lookup_here;
      fe_op_set[index]     = lookup_here ? lookup_set : alloc_index_q[9:3];
      fe_op_tag[index]     = lookup_here ? lookup_tag : alloc_tag_q;
      fe_op_context[index] = {alloc_unit_q, alloc_offset_q};
    end
  end

  // DELAY LINES
  // Every request of a port takes the line, sent to a slice or not, so results keep port order.
  hwc_delay_line #(
    .WIDTH (ALLOC_LINE),
    .DEPTH (SLICE_LATENCY + 1)
  ) u_alloc_line (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (alloc_leave),
    .in_data   ({alloc_to_bank & unit_dispatch, alloc_target, alloc_index_q[9:3], unit_status,
                 alloc_offset_q, alloc_unit_q, alloc_kind_q}),
    .out_valid (alloc_out_valid),
    .out_data  (alloc_out)
  );

  hwc_delay_line #(
    .WIDTH (LOOKUP_LINE),
    .DEPTH (SLICE_LATENCY + 1)
  ) u_lookup_line (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (lookup_go),
    .in_data   ({lookup_target, lookup_set}),
    .out_valid (lookup_out_valid),
    .out_data  (lookup_out)
  );

  // RESULT COLLECTION
  assign {alloc_out_dispatched, alloc_out_target, alloc_out_set, alloc_out_status,
          alloc_out_offset, alloc_out_unit, alloc_out_kind} = alloc_out;
  assign alloc_placed = alloc_out_dispatched & (fe_result_status[alloc_out_target] == DIR_DONE);
  assign alloc_slot   = alloc_placed ? {alloc_out_target, alloc_out_set, fe_result_way[alloc_out_target]} : '0;

  always_comb begin
    alloc_status = alloc_out_status;
    if (alloc_out_dispatched) begin
      alloc_status = alloc_placed ? RESULT_OK : RESULT_FULL;
    end
  end

  assign {lookup_out_target, lookup_out_set} = lookup_out;
  assign lookup_hit = fe_result_status[lookup_out_target] == DIR_DONE;

  hwc_clock_gate u_gate_result (
    .clk       (clk_core),
    .enable    (alloc_out_valid | lookup_out_valid | alloc_result_valid_q | lookup_result_valid_q | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (!rst_n) begin
      alloc_result_valid_q  <= 1'b0;
      alloc_result_q        <= '0;
      lookup_result_valid_q <= 1'b0;
      lookup_result_q       <= '0;
    end else begin
      alloc_result_valid_q  <= alloc_out_valid;
      alloc_result_q        <= {3'b000, alloc_out_kind, alloc_out_unit, alloc_out_offset, alloc_status, alloc_slot};
      lookup_result_valid_q <= lookup_out_valid;
      lookup_result_q       <= {lookup_hit, 2'b00,
                                lookup_hit ? {lookup_out_target, lookup_out_set, fe_result_way[lookup_out_target]} : SLOT_BITS'(0)};
    end
  end

  assign fe_alloc_result_valid  = alloc_result_valid_q & rst_ports_n;
  assign fe_alloc_result_data   = alloc_result_q;
  assign fe_lookup_result_valid = lookup_result_valid_q & rst_ports_n;
  assign fe_lookup_result_data  = lookup_result_q;

  // COUNTER EVENTS
  assign event_full  = alloc_result_valid_q & (alloc_result_q[15:13] == RESULT_FULL);
  assign event_busy  = alloc_result_valid_q & (alloc_result_q[15:13] == RESULT_BUSY);
  assign event_order = alloc_result_valid_q & (alloc_result_q[15:13] == RESULT_ORDER);

`ifndef SYNTHESIS
  // The assertions below start once the reset has acted: a start from any state, such as a
  // gate-level run from all ones, is judged only after its reset.
  logic assertions_armed;
  initial assertions_armed = 1'b0;
  always @(posedge clk_core or negedge rst_n) if (!rst_n) assertions_armed <= 1'b1;

  // INVARIANTS
  // A request held in a port register always leaves in the next cycle, so the port never takes a
  // new one over it. A slice answers every operation sent to it on the cycle its line entry is due.
  port_holds_only_when_closed: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    (alloc_valid_q & !alloc_leave) |-> !alloc_ready_q);
  lookup_holds_only_when_closed: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    (lookup_valid_q & !lookup_leave) |-> !lookup_ready_q);
  slice_answers_alloc: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    (alloc_out_valid & alloc_out_dispatched) |-> fe_result_valid[alloc_out_target]);
  slice_answers_lookup: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    lookup_out_valid |-> fe_result_valid[lookup_out_target]);
`endif

endmodule
