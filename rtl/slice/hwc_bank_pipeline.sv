// Bank pipeline: one directory operation a cycle from the slice inputs to the result registers.
module hwc_bank_pipeline
  import hwc_pkg::*;
  import hwc_slice_pkg::*;
(
  input  logic                      clk_core,        // ungated, for the input register gates
  input  logic                      clk,             // slice clock after the root gate
  input  logic                      rst_n,
  input  logic                      test_mode,

  // FRONT-END OPERATION
  input  logic                      fe_valid,
  input  logic                      fe_lookup,
  input  logic [SET_BITS-1:0]       fe_set,
  input  logic [TAG_BITS-1:0]       fe_tag,
  input  logic [CONTEXT_BITS-1:0]   fe_context,

  // INTERNAL OPERATION
  input  logic                      int_valid,
  input  logic [1:0]                int_kind,
  input  logic [SET_BITS-1:0]       int_set,
  input  logic [WAY_BITS-1:0]       int_way,

  // DIRECTORY CLEAR
  input  logic                      clearing,
  input  logic [SET_BITS-1:0]       clear_row,

  output logic                      busy,            // an operation is in the pipeline

  // TRACKER SEARCH AND UPDATE
  output logic                      search_valid,
  output op_t                       search_key,
  output logic                      bypass_valid,
  output logic                      bypass_lba,
  output logic                      insert,
  output logic                      release_slot,
  output logic                      drop,
  output logic [SET_BITS-1:0]       update_set,
  output logic [TAG_BITS-1:0]       update_tag,
  output logic [WAY_BITS-1:0]       update_way,
  output logic                      insert_hit_compare,
  output logic                      insert_hit_bypass,
  input  logic                      found,
  input  logic                      dropping,

  // RESULTS
  output logic                      fe_result_valid,
  output logic [1:0]                fe_result_status,
  output logic [WAY_BITS-1:0]       fe_result_way,
  output logic                      int_result_valid,
  output logic [1:0]                int_result_kind,
  output logic [1:0]                int_result_status,
  output logic [SET_BITS-1:0]       north_set,       // set of int_result, alloc_done and drop
  output logic [WAY_BITS-1:0]       north_way,       // way of int_result and alloc_done
  output logic                      alloc_done_valid,
  output logic [CONTEXT_BITS-1:0]   alloc_done_context,
  output logic                      drop_valid,
  output logic [WAY_BITS-1:0]       drop_way
);

  // INPUT REGISTERS, FIRST EDGE
  logic                      fe_valid1;
  logic                      fe_lookup1;
  logic [SET_BITS-1:0]       fe_set1;
  logic [TAG_BITS-1:0]       fe_tag1;
  logic [CONTEXT_BITS-1:0]   fe_context1;
  logic                      int_valid1;
  logic [1:0]                int_kind1;
  logic [SET_BITS-1:0]       int_set1;
  logic [WAY_BITS-1:0]       int_way1;
  logic                      clk_fe_input;
  logic                      clk_int_input;
  logic                      valid1;
  op_t                       op1;

  // READ AND COMPARE STAGES
  logic                      valid2;
  op_t                       op2;
  logic                      insert_equal2;        // key matches the insert of the operation two ahead
  logic                      insert_equal3;        // key matches the insert of the operation one ahead
  logic [TAG_BITS-1:0]       target_tag;
  logic                      valid3;
  op_t                       op3;
  set_flags_t                ways3;                // way register
  logic                      forward3;             // the operation one ahead has the same set
  set_row_t                  ram_row;
  set_flags_t                ram_flags;
  set_flags_t                ways3_next;
  set_flags_t                ways_in;

  // UPDATE STAGE
  set_flags_t                next_ways;
  logic [1:0]                status_next;
  logic [WAYS-1:0]           victim_next;
  logic [WAYS-1:0]           hit_next;
  logic                      placed_next;
  logic                      insert_next;
  logic                      release_next;
  logic                      write_one_next;
  logic                      valid4;
  op_t                       op4;
  set_flags_t                ways4;                // forwarding register
  logic [1:0]                status4;
  logic [WAYS-1:0]           victim4;
  logic [WAYS-1:0]           hit4;
  logic [WAY_BITS-1:0]       result_way;
  logic                      placed4;
  logic                      insert4;
  logic                      release4;
  logic                      write_one4;

  // RESULT STAGE
  logic                      valid5;
  logic [SET_BITS-1:0]       set5;
  logic [SET_BITS-1:0]       north_set5;
  set_flags_t                ways5;                // write-pending register

  // DIRECTORY SRAMS
  logic                      write_all;
  logic                      write_way;
  logic                      ram_enable;
  logic [RAMS-1:0]           ram_write_enable;
  logic [SET_BITS-1:0]       ram_write_address;
  logic [RAMS-1:0][RAM_BITS-1:0] ram_write_data;
  logic [RAMS-1:0][RAM_BITS-1:0] ram_read_data;
  set_row_t                  clear_data;
  set_row_t                  write_row;

  // STAGE CLOCKS
  logic                      clk_stage2;
  logic                      clk_stage3;
  logic                      clk_stage4;
  logic                      clk_stage5;
  logic                      clk_ram;

  // INPUT REGISTERS
  // Their gates open on the incoming valid, one cycle ahead of the slice's root gate.
  hwc_clock_gate u_gate_fe_input (
    .clk       (clk_core),
    .enable    (fe_valid | fe_valid1 | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_fe_input)
  );

  hwc_clock_gate u_gate_int_input (
    .clk       (clk_core),
    .enable    (int_valid | int_valid1 | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_int_input)
  );

  always_ff @(posedge clk_fe_input) begin
    fe_valid1 <= rst_n & fe_valid;
    fe_lookup1 <= fe_lookup;
    fe_set1 <= fe_set;
    fe_tag1 <= fe_tag;
    fe_context1 <= fe_context;
  end

  always_ff @(posedge clk_int_input) begin
    int_valid1 <= rst_n & int_valid;
    int_kind1 <= int_kind;
    int_set1 <= int_set;
    int_way1 <= int_way;
  end

  assign valid1 = fe_valid1 | int_valid1;

  always_comb begin
    op1.front = fe_valid1;
    op1.lookup = fe_lookup1;
    op1.kind = int_kind1;
    op1.set = fe_valid1 ? fe_set1 : int_set1;
    op1.tag = fe_tag1;
    op1.way = int_way1;
    op1.unit_offset = fe_context1;
  end

  assign search_valid = valid1 & (is_alloc(op1) | is_free_op(op1));
  assign search_key = op1;

  // VALID CHAIN
  always_ff @(posedge clk) begin
    valid2 <= rst_n & valid1;
    valid3 <= rst_n & valid2;
    valid4 <= rst_n & valid3;
    valid5 <= rst_n & valid4;
  end

  assign busy = valid1 | valid2 | valid3 | valid4 | valid5;

  // SECOND EDGE: SRAM READ ADDRESS
  hwc_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (valid1),
    .test_mode (test_mode),
    .gated_clk (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    op2 <= op1;
    insert_equal2 <= key_equal(op1, op3, target_tag);
  end


  // THIRD EDGE: WAY REGISTER
  // The SRAM row is up to three updates old. The forwarding register covers an operation two
  // ahead, the write-pending register one three ahead, whose write lands with this read.
  assign ram_row = set_row_t'(ram_read_data);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ram_flags[w] = decode_way(ram_row[w]);
    end
  end

  always_comb begin
    if (valid4 && op4.set == op2.set) begin
      ways3_next = ways4;
    end else if (valid5 && set5 == op2.set) begin
      ways3_next = ways5;
    end else begin
      ways3_next = ram_flags;
    end
  end

  hwc_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (valid2),
    .test_mode (test_mode),
    .gated_clk (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    op3 <= op2;
    ways3 <= ways3_next;
    forward3 <= valid3 & (op3.set == op2.set);
    insert_equal3 <= key_equal(op2, op3, target_tag);
  end

  assign bypass_valid = valid3 & (is_alloc(op3) | is_free_op(op3));
  assign bypass_lba = op3.front;

  // FOURTH EDGE: COMPARE, VICTIM AND UPDATE
  // The loop from the forwarding register back to itself holds only this mux and the update.
  assign ways_in = forward3 ? ways4 : ways3;

  // INSERT AGAINST LATER SEARCHES
  // A fetch inserts the tag of its way. Its keys are compared a cycle ahead, while it is here
  // and the searches behind it are one stage earlier, so the tracker's bypass starts from registers.
  assign target_tag = ways_in[op3.way].tag;

  hwc_way_update u_update (
    .ways         (ways_in),
    .op           (op3),
    .found        (found),
    .next_ways    (next_ways),
    .status       (status_next),
    .victim       (victim_next),
    .hit          (hit_next),
    .placed       (placed_next),
    .insert       (insert_next),
    .release_slot (release_next),
    .write_one    (write_one_next)
  );

  hwc_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (valid3),
    .test_mode (test_mode),
    .gated_clk (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    op4 <= op3;
    ways4 <= next_ways;
    status4 <= status_next;
    victim4 <= victim_next;
    hit4 <= hit_next;
    placed4 <= placed_next;
    insert4 <= insert_next;
    release4 <= release_next;
    write_one4 <= write_one_next;
  end

  assign insert = valid4 & insert4;
  assign release_slot = valid4 & release4;
  assign drop = valid4 & placed4;
  assign update_set = op4.set;
  assign update_tag = ways4[op4.way].tag;
  assign update_way = op4.way;
  assign insert_hit_compare = insert & insert_equal2;
  assign insert_hit_bypass = insert & insert_equal3;

  // FIFTH EDGE: RESULTS, SRAM WRITE AND WRITE-PENDING REGISTER
  // Ways are encoded here, after the update loop.
  always_comb begin
    if (!op4.front) begin
      result_way = op4.way;
    end else if (op4.lookup) begin
      result_way = way_index(hit4);
    end else begin
      result_way = way_index(victim4);
    end
  end

  hwc_clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (valid4),
    .test_mode (test_mode),
    .gated_clk (clk_stage5)
  );

  always_ff @(posedge clk) begin
    fe_result_valid <= rst_n & valid4 & op4.front;
    int_result_valid <= rst_n & valid4 & ~op4.front;
    alloc_done_valid <= rst_n & valid4 & placed4;
    drop_valid <= rst_n & valid4 & placed4 & dropping;
  end

  always_ff @(posedge clk_stage5) begin
    set5 <= op4.set;
    north_set5 <= op4.set;
    ways5 <= ways4;
    fe_result_status <= status4;
    fe_result_way <= result_way;
    int_result_kind <= op4.kind;
    int_result_status <= status4;
    north_way <= result_way;
    alloc_done_context <= op4.unit_offset;
    drop_way <= way_index(hit4);
  end

  // The ports get their own set register, apart from the one that the way register's mux compares.
  assign north_set = north_set5;

  // DIRECTORY SRAMS
  // After reset every row is written with free ways, tag 0 and each way's number as its rank.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      clear_data[w].tag = '0;
      clear_data[w].state = WAY_FREE;
      clear_data[w].age = WAY_BITS'(w);
    end
  end

  assign write_all = valid4 & placed4;
  assign write_way = valid4 & write_one4;
  assign ram_enable = valid1 | clearing | write_all | write_way;
  assign ram_write_address = clearing ? clear_row : op4.set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_row[w] = encode_way(ways4[w]);
    end
  end

  always_comb begin
    for (int r = 0; r < RAMS; r++) begin
      ram_write_enable[r] = clearing | write_all | (write_way & (op4.way[WAY_BITS-1:1] == 2'(r)));
      ram_write_data[r] = clearing ? clear_data[2*r +: 2] : write_row[2*r +: 2];
    end
  end

  hwc_clock_gate u_gate_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .test_mode (test_mode),
    .gated_clk (clk_ram)
  );

  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    hwc_dir_ram u_ram (
      .clk           (clk_ram),
      .read_enable   (valid1),
      .read_address  (op1.set),
      .read_data     (ram_read_data[r]),
      .write_enable  (ram_write_enable[r]),
      .write_address (ram_write_address),
      .write_data    (ram_write_data[r])
    );
  end

endmodule
