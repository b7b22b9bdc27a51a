// Types and sizes used only inside the directory slice.
package hwc_slice_pkg;

  import hwc_pkg::*;

  // SIZES
  localparam int CONTEXT_BITS = UNIT_BITS + OFFSET_BITS;             // {unit, offset}
  localparam int ENTRY_BITS   = $clog2(TRACKER_ENTRIES);              // tracker entry index
  localparam int RAMS         = 4;                                    // directory SRAMs per bank
  localparam int RAM_BITS     = 64;

  // WAY AND SET
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          state;
    logic [2:0]          age;
  } way_t;

  typedef way_t [WAYS-1:0] set_row_t;

  // WAY IN THE PIPELINE
  // States and ranks are decoded before the way register, so the update loop starts from flags.
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic                free;
    logic                staged;
    logic                stale;
    logic [WAYS-2:0]     rank;     // thermometer code: bit r is set when the rank exceeds r
  } way_flags_t;

  typedef way_flags_t [WAYS-1:0] set_flags_t;

  function automatic way_flags_t decode_way(input way_t word);
    decode_way.tag = word.tag;
    decode_way.free = word.state == WAY_FREE;
    decode_way.staged = word.state == WAY_STAGED;
    decode_way.stale = word.state == WAY_STALE;
    for (int r = 0; r < WAYS - 1; r++) begin
      decode_way.rank[r] = word.age > WAY_BITS'(r);
    end
  endfunction

  function automatic way_t encode_way(input way_flags_t flags);
    encode_way.tag = flags.tag;
    encode_way.state = WAY_FREE;
    if (flags.staged) begin
      encode_way.state = WAY_STAGED;
    end
    if (flags.stale) begin
      encode_way.state = WAY_STALE;
    end
    encode_way.age = '0;
    for (int r = 0; r < WAYS - 1; r++) begin
      if (flags.rank[r]) begin
        encode_way.age = WAY_BITS'(r + 1);
      end
    end
  endfunction

  // OPERATION IN A BANK PIPELINE
  // Front-end operations carry tag and context, internal ones kind and way.
  typedef struct packed {
    logic                    front;    // allocation or lookup
    logic                    lookup;
    logic [1:0]              kind;     // INT_FETCH, INT_CREDIT, INT_RELEASE
    logic [SET_BITS-1:0]     set;
    logic [TAG_BITS-1:0]     tag;
    logic [WAY_BITS-1:0]     way;
    logic [CONTEXT_BITS-1:0] unit_offset;
  } op_t;

  function automatic logic is_alloc(input op_t op);
    is_alloc = op.front && !op.lookup;
  endfunction

  function automatic logic is_fetch(input op_t op);
    is_fetch = !op.front && op.kind == INT_FETCH;
  endfunction

  // credit and release act alike in the slice
  function automatic logic is_free_op(input op_t op);
    is_free_op = !op.front && op.kind != INT_FETCH;
  endfunction

  // search key against an insert of a slot holding tag
  function automatic logic key_equal(input op_t search, input op_t insert, input logic [TAG_BITS-1:0] tag);
    if (search.front) begin
      key_equal = search.set == insert.set && search.tag == tag;
    end else begin
      key_equal = search.set == insert.set && search.way == insert.way;
    end
  endfunction

  // index of a one-hot way vector, 0 when empty
  function automatic logic [WAY_BITS-1:0] way_index(input logic [WAYS-1:0] one_hot);
    way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_index = way_index | (one_hot[w] ? WAY_BITS'(w) : '0);
    end
  endfunction

endpackage
