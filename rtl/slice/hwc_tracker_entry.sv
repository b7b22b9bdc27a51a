// One in-flight tracker entry with its compare and match registers for both search ports.
module hwc_tracker_entry
  import hwc_pkg::*;
(
  input  logic                             clk_update,    // gated: a tracker update is pending
  input  logic [BANKS-1:0]                 clk_match3,    // gated: a search enters the compare
  input  logic [BANKS-1:0]                 clk_match4,    // gated: a search enters the bypass
  input  logic                             rst_n,
  input  logic                             test_mode,

  // SEARCH KEYS
  input  logic [BANKS-1:0]                 key_lba,       // 1 by LBA, 0 by slot
  input  logic [BANKS-1:0][SET_BITS-1:0]   key_set,
  input  logic [BANKS-1:0][TAG_BITS-1:0]   key_tag,
  input  logic [BANKS-1:0][WAY_BITS-1:0]   key_way,

  // BYPASS OF THE PENDING UPDATE
  input  logic [BANKS-1:0]                 pick_here,     // the bank's insert would land here
  input  logic [BANKS-1:0]                 kill_compare,
  input  logic [BANKS-1:0]                 insert_hit_compare,
  input  logic [BANKS-1:0]                 kill_bypass,
  input  logic [BANKS-1:0]                 insert_hit_bypass,

  // PENDING UPDATE
  input  logic [BANKS-1:0]                 insert,
  input  logic [BANKS-1:0]                 release_slot,
  input  logic [BANKS-1:0]                 drop,
  input  logic [BANKS-1:0][SET_BITS-1:0]   insert_set,
  input  logic [BANKS-1:0][TAG_BITS-1:0]   insert_tag,
  input  logic [BANKS-1:0][WAY_BITS-1:0]   insert_way,

  output logic                             next_valid,
  output logic [BANKS-1:0]                 match,         // registered final match of each port
  output logic [BANKS-1:0]                 slot_found     // final match of a slot search, before its register
);

  logic                valid;
  logic                dropped;
  logic                bank;
  logic [SET_BITS-1:0] set;
  logic [TAG_BITS-1:0] tag;
  logic [WAY_BITS-1:0] way;
  logic [BANKS-1:0]    compare;
  logic [BANKS-1:0]    compare_bypassed;
  logic [BANKS-1:0]    early_match;
  logic [BANKS-1:0]    match_next;
  logic [BANKS-1:0]    insert_select;
  logic                insert_here;
  logic                released;
  logic                drop_mark;
  logic                clk_data;

  // COMPARE
  // Dropped entries are left out of LBA searches, so at most one live entry holds an LBA.
  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      compare[p] = valid & (bank == 1'(p)) & (set == key_set[p]);
      if (key_lba[p]) begin
        compare[p] = compare[p] & (tag == key_tag[p]) & ~dropped;
      end else begin
        compare[p] = compare[p] & (way == key_way[p]);
      end
    end
  end

  // BYPASS
  // An insert lands in a free entry, so its hit is ORed in; releases and drops clear a match.
  assign compare_bypassed = (compare & ~(match & kill_compare)) | (pick_here & insert_hit_compare);
  assign match_next = (early_match & ~(match & kill_bypass)) | (pick_here & insert_hit_bypass);
  assign slot_found = early_match & ~(match & release_slot);

  // MATCH REGISTERS
  for (genvar p = 0; p < BANKS; p++) begin : g_port
    logic early_match_port;
    logic match_port;

    always_ff @(posedge clk_match3[p]) begin
      early_match_port <= compare_bypassed[p];
    end

    always_ff @(posedge clk_match4[p]) begin
      match_port <= match_next[p];
    end

    assign early_match[p] = early_match_port;
    assign match[p] = match_port;
  end

  // UPDATE
  assign insert_select = insert & pick_here;
  assign insert_here = |insert_select;
  assign released = |(release_slot & match);
  assign drop_mark = |(drop & match);
  assign next_valid = rst_n & (insert_here | (valid & ~released));

  always_ff @(posedge clk_update) begin
    valid <= next_valid;
    dropped <= ~insert_here & (dropped | drop_mark);
  end

`ifndef SYNTHESIS
  // The assertion starts once rst_n has been low. It waits on the level, because clk_update is
  // gated and rst_n can start low with no edge.
  logic assertions_armed = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    assertions_armed = 1'b1;
  end

  insert_into_free: assert property (@(posedge clk_update)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    insert_here |-> !valid);
`endif

  // ENTRY DATA
  hwc_clock_gate u_gate_data (
    .clk       (clk_update),
    .enable    (insert_here),
    .test_mode (test_mode),
    .gated_clk (clk_data)
  );

  always_ff @(posedge clk_data) begin
    bank <= insert_select[1];
    if (insert_select[1]) begin
      set <= insert_set[1];
      tag <= insert_tag[1];
      way <= insert_way[1];
    end else begin
      set <= insert_set[0];
      tag <= insert_tag[0];
      way <= insert_way[0];
    end
  end

endmodule
