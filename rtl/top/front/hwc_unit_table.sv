// Unit table: open and in-use state, offsets and commits of the 32 unit numbers.
module hwc_unit_table
  import hwc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // ENTRY READ FOR THE NEXT REQUEST
  input  logic                   pin_valid,
  input  logic [UNIT_BITS-1:0]   pin_unit,
  input  logic                   take_pin,         // the port register loads from the pins next

  // REQUEST IN THE PORT REGISTER
  input  logic                   request_valid,
  input  logic                   request_leave,    // leaves the port register this cycle
  input  logic [1:0]             request_kind,
  input  logic [UNIT_BITS-1:0]   request_unit,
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
  logic                   entry_in_use_q;
  logic                   entry_open_q;
  logic                   entry_pending_q;
  logic [OFFSET_BITS-1:0] entry_next_q;
  logic [OFFSET_BITS-1:0] entry_commits_q;
  logic [UNIT_BITS-1:0]   read_unit;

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

  // UPDATES FROM RESULTS AND FREES
  logic                   result_fills;
  logic [OFFSET_BITS-1:0] result_next;
  logic                   free_valid_q;
  logic [UNIT_BITS-1:0]   free_number_q;

  logic                   clk_entry;
  logic                   clk_table;

  // CHECK
  assign is_alloc  = request_kind == REQ_ALLOC;
  assign is_commit = request_kind == REQ_COMMIT;
  assign is_seal   = request_kind == REQ_SEAL;

  // A free number opens only at offset 0 and within the limits; otherwise it answers BUSY.
  assign limits_reached = (open_count_q >= UNIT_BITS'(OPEN_UNITS)) | (use_count_q >= UNIT_BITS'(UNITS_IN_USE));
  assign alloc_busy     = entry_in_use_q ? !entry_open_q : ((request_offset != '0) | limits_reached);
  assign alloc_order    = (request_offset != entry_next_q) | entry_pending_q;
  assign commit_ok      = entry_in_use_q & (entry_commits_q != entry_next_q);
  assign seal_ok        = entry_open_q & !entry_pending_q;
  assign commits_plus   = entry_commits_q + 1'b1;

  assign request_dispatch = is_alloc & !alloc_busy & !alloc_order;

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
  assign do_open   = do_alloc & !entry_in_use_q;
  assign do_commit = request_leave & is_commit & commit_ok;
  assign do_seal   = request_leave & is_seal & seal_ok;

  // A unit is complete once every allocated offset is committed and no more can be allocated.
  assign complete = (do_commit & !entry_open_q & (commits_plus == entry_next_q)) |
                    (do_seal & (entry_commits_q == entry_next_q));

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

      by_request = request_unit == UNIT_BITS'(unit);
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

  assign open_count_d = open_count_q + UNIT_BITS'(do_open) - UNIT_BITS'(do_seal) - UNIT_BITS'(result_fills);
  assign use_count_d  = use_count_q + UNIT_BITS'(do_open) - UNIT_BITS'(free_valid_q);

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

  always_ff @(posedge clk_table) begin
    if (complete) begin
      unit_queue_number <= request_unit;
      unit_queue_count  <= entry_next_q;
    end
  end

  assign open_units = open_count_q;

  // ENTRY READ
  // The entry is read from the table's next state, so a request sees every update made on the edge
  // that loads it, those of the request just ahead of it in the same unit included. While the port
  // register holds its request, the entry follows that request's unit.
  assign read_unit = take_pin ? pin_unit : request_unit;

  hwc_clock_gate u_gate_entry (
    .clk       (clk_core),
    .enable    (pin_valid | request_valid | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    if (!rst_n) begin
      entry_in_use_q  <= 1'b0;
      entry_open_q    <= 1'b0;
      entry_pending_q <= 1'b0;
      entry_next_q    <= '0;
      entry_commits_q <= '0;
    end else begin
      entry_in_use_q  <= in_use_d[read_unit];
      entry_open_q    <= open_d[read_unit];
      entry_pending_q <= pending_d[read_unit];
      entry_next_q    <= next_d[read_unit];
      entry_commits_q <= commits_d[read_unit];
    end
  end

endmodule
