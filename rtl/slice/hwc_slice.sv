// Directory slice: two set-interleaved bank pipelines and the in-flight tracker.
module hwc_slice
  import hwc_pkg::*;
  import hwc_slice_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,        // synchronous, from the top's reset synchronizer

  // FRONT-END OPERATIONS, SOUTH EDGE
  input  logic [BANKS-1:0]          fe_op_valid,
  input  logic [BANKS-1:0]          fe_op_lookup,      // 1 lookup, 0 allocation
  input  logic [BANKS*SET_BITS-1:0] fe_op_set,
  input  logic [BANKS*TAG_BITS-1:0] fe_op_tag,
  input  logic [BANKS*11-1:0]       fe_op_context,     // {unit, offset}, returned with the result
  output logic [BANKS-1:0]          fe_result_valid,
  output logic [BANKS*2-1:0]        fe_result_status,  // DIR_*
  output logic [BANKS*WAY_BITS-1:0] fe_result_way,

  // INTERNAL OPERATIONS, NORTH EDGE
  input  logic [BANKS-1:0]          int_op_valid,
  input  logic [BANKS*2-1:0]        int_op_kind,       // INT_FETCH, INT_CREDIT, INT_RELEASE
  input  logic [BANKS*SET_BITS-1:0] int_op_set,
  input  logic [BANKS*WAY_BITS-1:0] int_op_way,
  output logic [BANKS-1:0]          int_result_valid,
  output logic [BANKS*2-1:0]        int_result_kind,
  output logic [BANKS*2-1:0]        int_result_status, // INT_DONE_*, INT_NOT_FOUND
  output logic [BANKS*SET_BITS-1:0] int_result_set,
  output logic [BANKS*WAY_BITS-1:0] int_result_way,

  // ALLOCATION RESULTS AND DROPS, NORTH EDGE
  output logic [BANKS-1:0]          alloc_done_valid,  // an allocation was placed
  output logic [BANKS*SET_BITS-1:0] alloc_done_set,
  output logic [BANKS*WAY_BITS-1:0] alloc_done_way,
  output logic [BANKS*11-1:0]       alloc_done_context,
  output logic [BANKS-1:0]          drop_valid,        // an allocation marked an in-flight entry
  output logic [BANKS*SET_BITS-1:0] drop_set,
  output logic [BANKS*WAY_BITS-1:0] drop_way,

  output logic                      init_done,         // directory cleared after reset

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                            rst_n;
  logic                            clk;
  logic                            root_enable;
  logic                            clearing;
  logic [SET_BITS-1:0]             clear_row;
  logic [BANKS-1:0]                busy;

  logic [BANKS-1:0]                search_valid;
  op_t  [BANKS-1:0]                search_key;
  logic [BANKS-1:0]                bypass_valid;
  logic [BANKS-1:0]                bypass_lba;
  logic [BANKS-1:0]                insert;
  logic [BANKS-1:0]                release_slot;
  logic [BANKS-1:0]                drop;
  logic [BANKS-1:0][SET_BITS-1:0]  update_set;
  logic [BANKS-1:0][TAG_BITS-1:0]  update_tag;
  logic [BANKS-1:0][WAY_BITS-1:0]  update_way;
  logic [BANKS-1:0]                insert_hit_compare;
  logic [BANKS-1:0]                insert_hit_bypass;
  logic [BANKS-1:0]                found;
  logic [BANKS-1:0]                dropping;
  logic [BANKS-1:0][SET_BITS-1:0]  north_set;
  logic [BANKS-1:0][WAY_BITS-1:0]  north_way;

  // RESET REGISTER
  // The reset pin is registered on the free-running clock before it reaches the root gate's
  // enable, because that gate is clocked well ahead of the flip-flops that the port budget counts from.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // ROOT CLOCK GATE
  // Edge 2 is the first gated edge of an operation, since the input registers set busy.
  assign root_enable = ~rst_n | clearing | (|busy);

  hwc_clock_gate u_gate_root (
    .clk       (clk_core),
    .enable    (root_enable),
    .test_mode (test_mode),
    .gated_clk (clk)
  );

  // DIRECTORY CLEAR
  hwc_dir_clear u_clear (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clearing  (clearing),
    .row       (clear_row),
    .init_done (init_done)
  );

  // BANK PIPELINES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hwc_bank_pipeline u_pipeline (
      .clk_core           (clk_core),
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .fe_valid           (fe_op_valid[b]),
      .fe_lookup          (fe_op_lookup[b]),
      .fe_set             (fe_op_set[b*SET_BITS +: SET_BITS]),
      .fe_tag             (fe_op_tag[b*TAG_BITS +: TAG_BITS]),
      .fe_context         (fe_op_context[b*CONTEXT_BITS +: CONTEXT_BITS]),
      .int_valid          (int_op_valid[b]),
      .int_kind           (int_op_kind[b*2 +: 2]),
      .int_set            (int_op_set[b*SET_BITS +: SET_BITS]),
      .int_way            (int_op_way[b*WAY_BITS +: WAY_BITS]),
      .clearing           (clearing),
      .clear_row          (clear_row),
      .busy               (busy[b]),
      .search_valid       (search_valid[b]),
      .search_key         (search_key[b]),
      .bypass_valid       (bypass_valid[b]),
      .bypass_lba         (bypass_lba[b]),
      .insert             (insert[b]),
      .release_slot       (release_slot[b]),
      .drop               (drop[b]),
      .update_set         (update_set[b]),
      .update_tag         (update_tag[b]),
      .update_way         (update_way[b]),
      .insert_hit_compare (insert_hit_compare[b]),
      .insert_hit_bypass  (insert_hit_bypass[b]),
      .found              (found[b]),
      .dropping           (dropping[b]),
      .fe_result_valid    (fe_result_valid[b]),
      .fe_result_status   (fe_result_status[b*2 +: 2]),
      .fe_result_way      (fe_result_way[b*WAY_BITS +: WAY_BITS]),
      .int_result_valid   (int_result_valid[b]),
      .int_result_kind    (int_result_kind[b*2 +: 2]),
      .int_result_status  (int_result_status[b*2 +: 2]),
      .north_set          (north_set[b]),
      .north_way          (north_way[b]),
      .alloc_done_valid   (alloc_done_valid[b]),
      .alloc_done_context (alloc_done_context[b*CONTEXT_BITS +: CONTEXT_BITS]),
      .drop_valid         (drop_valid[b]),
      .drop_way           (drop_way[b*WAY_BITS +: WAY_BITS])
    );

    assign int_result_set[b*SET_BITS +: SET_BITS] = north_set[b];
    assign int_result_way[b*WAY_BITS +: WAY_BITS] = north_way[b];
    assign alloc_done_set[b*SET_BITS +: SET_BITS] = north_set[b];
    assign alloc_done_way[b*WAY_BITS +: WAY_BITS] = north_way[b];
    assign drop_set[b*SET_BITS +: SET_BITS] = north_set[b];
  end

  // IN-FLIGHT TRACKER
  hwc_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .search_valid       (search_valid),
    .search_key         (search_key),
    .bypass_valid       (bypass_valid),
    .bypass_lba         (bypass_lba),
    .insert             (insert),
    .release_slot       (release_slot),
    .drop               (drop),
    .update_set         (update_set),
    .update_tag         (update_tag),
    .update_way         (update_way),
    .insert_hit_compare (insert_hit_compare),
    .insert_hit_bypass  (insert_hit_bypass),
    .found              (found),
    .dropping           (dropping)
  );

  // SCAN
  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
