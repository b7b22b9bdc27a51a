// Set update of one bank operation: tag compare, victim choice, state and rank changes.
module hwc_way_update
  import hwc_pkg::*;
  import hwc_slice_pkg::*;
(
  input  set_flags_t          ways,          // after the forwarding mux
  input  op_t                 op,
  input  logic                found,         // tracker holds the slot of a credit or release
  output set_flags_t          next_ways,
  output logic [1:0]          status,        // DIR_* or INT_*
  output logic [WAYS-1:0]     victim,        // way taken by an allocation
  output logic [WAYS-1:0]     hit,           // staged way holding the tag
  output logic                placed,        // allocation took a way
  output logic                insert,        // fetch of a staged way
  output logic                release_slot,  // credit or release found its entry
  output logic                write_one      // only the operation's way changes
);

  logic                alloc;
  logic                fetch;
  logic                free_op;
  logic [WAYS-1:0]     is_free;
  logic [WAYS-1:0]     is_staged;
  logic [WAYS-1:0]     is_stale;
  logic [WAYS-1:0]     tag_equal;
  logic [WAYS-1:0]     candidate;
  logic [WAYS-1:0]     lower;
  logic                any_free;
  logic [WAYS-1:0]     target;              // the way named by a fetch, credit or release
  logic                target_staged;
  logic                target_stale;
  logic                fetch_stale;
  logic [WAYS-1:0]     stale_mark;
  logic [WAYS-1:0]     free_mark;
  logic [WAYS-1:0][WAYS-2:0] ranks;

  assign alloc = is_alloc(op);
  assign fetch = is_fetch(op);
  assign free_op = is_free_op(op);

  // WAY DECODE
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      is_free[w] = ways[w].free;
      is_staged[w] = ways[w].staged;
      is_stale[w] = ways[w].stale;
      tag_equal[w] = ways[w].tag == op.tag;
      hit[w] = is_staged[w] & tag_equal[w];
      candidate[w] = is_free[w] & alloc;
      ranks[w] = ways[w].rank;
      target[w] = op.way == WAY_BITS'(w);
    end
  end

  // VICTIM
  hwc_victim u_victim (
    .free     (candidate),
    .rank     (ranks),
    .victim   (victim),
    .lower    (lower),
    .any_free (any_free)
  );

  // NAMED WAY
  assign target_staged = |(target & is_staged);
  assign target_stale = |(target & is_stale);
  assign fetch_stale = fetch & target_stale;

  // OUTCOME
  assign placed = any_free;
  assign insert = fetch & target_staged;
  assign release_slot = free_op & found;
  assign write_one = fetch_stale | release_slot;

  always_comb begin
    if (alloc) begin
      status = placed ? DIR_DONE : DIR_FULL;
    end else if (op.front) begin
      status = (|hit) ? DIR_DONE : DIR_MISS;
    end else if (insert) begin
      status = INT_DONE_STAGED;
    end else if (fetch_stale) begin
      status = INT_DONE_STALE;
    end else if (release_slot) begin
      status = INT_DONE_FREED;
    end else begin
      status = INT_NOT_FOUND;
    end
  end

  // NEXT SET
  // A placed allocation turns the staged way of the same tag stale; a full one changes nothing.
  // Moving a rank up shifts its thermometer code by one.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      stale_mark[w] = hit[w] & placed;
      free_mark[w] = target[w] & write_one;
      next_ways[w] = ways[w];
      if (victim[w]) begin
        next_ways[w].tag = op.tag;
        next_ways[w].free = 1'b0;
        next_ways[w].staged = 1'b1;
        next_ways[w].rank = '0;
      end else begin
        if (stale_mark[w]) begin
          next_ways[w].staged = 1'b0;
          next_ways[w].stale = 1'b1;
        end
        if (free_mark[w]) begin
          next_ways[w].free = 1'b1;
          next_ways[w].staged = 1'b0;
          next_ways[w].stale = 1'b0;
        end
        if (lower[w]) begin
          next_ways[w].rank = {ways[w].rank[WAYS-3:0], 1'b1};
        end
      end
    end
  end

endmodule
