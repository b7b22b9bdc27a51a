// In-flight tracker: a CAM of slots between fetch issue and credit, searched by both bank pipelines.
module hwc_tracker
  import hwc_pkg::*;
  import hwc_slice_pkg::*;
(
  input  logic                             clk,           // slice clock after the root gate
  input  logic                             rst_n,
  input  logic                             test_mode,

  // SEARCH FROM THE INPUT REGISTERS, FIRST EDGE
  input  logic [BANKS-1:0]                 search_valid,
  input  op_t  [BANKS-1:0]                 search_key,

  // SEARCH ENTERING THE BYPASS, THIRD EDGE
  input  logic [BANKS-1:0]                 bypass_valid,
  input  logic [BANKS-1:0]                 bypass_lba,

  // UPDATE DECIDED AT THE FOURTH EDGE, LANDING AT THE FIFTH
  input  logic [BANKS-1:0]                 insert,
  input  logic [BANKS-1:0]                 release_slot,
  input  logic [BANKS-1:0]                 drop,
  input  logic [BANKS-1:0][SET_BITS-1:0]   update_set,
  input  logic [BANKS-1:0][TAG_BITS-1:0]   update_tag,
  input  logic [BANKS-1:0][WAY_BITS-1:0]   update_way,
  input  logic [BANKS-1:0]                 insert_hit_compare,  // the insert matches the compare's key
  input  logic [BANKS-1:0]                 insert_hit_bypass,   // the insert matches the bypass's key

  output logic [BANKS-1:0]                 found,         // slot search in the bypass stage has an entry
  output logic [BANKS-1:0]                 dropping       // allocation in the update stage marks an entry
);

  logic [BANKS-1:0]                           key_valid;
  logic [BANKS-1:0]                           key_lba;
  logic [BANKS-1:0][SET_BITS-1:0]             key_set;
  logic [BANKS-1:0][TAG_BITS-1:0]             key_tag;
  logic [BANKS-1:0][WAY_BITS-1:0]             key_way;
  logic [TRACKER_ENTRIES-1:0]                 next_valid;
  logic [TRACKER_ENTRIES-1:0][BANKS-1:0]      match;
  logic [TRACKER_ENTRIES-1:0][BANKS-1:0]      slot_found;
  logic [TRACKER_ENTRIES-1:0][BANKS-1:0]      pick_here;
  logic [BANKS-1:0][TRACKER_ENTRIES-1:0]      match_by_bank;
  logic [BANKS-1:0][TRACKER_ENTRIES-1:0]      slot_found_by_bank;
  logic [BANKS-1:0][ENTRY_BITS-1:0]           pick;
  logic [BANKS-1:0][ENTRY_BITS-1:0]           pick_next;
  logic [BANKS-1:0]                           kill_compare;
  logic [BANKS-1:0]                           kill_bypass;
  logic                                       update_enable;
  logic                                       clk_update;
  logic [BANKS-1:0]                           clk_key;
  logic [BANKS-1:0]                           clk_match3;
  logic [BANKS-1:0]                           clk_match4;

  // CLOCK GATES
  assign update_enable = ~rst_n | (|insert) | (|release_slot) | (|(drop & dropping));

  hwc_clock_gate u_gate_update (
    .clk       (clk),
    .enable    (update_enable),
    .test_mode (test_mode),
    .gated_clk (clk_update)
  );

  // SEARCH KEYS, SECOND EDGE
  // Each port keeps its own key beside the entries, loaded only by searches.
  always_ff @(posedge clk) begin
    key_valid <= {BANKS{rst_n}} & search_valid;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_key
    logic                key_lba_port;
    logic [SET_BITS-1:0] key_set_port;
    logic [TAG_BITS-1:0] key_tag_port;
    logic [WAY_BITS-1:0] key_way_port;

    hwc_clock_gate u_gate_key (
      .clk       (clk),
      .enable    (search_valid[b]),
      .test_mode (test_mode),
      .gated_clk (clk_key[b])
    );

    always_ff @(posedge clk_key[b]) begin
      key_lba_port <= search_key[b].front;
      key_set_port <= search_key[b].set;
      key_tag_port <= search_key[b].tag;
      key_way_port <= search_key[b].way;
    end

    assign key_lba[b] = key_lba_port;
    assign key_set[b] = key_set_port;
    assign key_tag[b] = key_tag_port;
    assign key_way[b] = key_way_port;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_gate
    hwc_clock_gate u_gate_match3 (
      .clk       (clk),
      .enable    (key_valid[b]),
      .test_mode (test_mode),
      .gated_clk (clk_match3[b])
    );

    hwc_clock_gate u_gate_match4 (
      .clk       (clk),
      .enable    (bypass_valid[b]),
      .test_mode (test_mode),
      .gated_clk (clk_match4[b])
    );
  end

  // PENDING UPDATE AGAINST EACH SEARCH
  // Only updates of the searching bank can change its matches, because the key holds the bank.
  // A drop leaves slot searches alone.
  assign kill_compare = release_slot | (drop & key_lba);
  assign kill_bypass = release_slot | (drop & bypass_lba);

  // ENTRY PICKS
  // Bank 0 inserts into the lowest free entry and bank 1 into the highest, so two inserts in one
  // cycle land apart whenever two entries are free.
  hwc_first_set #(.WIDTH(TRACKER_ENTRIES), .HIGHEST(1'b0)) u_first_free (
    .bits  (~next_valid),
    .index (pick_next[0]),
    .any   ()
  );

  hwc_first_set #(.WIDTH(TRACKER_ENTRIES), .HIGHEST(1'b1)) u_last_free (
    .bits  (~next_valid),
    .index (pick_next[1]),
    .any   ()
  );

  always_ff @(posedge clk_update) begin
    pick <= pick_next;
  end

`ifndef SYNTHESIS
  // The assertion starts once rst_n has been low. It waits on the level, because clk is gated
  // and rst_n can start low with no edge.
  logic assertions_armed = 1'b0;

  initial begin
    wait (rst_n === 1'b0);
    assertions_armed = 1'b1;
  end

  // The block reserves an entry for every fetch it issues, so two inserts always find two.
  picks_apart: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    &insert |-> pick[0] != pick[1]);
`endif

  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        pick_here[e][b] = pick[b] == ENTRY_BITS'(e);
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    hwc_tracker_entry u_entry (
      .clk_update         (clk_update),
      .clk_match3         (clk_match3),
      .clk_match4         (clk_match4),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .key_lba            (key_lba),
      .key_set            (key_set),
      .key_tag            (key_tag),
      .key_way            (key_way),
      .pick_here          (pick_here[e]),
      .kill_compare       (kill_compare),
      .insert_hit_compare (insert_hit_compare),
      .kill_bypass        (kill_bypass),
      .insert_hit_bypass  (insert_hit_bypass),
      .insert             (insert),
      .release_slot       (release_slot),
      .drop               (drop),
      .insert_set         (update_set),
      .insert_tag         (update_tag),
      .insert_way         (update_way),
      .next_valid         (next_valid[e]),
      .match              (match[e]),
      .slot_found         (slot_found[e])
    );
  end

  // RESULTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        match_by_bank[b][e] = match[e][b];
        slot_found_by_bank[b][e] = slot_found[e][b];
      end
      found[b] = (|slot_found_by_bank[b]) | insert_hit_bypass[b];
      dropping[b] = |match_by_bank[b];
    end
  end

endmodule
