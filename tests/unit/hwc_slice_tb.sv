// Directed unit testbench of the directory slice against a sequential model.
module hwc_slice_tb;

  import hwc_pkg::*;

  localparam int LATENCY = 5;                       // input edge to result edge
  localparam int SETS = 1 << SET_BITS;
  localparam int CONTEXT_BITS = UNIT_BITS + OFFSET_BITS;
  localparam int RANDOM_OPERATIONS = 40000;

  // DUT PORTS
  logic                             clk_core;
  logic                             rst_core_n;
  logic [BANKS-1:0]                 fe_op_valid;
  logic [BANKS-1:0]                 fe_op_lookup;
  logic [BANKS*SET_BITS-1:0]        fe_op_set;
  logic [BANKS*TAG_BITS-1:0]        fe_op_tag;
  logic [BANKS*CONTEXT_BITS-1:0]    fe_op_context;
  logic [BANKS-1:0]                 fe_result_valid;
  logic [BANKS*2-1:0]               fe_result_status;
  logic [BANKS*WAY_BITS-1:0]        fe_result_way;
  logic [BANKS-1:0]                 int_op_valid;
  logic [BANKS*2-1:0]               int_op_kind;
  logic [BANKS*SET_BITS-1:0]        int_op_set;
  logic [BANKS*WAY_BITS-1:0]        int_op_way;
  logic [BANKS-1:0]                 int_result_valid;
  logic [BANKS*2-1:0]               int_result_kind;
  logic [BANKS*2-1:0]               int_result_status;
  logic [BANKS*SET_BITS-1:0]        int_result_set;
  logic [BANKS*WAY_BITS-1:0]        int_result_way;
  logic [BANKS-1:0]                 alloc_done_valid;
  logic [BANKS*SET_BITS-1:0]        alloc_done_set;
  logic [BANKS*WAY_BITS-1:0]        alloc_done_way;
  logic [BANKS*CONTEXT_BITS-1:0]    alloc_done_context;
  logic [BANKS-1:0]                 drop_valid;
  logic [BANKS*SET_BITS-1:0]        drop_set;
  logic [BANKS*WAY_BITS-1:0]        drop_way;
  logic                             init_done;
  logic [SLICE_SCAN_CHAINS-1:0]     scan_out;

  hwc_slice dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .fe_op_valid        (fe_op_valid),
    .fe_op_lookup       (fe_op_lookup),
    .fe_op_set          (fe_op_set),
    .fe_op_tag          (fe_op_tag),
    .fe_op_context      (fe_op_context),
    .fe_result_valid    (fe_result_valid),
    .fe_result_status   (fe_result_status),
    .fe_result_way      (fe_result_way),
    .int_op_valid       (int_op_valid),
    .int_op_kind        (int_op_kind),
    .int_op_set         (int_op_set),
    .int_op_way         (int_op_way),
    .int_result_valid   (int_result_valid),
    .int_result_kind    (int_result_kind),
    .int_result_status  (int_result_status),
    .int_result_set     (int_result_set),
    .int_result_way     (int_result_way),
    .alloc_done_valid   (alloc_done_valid),
    .alloc_done_set     (alloc_done_set),
    .alloc_done_way     (alloc_done_way),
    .alloc_done_context (alloc_done_context),
    .drop_valid         (drop_valid),
    .drop_set           (drop_set),
    .drop_way           (drop_way),
    .init_done          (init_done),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // CLOCK
  initial clk_core = 1'b0;
  always #5 clk_core = ~clk_core;

  int cycle;                                        // rising edges so far
  int errors;
  int checks;

  always @(posedge clk_core) cycle <= cycle + 1;

  int root_edges;

  always @(posedge dut.clk) root_edges <= root_edges + 1;

  // MODEL OF THE DIRECTORY
  logic [TAG_BITS-1:0] model_tag   [BANKS][SETS][WAYS];
  logic [2:0]          model_state [BANKS][SETS][WAYS];
  int                  model_age   [BANKS][SETS][WAYS];

  // MODEL OF THE TRACKER
  logic                model_valid [TRACKER_ENTRIES];
  logic                model_drop  [TRACKER_ENTRIES];
  int                  model_bank  [TRACKER_ENTRIES];
  int                  model_set   [TRACKER_ENTRIES];
  int                  model_way   [TRACKER_ENTRIES];
  logic [TAG_BITS-1:0] model_tag_of[TRACKER_ENTRIES];

  // EXPECTED RESULTS, BY BANK AND DUE CYCLE
  localparam int SLOTS = 16;
  int                  expect_cycle [BANKS][SLOTS];
  logic                expect_fe    [BANKS][SLOTS];
  logic [1:0]          expect_status[BANKS][SLOTS];
  int                  expect_way   [BANKS][SLOTS];
  logic                expect_int   [BANKS][SLOTS];
  logic [1:0]          expect_kind  [BANKS][SLOTS];
  int                  expect_set   [BANKS][SLOTS];
  logic                expect_alloc [BANKS][SLOTS];
  int                  expect_context[BANKS][SLOTS];
  logic                expect_drop  [BANKS][SLOTS];
  int                  expect_drop_way[BANKS][SLOTS];

  // counts of interesting events, to show that a case was reached
  int count_drop;
  int count_full;
  int count_hit;
  int count_inserted;
  int count_freed;
  int count_not_found;
  int count_stale;
  int count_double_insert;
  int count_distance [5];

  logic [31:0] random_state;

  function automatic int next_random(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  // MODEL STEPS
  task automatic model_reset();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          model_tag[b][s][w] = '0;
          model_state[b][s][w] = WAY_FREE;
          model_age[b][s][w] = w;
        end
      end
      for (int i = 0; i < SLOTS; i++) begin
        expect_cycle[b][i] = -1;
      end
    end
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      model_valid[e] = 1'b0;
      model_drop[e] = 1'b0;
    end
  endtask

  function automatic int model_in_flight();
    int count = 0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (model_valid[e]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int model_entry_of_slot(input int bank, input int set, input int way);
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (model_valid[e] && model_bank[e] == bank && model_set[e] == set && model_way[e] == way) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic expect_clear(input int bank, input int due);
    int i = due % SLOTS;
    expect_cycle[bank][i] = due;
    expect_fe[bank][i] = 1'b0;
    expect_int[bank][i] = 1'b0;
    expect_alloc[bank][i] = 1'b0;
    expect_drop[bank][i] = 1'b0;
  endtask

  task automatic model_alloc(input int bank, input int set, input logic [TAG_BITS-1:0] tag, input int context_word, input int due);
    int i = due % SLOTS;
    int victim = -1;
    int victim_age = -1;
    int live = 0;
    expect_clear(bank, due);
    expect_fe[bank][i] = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      if (model_state[bank][set][w] == WAY_FREE && model_age[bank][set][w] > victim_age) begin
        victim = w;
        victim_age = model_age[bank][set][w];
      end
    end
    if (victim < 0) begin
      expect_status[bank][i] = DIR_FULL;
      count_full++;
      return;
    end
    expect_status[bank][i] = DIR_DONE;
    expect_way[bank][i] = victim;
    expect_alloc[bank][i] = 1'b1;
    expect_set[bank][i] = set;
    expect_context[bank][i] = context_word;
    for (int w = 0; w < WAYS; w++) begin
      if (model_state[bank][set][w] == WAY_STAGED && model_tag[bank][set][w] == tag) begin
        model_state[bank][set][w] = WAY_STALE;
      end
      if (model_age[bank][set][w] < victim_age) begin
        model_age[bank][set][w]++;
      end
    end
    model_state[bank][set][victim] = WAY_STAGED;
    model_tag[bank][set][victim] = tag;
    model_age[bank][set][victim] = 0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (model_valid[e] && !model_drop[e] && model_bank[e] == bank && model_set[e] == set && model_tag_of[e] == tag) begin
        live++;
        model_drop[e] = 1'b1;
        expect_drop[bank][i] = 1'b1;
        expect_drop_way[bank][i] = model_way[e];
        count_drop++;
      end
    end
    if (live > 1) begin
      $display("ERROR model: %0d live entries for one LBA", live);
      errors++;
    end
  endtask

  task automatic model_lookup(input int bank, input int set, input logic [TAG_BITS-1:0] tag, input int due);
    int i = due % SLOTS;
    expect_clear(bank, due);
    expect_fe[bank][i] = 1'b1;
    expect_status[bank][i] = DIR_MISS;
    for (int w = 0; w < WAYS; w++) begin
      if (model_state[bank][set][w] == WAY_STAGED && model_tag[bank][set][w] == tag) begin
        expect_status[bank][i] = DIR_DONE;
        expect_way[bank][i] = w;
        count_hit++;
      end
    end
  endtask

  task automatic model_internal(input int bank, input logic [1:0] kind, input int set, input int way, input int due);
    int i = due % SLOTS;
    int entry;
    expect_clear(bank, due);
    expect_int[bank][i] = 1'b1;
    expect_kind[bank][i] = kind;
    expect_set[bank][i] = set;
    expect_way[bank][i] = way;
    expect_status[bank][i] = INT_NOT_FOUND;
    if (kind == INT_FETCH) begin
      if (model_state[bank][set][way] == WAY_STAGED) begin
        entry = -1;
        for (int e = TRACKER_ENTRIES - 1; e >= 0; e--) begin
          if (!model_valid[e]) begin
            entry = e;
          end
        end
        if (entry < 0) begin
          $display("ERROR model: tracker overflow");
          errors++;
          return;
        end
        model_valid[entry] = 1'b1;
        model_drop[entry] = 1'b0;
        model_bank[entry] = bank;
        model_set[entry] = set;
        model_way[entry] = way;
        model_tag_of[entry] = model_tag[bank][set][way];
        expect_status[bank][i] = INT_DONE_STAGED;
        count_inserted++;
      end else if (model_state[bank][set][way] == WAY_STALE) begin
        model_state[bank][set][way] = WAY_FREE;
        expect_status[bank][i] = INT_DONE_STALE;
        count_stale++;
      end else begin
        count_not_found++;
      end
    end else begin
      entry = model_entry_of_slot(bank, set, way);
      if (entry >= 0) begin
        model_valid[entry] = 1'b0;
        model_state[bank][set][way] = WAY_FREE;
        expect_status[bank][i] = INT_DONE_FREED;
        count_freed++;
      end else begin
        count_not_found++;
      end
    end
  endtask

  // DRIVERS
  // An operation is driven for one cycle and taken at the next rising edge.
  int driven_cycle [BANKS];

  task automatic claim_bank(input int bank);
    if (driven_cycle[bank] == cycle) begin
      $display("ERROR testbench drives bank %0d twice in cycle %0d", bank, cycle);
      errors++;
    end
    driven_cycle[bank] = cycle;
  endtask

  task automatic idle_inputs();
    fe_op_valid = '0;
    int_op_valid = '0;
  endtask

  task automatic drive_alloc(input int bank, input int set, input logic [TAG_BITS-1:0] tag, input int context_word);
    claim_bank(bank);
    fe_op_valid[bank] = 1'b1;
    fe_op_lookup[bank] = 1'b0;
    fe_op_set[bank*SET_BITS +: SET_BITS] = SET_BITS'(set);
    fe_op_tag[bank*TAG_BITS +: TAG_BITS] = tag;
    fe_op_context[bank*CONTEXT_BITS +: CONTEXT_BITS] = CONTEXT_BITS'(context_word);
    model_alloc(bank, set, tag, context_word, cycle + LATENCY);
  endtask

  task automatic drive_lookup(input int bank, input int set, input logic [TAG_BITS-1:0] tag);
    claim_bank(bank);
    fe_op_valid[bank] = 1'b1;
    fe_op_lookup[bank] = 1'b1;
    fe_op_set[bank*SET_BITS +: SET_BITS] = SET_BITS'(set);
    fe_op_tag[bank*TAG_BITS +: TAG_BITS] = tag;
    fe_op_context[bank*CONTEXT_BITS +: CONTEXT_BITS] = '1;
    model_lookup(bank, set, tag, cycle + LATENCY);
  endtask

  task automatic drive_internal(input int bank, input logic [1:0] kind, input int set, input int way);
    claim_bank(bank);
    int_op_valid[bank] = 1'b1;
    int_op_kind[bank*2 +: 2] = kind;
    int_op_set[bank*SET_BITS +: SET_BITS] = SET_BITS'(set);
    int_op_way[bank*WAY_BITS +: WAY_BITS] = WAY_BITS'(way);
    model_internal(bank, kind, set, way, cycle + LATENCY);
  endtask

  // one cycle: the rising edge takes the inputs, results are checked after it
  task automatic step();
    @(posedge clk_core);
    #1;
    idle_inputs();
    @(negedge clk_core);
    check_outputs();
  endtask

  task automatic wait_cycles(input int count);
    for (int n = 0; n < count; n++) begin
      step();
    end
  endtask

  // CHECKER
  task automatic check_field(input string name, input int bank, input int seen, input int wanted);
    checks++;
    if (seen != wanted) begin
      $display("ERROR cycle %0d bank %0d: %s is %0d, expected %0d", cycle, bank, name, seen, wanted);
      errors++;
    end
  endtask

  task automatic check_outputs();
    int i;
    logic due;
    logic want_fe;
    logic want_int;
    logic want_alloc;
    logic want_drop;
    for (int b = 0; b < BANKS; b++) begin
      i = cycle % SLOTS;
      due = expect_cycle[b][i] == cycle;
      want_fe = due && expect_fe[b][i];
      want_int = due && expect_int[b][i];
      want_alloc = due && expect_alloc[b][i];
      want_drop = due && expect_drop[b][i];
      check_field("fe_result_valid", b, int'(fe_result_valid[b]), int'(want_fe));
      check_field("int_result_valid", b, int'(int_result_valid[b]), int'(want_int));
      check_field("alloc_done_valid", b, int'(alloc_done_valid[b]), int'(want_alloc));
      check_field("drop_valid", b, int'(drop_valid[b]), int'(want_drop));
      if (want_fe && fe_result_valid[b]) begin
        check_field("fe_result_status", b, int'(fe_result_status[b*2 +: 2]), int'(expect_status[b][i]));
        if (expect_status[b][i] == DIR_DONE) begin
          check_field("fe_result_way", b, int'(fe_result_way[b*WAY_BITS +: WAY_BITS]), expect_way[b][i]);
        end
      end
      if (want_int && int_result_valid[b]) begin
        check_field("int_result_kind", b, int'(int_result_kind[b*2 +: 2]), int'(expect_kind[b][i]));
        check_field("int_result_status", b, int'(int_result_status[b*2 +: 2]), int'(expect_status[b][i]));
        check_field("int_result_set", b, int'(int_result_set[b*SET_BITS +: SET_BITS]), expect_set[b][i]);
        check_field("int_result_way", b, int'(int_result_way[b*WAY_BITS +: WAY_BITS]), expect_way[b][i]);
      end
      if (want_alloc && alloc_done_valid[b]) begin
        check_field("alloc_done_set", b, int'(alloc_done_set[b*SET_BITS +: SET_BITS]), expect_set[b][i]);
        check_field("alloc_done_way", b, int'(alloc_done_way[b*WAY_BITS +: WAY_BITS]), expect_way[b][i]);
        check_field("alloc_done_context", b, int'(alloc_done_context[b*CONTEXT_BITS +: CONTEXT_BITS]),
                    expect_context[b][i]);
      end
      if (want_drop && drop_valid[b]) begin
        check_field("drop_set", b, int'(drop_set[b*SET_BITS +: SET_BITS]), expect_set[b][i]);
        check_field("drop_way", b, int'(drop_way[b*WAY_BITS +: WAY_BITS]), expect_drop_way[b][i]);
      end
    end
    check_field("scan_out", 0, int'(scan_out), 0);
  endtask

  // DIRECTORY CONTENTS
  // Every row of both banks must hold free ways, tag 0 and ranks equal to the way numbers.
  task automatic check_cleared_rows();
    logic [63:0] row;
    for (int s = 0; s < SETS; s++) begin
      for (int r = 0; r < 4; r++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (b == 0) begin
            case (r)
              0: row = dut.g_bank[0].u_pipeline.g_ram[0].u_ram.u_ram.mem[s];
              1: row = dut.g_bank[0].u_pipeline.g_ram[1].u_ram.u_ram.mem[s];
              2: row = dut.g_bank[0].u_pipeline.g_ram[2].u_ram.u_ram.mem[s];
              default: row = dut.g_bank[0].u_pipeline.g_ram[3].u_ram.u_ram.mem[s];
            endcase
          end else begin
            case (r)
              0: row = dut.g_bank[1].u_pipeline.g_ram[0].u_ram.u_ram.mem[s];
              1: row = dut.g_bank[1].u_pipeline.g_ram[1].u_ram.u_ram.mem[s];
              2: row = dut.g_bank[1].u_pipeline.g_ram[2].u_ram.u_ram.mem[s];
              default: row = dut.g_bank[1].u_pipeline.g_ram[3].u_ram.u_ram.mem[s];
            endcase
          end
          checks++;
          if (row !== {32'(2*r + 1), 32'(2*r)}) begin
            $display("ERROR bank %0d row %0d ram %0d not cleared: %h", b, s, r, row);
            errors++;
          end
        end
      end
    end
  endtask

  // RESET AND CLEAR
  // The clear must take exactly one cycle a row, and no result may appear meanwhile.
  task automatic reset_and_clear();
    int wait_count = 0;
    idle_inputs();
    rst_core_n = 1'b0;
    model_reset();
    wait_cycles(4);
    rst_core_n = 1'b1;
    while (!init_done) begin
      step();
      wait_count++;
      if (wait_count > 200) begin
        $display("ERROR init_done did not rise");
        errors++;
        return;
      end
    end
    // one cycle for the slice's reset register, then one row a cycle
    check_field("clear cycles", 0, wait_count, CLEAR_CYCLES + 1);
    check_cleared_rows();
  endtask

  // DIRECTED CASES
  task automatic case_fill_set(input int bank, input int set, input int gap);
    for (int n = 0; n < WAYS + 1; n++) begin
      drive_alloc(bank, set, TAG_BITS'(32'h100 + n), n);
      wait_cycles(gap);
    end
    for (int n = 0; n < WAYS + 1; n++) begin
      drive_lookup(bank, set, TAG_BITS'(32'h100 + n));
      wait_cycles(gap);
    end
  endtask

  task automatic drain();
    wait_cycles(LATENCY + 2);
  endtask

  // frees every way of a set: fetch what is not in flight, then credit every slot
  task automatic empty_set(input int bank, input int set);
    for (int w = 0; w < WAYS; w++) begin
      if (model_entry_of_slot(bank, set, w) < 0) begin
        drive_internal(bank, INT_FETCH, set, w);
      end
      step();
    end
    for (int w = 0; w < WAYS; w++) begin
      drive_internal(bank, INT_CREDIT, set, w);
      step();
    end
    drain();
  endtask

  // Operations on one set, the given number of cycles apart.
  task automatic case_same_set(input int bank, input int set, input int distance);
    logic [TAG_BITS-1:0] tag_a = TAG_BITS'(32'h2A000 + distance);
    logic [TAG_BITS-1:0] tag_b = TAG_BITS'(32'h2B000 + distance);
    int hold = distance - 1;
    count_distance[distance]++;
    drive_alloc(bank, set, tag_a, 1);
    wait_cycles(distance);
    drive_lookup(bank, set, tag_a);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_b, 2);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_a, 3);
    wait_cycles(distance);
    drive_lookup(bank, set, tag_a);
    wait_cycles(distance);
    drive_internal(bank, INT_FETCH, set, 7);
    wait_cycles(distance);
    drive_internal(bank, INT_FETCH, set, 6);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_b, 4);
    wait_cycles(distance);
    drive_internal(bank, INT_CREDIT, set, 7);
    wait_cycles(distance);
    drive_internal(bank, INT_CREDIT, set, 7);
    wait_cycles(distance);
    drive_internal(bank, INT_RELEASE, set, 6);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_a, 5);
    wait_cycles(distance);
    drive_lookup(bank, set, tag_b);
    wait_cycles(distance);
    drive_internal(bank, INT_FETCH, set, 5);
    wait_cycles(distance);
    drive_lookup(bank, set, tag_b);
    wait_cycles(hold + 1);
    drain();
    empty_set(bank, set);
  endtask

  // Three writes of one LBA, each fetched before the next write.
  task automatic case_three_writes(input int bank, input int set, input int distance);
    logic [TAG_BITS-1:0] tag_x = TAG_BITS'(32'h3C000 + distance);
    int drops_before = count_drop;
    drive_alloc(bank, set, tag_x, 10);
    wait_cycles(distance);
    drive_internal(bank, INT_FETCH, set, 7);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_x, 11);
    wait_cycles(distance);
    drive_internal(bank, INT_FETCH, set, 6);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_x, 12);
    wait_cycles(distance);
    drive_lookup(bank, set, tag_x);
    wait_cycles(distance);
    drive_internal(bank, INT_RELEASE, set, 7);
    wait_cycles(distance);
    drive_internal(bank, INT_RELEASE, set, 6);
    wait_cycles(distance);
    drive_internal(bank, INT_FETCH, set, 5);
    wait_cycles(distance);
    drive_internal(bank, INT_CREDIT, set, 5);
    drain();
    check_field("drops of three writes", bank, count_drop - drops_before, 2);
  endtask

  // Two overwrites of an LBA in flight, close together: only the first may drop it.
  task automatic case_repeat_overwrite(input int bank, input int set, input int distance);
    logic [TAG_BITS-1:0] tag_x = TAG_BITS'(32'h3D000 + distance);
    int drops_before = count_drop;
    drive_alloc(bank, set, tag_x, 20);
    step();
    drive_internal(bank, INT_FETCH, set, 7);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_x, 21);
    wait_cycles(distance);
    drive_alloc(bank, set, tag_x, 22);
    drain();
    check_field("drops of repeated overwrites", bank, count_drop - drops_before, 1);
    drive_internal(bank, INT_RELEASE, set, 7);
    drain();
    empty_set(bank, set);
  endtask

  // Two fetches in one cycle, one per bank, then both credits in one cycle.
  task automatic case_double_insert(input int set);
    for (int b = 0; b < BANKS; b++) begin
      drive_alloc(b, set, TAG_BITS'(32'h4D000 + b), b);
    end
    step();
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_FETCH, set, 7);
    end
    count_double_insert++;
    step();
    for (int b = 0; b < BANKS; b++) begin
      drive_alloc(b, set, TAG_BITS'(32'h4D000 + b), 2 + b);
    end
    step();
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_CREDIT, set, 7);
    end
    step();
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_CREDIT, set, 7);
    end
    step();
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_FETCH, set, 6);
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      empty_set(b, set);
    end
  endtask

  // Credits and releases of slots that are not in flight.
  task automatic case_not_found(input int bank, input int set);
    int misses_before = count_not_found;
    drive_internal(bank, INT_CREDIT, set, 3);
    step();
    drive_internal(bank, INT_RELEASE, set, 4);
    step();
    drive_alloc(bank, set, TAG_BITS'(32'h5E000), 0);
    step();
    drive_internal(bank, INT_CREDIT, set, 7);
    step();
    drive_internal(bank, INT_FETCH, set, 0);
    wait_cycles(2);
    drive_internal(bank, INT_FETCH, set, 7);
    step();
    drive_internal(bank, INT_CREDIT, set, 7);
    step();
    drive_internal(bank, INT_RELEASE, set, 7);
    step();
    drive_internal(bank, INT_CREDIT, set, 7);
    drain();
    check_field("not found results", bank, count_not_found - misses_before, 6);
  endtask

  // Every tracker entry in use, the last two taken in one cycle.
  task automatic case_tracker_full();
    int slots = 0;
    int set = 0;
    while (slots < TRACKER_ENTRIES) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          drive_alloc(b, 64 + set, TAG_BITS'(32'h6F000 + 8 * set + w), w);
          step();
        end
      end
      set++;
      slots += BANKS * WAYS;
    end
    drain();
    slots = 0;
    for (int s = 0; s < set && slots < TRACKER_ENTRIES - 2; s++) begin
      for (int w = 0; w < WAYS && slots < TRACKER_ENTRIES - 2; w++) begin
        for (int b = 0; b < BANKS && slots < TRACKER_ENTRIES - 2; b++) begin
          drive_internal(b, INT_FETCH, 64 + s, w);
          slots++;
        end
        step();
      end
    end
    drain();
    check_field("entries in flight", 0, model_in_flight(), TRACKER_ENTRIES - 2);
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_FETCH, 64 + set - 1, WAYS - 1);
    end
    count_double_insert++;
    drain();
    check_field("entries in flight", 0, model_in_flight(), TRACKER_ENTRIES);
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_CREDIT, 64 + set - 1, WAYS - 1);
    end
    step();
    for (int b = 0; b < BANKS; b++) begin
      drive_internal(b, INT_FETCH, 64 + set - 1, WAYS - 1);
    end
    step();
    drive_alloc(0, 64, TAG_BITS'(32'h6F000), 0);
    drain();
    for (int s = 0; s < set; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int b = 0; b < BANKS; b++) begin
          drive_internal(b, INT_CREDIT, 64 + s, w);
        end
        step();
      end
    end
    drain();
    check_field("entries in flight", 0, model_in_flight(), 0);
  endtask

  // RANDOM TRAFFIC
  // Few sets and tags, so that operations meet on one set at every distance. A fetch names a slot
  // that is not in flight, as the block's walk does.
  task automatic random_traffic(input int operations, input logic finish);
    int set;
    int way;
    int choice;
    int context_word;
    logic [TAG_BITS-1:0] tag;
    for (int n = 0; n < operations; n++) begin
      for (int b = 0; b < BANKS; b++) begin
        set = 10 + next_random(3);
        way = next_random(WAYS);
        choice = next_random(100);
        if (next_random(4) == 0) begin
          continue;
        end
        tag = TAG_BITS'(next_random(6));
        context_word = next_random(1 << CONTEXT_BITS);
        if (choice < 35) begin
          drive_alloc(b, set, tag, context_word);
        end else if (choice < 50) begin
          drive_lookup(b, set, tag);
        end else if (choice < 75) begin
          if (model_entry_of_slot(b, set, way) < 0 && model_in_flight() < TRACKER_ENTRIES - 2) begin
            drive_internal(b, INT_FETCH, set, way);
          end
        end else if (choice < 90) begin
          drive_internal(b, INT_CREDIT, set, way);
        end else begin
          drive_internal(b, INT_RELEASE, set, way);
        end
      end
      step();
    end
    if (finish) begin
      drain();
    end
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    random_state = 32'h1F2E3D4C;
    driven_cycle[0] = -1;
    driven_cycle[1] = -1;
    fe_op_lookup = '0;
    fe_op_set = '0;
    fe_op_tag = '0;
    fe_op_context = '0;
    int_op_kind = '0;
    int_op_set = '0;
    int_op_way = '0;
    idle_inputs();
    rst_core_n = 1'b0;
    model_reset();
    @(negedge clk_core);

    reset_and_clear();

    // allocation in the first cycle after the clear
    drive_alloc(1, 127, TAG_BITS'(32'h7), 7);
    step();
    drain();

    for (int b = 0; b < BANKS; b++) begin
      case_fill_set(b, 5, 2);
      case_fill_set(b, 6, 1);
    end

    for (int distance = 1; distance <= 4; distance++) begin
      case_same_set(0, 20 + distance, distance);
      case_same_set(1, 20 + distance, distance);
    end

    for (int distance = 1; distance <= 4; distance++) begin
      case_three_writes(distance % BANKS, 30 + distance, distance);
    end

    for (int distance = 1; distance <= 3; distance++) begin
      case_repeat_overwrite(distance % BANKS, 35 + distance, distance);
    end

    case_double_insert(40);
    case_not_found(0, 41);
    case_not_found(1, 41);
    case_tracker_full();

    random_traffic(RANDOM_OPERATIONS, 1'b1);

    // reset in mid-traffic, then the tracker must be empty and the directory cleared
    random_traffic(50, 1'b0);
    reset_and_clear();
    drive_internal(0, INT_CREDIT, 10, 0);
    drive_internal(1, INT_CREDIT, 10, 0);
    step();
    drain();
    random_traffic(RANDOM_OPERATIONS / 4, 1'b1);

    // no clock reaches the pipeline while the slice is idle
    root_edges = 0;
    wait_cycles(30);
    check_field("root clock edges while idle", 0, root_edges, 0);

    $display("events: drop %0d full %0d hit %0d inserted %0d freed %0d stale %0d not_found %0d double_insert %0d",
             count_drop, count_full, count_hit, count_inserted, count_freed, count_stale, count_not_found,
             count_double_insert);
    if (errors == 0 && count_drop > 0 && count_full > 0 && count_stale > 0) begin
      $display("hwc_slice_tb: %0d checks: 1 passed, 0 failed", checks);
    end else begin
      $display("hwc_slice_tb: %0d checks, %0d errors: 0 passed, 1 failed", checks, errors);
    end
    $finish;
  end

endmodule
