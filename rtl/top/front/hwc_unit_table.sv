// Unit table: open and in-use state, offsets and commits of the 32 unit numbers.
module hwc_unit_table
  import hwc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // REQUEST ON THE PINS
  input  logic                   pin_valid,
  input  logic [OFFSET_BITS-1:0] pin_offset,
  input  logic                   take_pin,         // the port register loads from the pins next

  // REQUEST IN THE PORT REGISTER
  input  logic                   request_valid,
  input  logic                   request_leave,    // leaves the port register this cycle
  input  logic [1:0]             request_kind,
  input  logic [UNIT_BITS-1:0]   request_unit,
  input  logic [UNIT_NUMBERS-1:0] request_select,  // request_unit decoded one-hot
  input  logic [OFFSET_BITS-1:0] request_offset,
  output logic                   request_dispatch, // allocation goes to its slice
  output logic [2:0]             request_status,   // result of a request kept out of the slices

  // RESULTS OF DISPATCHED ALLOCATIONS
  input  logic                   result_valid,
  input  logic                   result_placed,
  input  logic [UNIT_BITS-1:0]   result_unit,
  input  logic [OFFSET_BITS-1:0] result_offset,

  // DELIVERY
  output logic                   unit_queue_valid,
  output logic [UNIT_BITS-1:0]   unit_queue_number,
  output logic [OFFSET_BITS-1:0] unit_queue_count,
  input  logic                   unit_free_valid,
  input  logic [UNIT_BITS-1:0]   unit_free_number,
  output logic [UNIT_BITS-1:0]   open_units
);

  // TABLE
  logic [UNIT_NUMBERS-1:0]                  in_use_q;
  logic [UNIT_NUMBERS-1:0]                  open_q;
  logic [UNIT_NUMBERS-1:0]                  pending_q;
  logic [UNIT_NUMBERS-1:0][OFFSET_BITS-1:0] next_q;
  logic [UNIT_NUMBERS-1:0][OFFSET_BITS-1:0] commits_q;
  logic [UNIT_NUMBERS-1:0]                  in_use_d;
  logic [UNIT_NUMBERS-1:0]                  open_d;
  logic [UNIT_NUMBERS-1:0]                  pending_d;
  logic [UNIT_NUMBERS-1:0][OFFSET_BITS-1:0] next_d;
  logic [UNIT_NUMBERS-1:0][OFFSET_BITS-1:0] commits_d;
  logic [UNIT_BITS-1:0]                     open_count_q;
  logic [UNIT_BITS-1:0]                     use_count_q;
  logic [UNIT_BITS-1:0]                     open_count_d;
  logic [UNIT_BITS-1:0]                     use_count_d;

  // ENTRY OF THE REQUEST
  logic                   entry_in_use;
  logic                   entry_open;
  logic                   entry_pending;
  logic [OFFSET_BITS-1:0] entry_next;
  logic [OFFSET_BITS-1:0] entry_commits;

  // CHECK
  logic                   is_alloc;
  logic                   is_commit;
  logic                   is_seal;
  logic                   limits_reached;
  logic                   alloc_busy;
  logic                   alloc_order;
  logic                   commit_ok;
  logic                   seal_ok;
  logic [OFFSET_BITS-1:0] commits_plus;
  logic                   do_alloc;
  logic                   do_open;
  logic                   do_commit;
  logic                   do_seal;
  logic                   complete;

  // DISPATCH DECISION FOR THE NEXT REQUEST
  logic [OFFSET_BITS-1:0]  candidate_offset;
  logic                    limits_next;
  logic [UNIT_NUMBERS-1:0] dispatch_d;
  logic [UNIT_NUMBERS-1:0] dispatch_q;      // the unit would take the request's offset
  logic                    clk_decision;

  // UPDATES FROM RESULTS AND FREES
  logic                   result_fills;
  logic [OFFSET_BITS-1:0] result_next;
  logic                   free_valid_q;
  logic [UNIT_BITS-1:0]   free_number_q;

  logic                   clk_table;

  // ENTRY READ
  // The port register holds the unit decoded one-hot, so the read is one AND-OR level deep.
  // Updates land on the edge that takes the next request, which therefore sees them without a bypass.
  always_comb begin
    entry_in_use  = 1'b0;
    entry_open    = 1'b0;
    entry_pending = 1'b0;
    entry_next    = '0;
    entry_commits = '0;
    for (int unit = 0; unit < UNIT_NUMBERS; unit++) begin
      entry_in_use  = entry_in_use | (request_select[unit] & in_use_q[unit]);
      entry_open    = entry_open | (request_select[unit] & open_q[unit]);
      entry_pending = entry_pending | (request_select[unit] & pending_q[unit]);
      entry_next    = entry_next | ({OFFSET_BITS{request_select[unit]}} & next_q[unit]);
      entry_commits = entry_commits | ({OFFSET_BITS{request_select[unit]}} & commits_q[unit]);
    end
  end

  // CHECK
  assign is_alloc  = request_kind == REQ_ALLOC;
  assign is_commit = request_kind == REQ_COMMIT;
  assign is_seal   = request_kind == REQ_SEAL;

  // A free number opens only at offset 0 and within the limits; otherwise it answers BUSY.
  assign limits_reached = (open_count_q >= UNIT_BITS'(OPEN_UNITS)) | (use_count_q >= UNIT_BITS'(UNITS_IN_USE));
  assign alloc_busy     = entry_in_use ? !entry_open : ((request_offset != '0) | limits_reached);
  assign alloc_order    = (request_offset != entry_next) | entry_pending;
  assign commit_ok      = entry_in_use & (entry_commits != entry_next);
  assign seal_ok        = entry_open & !entry_pending;
  assign commits_plus   = entry_commits + 1'b1;

  // Each unit's part of the decision comes registered from the cycle before, so only the
  // request's own unit is picked here.
  assign request_dispatch = is_alloc & (|(request_select & dispatch_q));

  always_comb begin
    request_status = RESULT_ORDER;
    if (is_alloc & alloc_busy) begin
      request_status = RESULT_BUSY;
    end
    if ((is_commit & commit_ok) | (is_seal & seal_ok)) begin
      request_status = RESULT_OK;
    end
  end

  assign do_alloc  = request_leave & request_dispatch;
  assign do_open   = do_alloc & !entry_in_use;
  assign do_commit = request_leave & is_commit & commit_ok;
  assign do_seal   = request_leave & is_seal & seal_ok;

  // A unit is complete once every allocated offset is committed and no more can be allocated.
  assign complete = (do_commit & !entry_open & (commits_plus == entry_next)) |
                    (do_seal & (entry_commits == entry_next));

  // RESULT UPDATE
  assign result_next  = result_offset + 1'b1;
  assign result_fills = result_valid & result_placed & (result_next == OFFSET_BITS'(UNIT_SECTORS));

  // NEXT STATE
  // Requests, results and frees of one cycle never write the same field of one unit: a unit with a
  // result outstanding refuses allocations and seals, and only a walked unit is freed.
  always_comb begin
    for (int unit = 0; unit < UNIT_NUMBERS; unit++) begin
      logic by_request;
      logic by_result;
      logic by_free;

      by_request = request_select[unit];
      by_result  = result_valid & (result_unit == UNIT_BITS'(unit));
      by_free    = free_valid_q & (free_number_q == UNIT_BITS'(unit));

      in_use_d[unit]  = in_use_q[unit];
      open_d[unit]    = open_q[unit];
      pending_d[unit] = pending_q[unit];
      next_d[unit]    = next_q[unit];
      commits_d[unit] = commits_q[unit];

      if (do_open & by_request) begin
        in_use_d[unit] = 1'b1;
        open_d[unit]   = 1'b1;
      end
      if ((do_seal & by_request) | (result_fills & by_result)) begin
        open_d[unit] = 1'b0;
      end
      if (do_alloc & by_request) begin
        pending_d[unit] = 1'b1;
      end
      if (by_result) begin
        pending_d[unit] = 1'b0;
      end
      if (by_result & result_placed) begin
        next_d[unit] = result_next;
      end
      if (do_commit & by_request) begin
        commits_d[unit] = commits_plus;
      end
      if (by_free) begin
        in_use_d[unit]  = 1'b0;
        open_d[unit]    = 1'b0;
        pending_d[unit] = 1'b0;
        next_d[unit]    = '0;
        commits_d[unit] = '0;
      end
    end
  end

  // COUNTS
  // The stepped counts are formed ahead, so the late request terms only select one.
  always_comb begin
    open_count_d = open_count_q;
    case ({do_open, do_seal, result_fills})
      3'b100: begin
        open_count_d = open_count_q + 1'b1;
      end
      3'b010, 3'b001, 3'b111: begin
        open_count_d = open_count_q - 1'b1;
      end
      3'b011: begin
        open_count_d = open_count_q - UNIT_BITS'(2);
      end
      default: begin
        open_count_d = open_count_q;
      end
    endcase
  end

  always_comb begin
    use_count_d = use_count_q;
    if (do_open & !free_valid_q) begin
      use_count_d = use_count_q + 1'b1;
    end
    if (!do_open & free_valid_q) begin
      use_count_d = use_count_q - 1'b1;
    end
  end

  // TABLE REGISTERS
  hwc_clock_gate u_gate_table (
    .clk       (clk_core),
    .enable    (request_valid | result_valid | unit_free_valid | free_valid_q | unit_queue_valid | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_table)
  );

  always_ff @(posedge clk_table) begin
    if (!rst_n) begin
      in_use_q         <= '0;
      open_q           <= '0;
      pending_q        <= '0;
      next_q           <= '0;
      commits_q        <= '0;
      open_count_q     <= '0;
      use_count_q      <= '0;
      free_valid_q     <= 1'b0;
      free_number_q    <= '0;
      unit_queue_valid <= 1'b0;
    end else begin
      in_use_q         <= in_use_d;
      open_q           <= open_d;
      pending_q        <= pending_d;
      next_q           <= next_d;
      commits_q        <= commits_d;
      open_count_q     <= open_count_d;
      use_count_q      <= use_count_d;
      free_valid_q     <= unit_free_valid;
      free_number_q    <= unit_free_number;
      unit_queue_valid <= complete;
    end
  end

  // The number and count go out with every checked request and matter only beside the pulse.
  always_ff @(posedge clk_table) begin
    unit_queue_number <= request_unit;
    unit_queue_count  <= entry_next;
  end

  assign open_units = open_count_q;

  // DISPATCH DECISION
  // fe_op_valid must reach the slices early, so each unit's check of an allocation is made one
  // cycle ahead, on the offset at the pins (or on the held request's while the port is closed),
  // against the table and counts as the next edge leaves them. Only the offset compare follows
  // the pins; the unit's pick waits for the port register. A free number has next offset 0, so
  // the offset compare also covers the opening allocation.
  assign candidate_offset = take_pin ? pin_offset : request_offset;
  assign limits_next      = (open_count_d >= UNIT_BITS'(OPEN_UNITS)) | (use_count_d >= UNIT_BITS'(UNITS_IN_USE));

  always_comb begin
    for (int unit = 0; unit < UNIT_NUMBERS; unit++) begin
      dispatch_d[unit] = (next_d[unit] == candidate_offset) &
                         (in_use_d[unit] ? (open_d[unit] & !pending_d[unit]) : !limits_next);
    end
  end

  hwc_clock_gate u_gate_decision (
    .clk       (clk_core),
    .enable    (pin_valid | request_valid | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_decision)
  );

  always_ff @(posedge clk_decision) begin
    if (!rst_n) begin
      dispatch_q <= '0;
    end else begin
      dispatch_q <= dispatch_d;
    end
  end

`ifndef SYNTHESIS
  // The assertions below start once the reset has acted: a start from any state, such as a
  // gate-level run from all ones, is judged only after its reset.
  logic assertions_armed;
  initial assertions_armed = 1'b0;
  always @(posedge clk_core or negedge rst_n) if (!rst_n) assertions_armed <= 1'b1;

  // The decision taken ahead agrees with the table's own check of the request.
  dispatch_matches_check: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    request_valid |-> (request_dispatch == (is_alloc & !alloc_busy & !alloc_order)));
`endif

endmodule
