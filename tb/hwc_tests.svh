// Runs of the write coalescer's testbench, one task each.

// HELPERS
function automatic logic [35:0] fresh_lba(int slice, int bank, int set);
  next_tag++;
  return make_lba(slice, bank, set, 26'(next_tag));
endfunction

// a set index, slice and bank taken from a running number, so that tests get sets of their own
int next_set;

function automatic logic [35:0] lba_in_set(int set_number);
  return fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128);
endfunction

task automatic commit_all(int unit, int count);
  int status;
  for (int offset = 0; offset < count; offset++) begin
    commit(unit, offset, status);
    expect_status(status, ST_OK, $sformatf("commit of unit %0d offset %0d", unit, offset));
  end
endtask

task automatic seal_ok(int unit);
  int status;
  seal(unit, status);
  expect_status(status, ST_OK, $sformatf("seal of unit %0d", unit));
endtask

task automatic alloc_ok(logic [35:0] lba, int unit, int offset, output int slot);
  int status;
  alloc(lba, unit, offset, status, slot);
  expect_status(status, ST_OK, $sformatf("allocation of %h in unit %0d offset %0d", lba, unit, offset));
endtask

// retries a FULL allocation until the walk frees a way
task automatic alloc_retry(logic [35:0] lba, int unit, int offset, output int slot);
  int status;
  int tries;
  tries = 0;
  do begin
    alloc(lba, unit, offset, status, slot);
    tries++;
    if (status == ST_FULL)
      wait_cycles(40);
  end while (status == ST_FULL && tries < 400);
  expect_status(status, ST_OK, $sformatf("allocation of %h in unit %0d offset %0d after retries", lba, unit, offset));
endtask

task automatic start_block(logic [63:0] address);
  reg_expect(REG_ID, ID_VALUE, "ID");
  set_base(address);
endtask

task automatic expect_status_register(string what);
  logic [31:0] value;
  reg_read(REG_STATUS, value);
  if (value[0] !== 1 || value[22:16] !== 0 || value[31:23] !== 0 || value[15:13] !== 0 || value[7:1] !== 0
      || value[12:8] != model.open_units())
    fail($sformatf("%s: STATUS %h with %0d open units", what, value, model.open_units()));
endtask

function automatic real nanoseconds(longint cycles);
  return cycles * period_ns;
endfunction

// WORKLOAD
// Sequential LBAs over full units, a link of 0.3 to 0.5 us latency and light
// back-pressure on every channel. The window runs from the end of the first
// unit's delivery to the end of the last but one.
task automatic test_workload();
  int units_total;
  longint window_start;
  longint window_end;
  realtime window_start_ns;
  longint beats_start;
  longint beats_end;
  real gbps;
  logic [35:0] first_lba;

  units_total = 6;
  watchdog_cycles = 120000;
  read_latency_min = 360;
  read_latency_max = 600;
  arready_percent = 90;
  rvalid_percent = 97;
  tready_percent = 97;
  credit_delay_min = 100;
  credit_delay_max = 900;
  start_block(64'h0000_0042_8000_0000);

  first_lba = 36'h1_2340_0000;
  for (int u = 0; u < units_total; u++) begin
    while (fill_busy >= 4)
      @(posedge clk_core);
    fork
      automatic int unit = u;
      fill_unit(unit, first_lba + 36'(unit * UNIT_SECTORS), UNIT_SECTORS, 1, 40, 300);
    join_none
    @(posedge clk_core);
  end

  // window
  while (model.stream_walk < 1)
    @(posedge clk_core);
  window_start = cycle;
  window_start_ns = $realtime;
  beats_start = model.whole_beats;
  while (model.stream_walk < units_total - 1)
    @(posedge clk_core);
  window_end = cycle;
  beats_end = model.whole_beats;
  gbps = (beats_end - beats_start) * 32.0 / nanoseconds(window_end - window_start);
  $display("FIGURE stream_gbps %0.2f", gbps);
  $display("FIGURE stream_window_start_ns %0.1f", window_start_ns);
  $display("FIGURE stream_window_end_ns %0.1f", $realtime);

  wait_drained(60000);

  // sequential LBAs spread evenly over the slices and banks
  foreach (model.walk[i]) begin
    int per_bank[8];
    per_bank = '{default: 0};
    foreach (model.walk[i].sectors[o])
      if (model.walk[i].sectors[o] != null)
        per_bank[model.walk[i].sectors[o].slot >> 10]++;
    foreach (per_bank[b])
      if (per_bank[b] != 6)
        fail($sformatf("unit %0d of sequential LBAs puts %0d sectors in slice %0d bank %0d, expected 6",
                       model.walk[i].unit, per_bank[b], b / 2, b % 2));
  end
  check_counters("after the workload");
  expect_status_register("after the workload");
endtask

// DIRECTORY RATE
// Twelve units take one allocation a cycle in turn, so alternate cycles go to
// bank 0 and bank 1 of slice 0, and the lookup port takes the other bank.
bit dirrate_running;
int dirrate_set[2];
int dirrate_offset[12];

task automatic dirrate_unit(int unit, int bank);
  int status;
  int slot;
  while (dirrate_running && dirrate_offset[unit] < UNIT_SECTORS) begin
    alloc(fresh_lba(0, bank, dirrate_set[bank] % 128), unit, dirrate_offset[unit], status, slot);
    dirrate_set[bank]++;
    expect_status(status, ST_OK, $sformatf("allocation of unit %0d offset %0d", unit, dirrate_offset[unit]));
    dirrate_offset[unit]++;
  end
endtask

task automatic test_dirrate();
  int id;
  int status;
  int slot;
  longint ops_start;
  longint window_start;
  real rate;
  logic [35:0] probe;
  logic [35:0] fetched_lbas[12];
  sector_rec fetched[12];

  watchdog_cycles = 20000;
  start_block(64'h0000_0000_4000_0000);

  // a lone request to an idle slice
  probe = fresh_lba(0, 0, 5);
  post_alloc(request_word(KIND_ALLOC, 31, 0, probe), id);
  wait_result(id, status, slot);
  expect_status(status, ST_OK, "first allocation");
  if (op_latency[id] != 7)
    fail($sformatf("allocation result %0d edges after acceptance without contention, expected the sixth edge",
                   op_latency[id] - 1));
  post_lookup(probe, id);
  wait_result(id, status, slot);
  if (op_latency[id] != 7 || status != 1)
    fail($sformatf("lookup result %0d edges after acceptance (hit %0d) without contention", op_latency[id] - 1, status));

  dirrate_running = 1;
  for (int u = 0; u < 12; u++) begin
    fork
      automatic int unit = u;
      dirrate_unit(unit, unit % 2);
    join_none
  end
  fork
    begin
      int bank;
      int count;
      bank = 1;
      count = 0;
      while (dirrate_running) begin
        if (lookup_queue.size() < 4) begin
          int lookup_id;
          post_lookup(fresh_lba(0, bank, random_range(0, 127)), lookup_id);
          bank = 1 - bank;
        end
        @(negedge clk_core);
      end
    end
  join_none

  wait_cycles(40);
  window_start = cycle;
  ops_start = alloc_accepts + lookup_accepts;
  wait_cycles(320);
  rate = real'(alloc_accepts + lookup_accepts - ops_start) / real'(cycle - window_start);
  $display("FIGURE dir_ops_per_cycle %0.3f", rate);
  dirrate_running = 0;
  wait_cycles(100);
  while (timeline.size() > 0 || alloc_queue.size() > 0 || lookup_queue.size() > 0)
    @(posedge clk_core);
  wait_cycles(20);
  check_counters("after the directory rate run");

  // fetches of slice 0 while allocations take its banks in turn, so that an
  // allocation with another key follows a fetch one or two cycles behind in
  // its bank. Read data is held, and each fetched LBA written again after the
  // stream must still turn its sector void.
  fetched_lbas[0] = probe;
  fetched[0] = model.units[31].sectors[0];
  for (int offset = 1; offset < 12; offset++) begin
    fetched_lbas[offset] = fresh_lba(0, offset % 2, 100 + offset);
    alloc_ok(fetched_lbas[offset], 31, offset, slot);
    fetched[offset] = model.units[31].sectors[offset];
  end
  commit_all(31, 12);
  hold_reads = 1;
  dirrate_running = 1;
  for (int u = 0; u < 12; u++) begin
    fork
      automatic int unit = u;
      dirrate_unit(unit, unit < 6 ? unit / 2 % 2 : unit % 2);
    join_none
  end
  wait_cycles(20);
  seal_ok(31);
  wait_cycles(300);
  dirrate_running = 0;
  while (alloc_queue.size() > 0 || timeline.size() > 0)
    @(posedge clk_core);
  for (int offset = 0; offset < 12; offset++)
    alloc_ok(fetched_lbas[offset], 30, offset, slot);
  wait_cycles(2 * DROP_WINDOW);
  hold_reads = 0;
  wait_drained(10000);
  foreach (fetched[offset])
    if (fetched[offset].void_t == NEVER)
      fail($sformatf("sector of unit 31 offset %0d, written again before its first beat, delivered whole", offset));
  check_counters("after fetches between allocations");
endtask

// IDLE
task automatic test_idle();
  longint activity;
  watchdog_cycles = 10000;
  wait_cycles(64);
  activity = output_activity;
  idle_gate_faults = 0;
  idle_check_armed = 1;
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  wait_cycles(4000);
  $display("FIGURE idle_end_ns %0.1f", $realtime);
  idle_check_armed = 0;
  if (idle_gate_checks == 0)
    $display("clock-gate enables at idle not checked: no check is bound to the gate cells");
  else
    $display("clock-gate enables at idle checked on %0d gate cells", idle_gate_checks);
  if (idle_gate_faults != 0)
    fail($sformatf("clock-gate enable high at idle in %0d gate cycles, first at %s", idle_gate_faults, idle_gate_first));
  if (output_activity != activity || fe_alloc_ready !== 1 || fe_lookup_ready !== 1 || seq_credit_ready !== 1)
    fail("idle block shows activity or is not ready");
  reg_expect(REG_STATUS, 32'h1, "STATUS at idle");
endtask

// RACES
// Overwrite of X against the fetch issue, then against the start of
// delivery of X's older copy; either outcome is accepted, as the table of
// requests that meet allows.
task automatic overwrite_sweep(int delay_first, int delay_last, int delay_step, int overwrite_unit,
                               inout int overwrite_offset);
  for (int delay = delay_first; delay <= delay_last; delay += delay_step) begin
    int unit;
    int slot;
    int id;
    int status;
    logic [35:0] lba;
    unit = (delay / delay_step) % 8;
    wait_unit_free(unit);
    lba = lba_in_set(next_set++);
    alloc_ok(lba, unit, 0, slot);
    commit_all(unit, 1);
    post_alloc(request_word(KIND_SEAL, unit, 0, 36'(random32())), id);
    wait_cycles(delay);
    alloc_ok(lba, overwrite_unit, overwrite_offset, slot);
    commit(overwrite_unit, overwrite_offset, status);
    expect_status(status, ST_OK, "commit of the overwrite");
    overwrite_offset++;
    wait_result(id, status, slot);
    expect_status(status, ST_OK, "seal");
  end
endtask

task automatic test_races();
  int overwrite_offset;
  int slot;
  int status;
  int alloc_id;
  int lookup_id;
  int alloc_slot;
  logic [35:0] lba;
  logic [35:0] other;
  int set_number;
  int slots[8];
  int same_offset;

  watchdog_cycles = 150000;
  read_latency_min = 20;
  read_latency_max = 30;
  start_block(64'h0000_0001_0000_0000);

  // overwrite against fetch issue
  overwrite_offset = 0;
  overwrite_sweep(0, 30, 2, 20, overwrite_offset);

  // overwrite against start of delivery
  read_latency_min = 40;
  read_latency_max = 40;
  overwrite_sweep(20, 140, 4, 20, overwrite_offset);
  seal_ok(20);
  $display("overwrites of an older copy in its walk: %0d void, %0d whole", model.outcome_void, model.outcome_whole);
  read_latency_min = 20;
  read_latency_max = 30;

  // allocation and lookup in one cycle, one bank, other LBAs
  same_offset = 0;
  for (int i = 0; i < 6; i++) begin
    set_number = next_set++;
    lba = lba_in_set(set_number);
    other = fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8 + 1 + i) % 128);
    if (i % 2 == 1) begin
      alloc_ok(other, 21, same_offset, slot);
      same_offset++;
    end
    @(negedge clk_core);
    post_alloc(request_word(KIND_ALLOC, 21, same_offset, lba), alloc_id);
    post_lookup(other, lookup_id);
    wait_result(alloc_id, status, alloc_slot);
    expect_status(status, ST_OK, "allocation beside a lookup in its bank");
    same_offset++;
    wait_result(lookup_id, status, slot);
    if (accept_t_of(alloc_id) != accept_t_of(lookup_id))
      $display("note: same-bank pair %0d accepted in different cycles", i);
  end

  // allocation and lookup in one cycle, one LBA, then a lookup to another slice
  for (int i = 0; i < 4; i++) begin
    int hit_slot;
    int far_id;
    lba = lba_in_set(next_set++);
    @(negedge clk_core);
    post_alloc(request_word(KIND_ALLOC, 22, i, lba), alloc_id);
    post_lookup(lba, lookup_id);
    post_lookup(lba + 36'd1, far_id);
    wait_result(alloc_id, status, alloc_slot);
    expect_status(status, ST_OK, "allocation beside a lookup of its LBA");
    wait_result(lookup_id, status, hit_slot);
    if (status != 1 || hit_slot != alloc_slot)
      fail($sformatf("lookup in the allocation's cycle: hit %0d slot %h, expected slot %h", status, hit_slot, alloc_slot));
    wait_result(far_id, status, slot);
  end
  commit_all(21, same_offset);
  seal_ok(21);
  commit_all(22, 4);
  seal_ok(22);
  wait_drained(40000);

  // credit of slot S against an allocation into S's set
  credit_manual = 1;
  set_number = next_set++;
  for (int w = 0; w < 8; w++)
    alloc_ok(fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128), 23, w, slots[w]);
  commit_all(23, 8);
  seal_ok(23);
  while (credit_held.size() < 8)
    @(posedge clk_core);
  wait_unit_free(23);
  for (int i = 0; i < 8; i++) begin
    credit_t entry;
    int offset_delay;
    int id;
    offset_delay = i % 5 - 2;
    @(negedge clk_core);
    entry.slot = credit_held.pop_front();
    if (offset_delay <= 0) begin
      post_alloc(request_word(KIND_ALLOC, 24, i, fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128)), id);
      wait_cycles(-offset_delay);
      entry.due = cycle;
      credit_pending.push_back(entry);
    end else begin
      entry.due = cycle;
      credit_pending.push_back(entry);
      wait_cycles(offset_delay);
      post_alloc(request_word(KIND_ALLOC, 24, i, fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128)), id);
    end
    wait_result(id, status, slot);
    if (status == ST_FULL)
      alloc_retry(fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128), 24, i, slot);
    else
      expect_status(status, ST_OK, "allocation against a credit");
  end
  credit_manual = 0;
  commit_all(24, 8);
  seal_ok(24);
  wait_drained(60000);
  check_counters("after the races");
endtask

function automatic longint accept_t_of(int id);
  return accept_t.exists(id) ? accept_t[id] : -1;
endfunction

// UNITS
// A seal posted this many cycles after a unit's 48th allocation meets its
// fill result in one cycle of the unit table.
localparam int FILL_SEAL_GAP = 6;

task automatic test_units();
  int slot;
  int status;
  int id;
  int ids[4];
  logic [35:0] lba;
  logic [35:0] zone[8];
  int set_number;
  longint ready_low;

  watchdog_cycles = 150000;
  read_latency_min = 20;
  read_latency_max = 40;
  start_block(64'h0000_0003_0000_0000);

  // numbers never opened: a seal or commit is ORDER, an allocation past offset 0 is BUSY
  begin
    int seals[UNITS];
    int commits[UNITS];
    int allocs[UNITS];
    for (int u = 0; u < UNITS; u++) begin
      post_alloc(request_word(KIND_SEAL, u, 0, 36'(random32())), seals[u]);
      post_alloc(request_word(KIND_COMMIT, u, u % UNIT_SECTORS, 36'(random32())), commits[u]);
      post_alloc(request_word(KIND_ALLOC, u, 1 + u % (UNIT_SECTORS - 1), lba_in_set(next_set++)), allocs[u]);
    end
    for (int u = 0; u < UNITS; u++) begin
      wait_result(seals[u], status, slot);
      expect_status(status, ST_ORDER, $sformatf("seal of unit %0d, never opened", u));
      wait_result(commits[u], status, slot);
      expect_status(status, ST_ORDER, $sformatf("commit of unit %0d, never opened", u));
      wait_result(allocs[u], status, slot);
      expect_status(status, ST_BUSY, $sformatf("allocation past offset 0 of unit %0d, never opened", u));
    end
  end
  reg_expect(REG_STATUS, 32'h1, "STATUS before any unit is opened");

  // nine writes of one LBA at queue depth 1: eight fill the set, the ninth is
  // FULL until the sealed unit's walk frees the stale ways
  lba = lba_in_set(next_set++);
  for (int offset = 0; offset < 8; offset++) begin
    alloc_ok(lba, 0, offset, slot);
    commit_all_one(0, offset);
  end
  alloc(lba, 0, 8, status, slot);
  expect_status(status, ST_FULL, "ninth write of one LBA");
  seal_ok(0);
  alloc_retry(lba, 1, 0, slot);
  commit_all(1, 1);
  seal_ok(1);
  wait_drained(30000);

  // a lookup that hits an uncommitted slot; the host read waits for the commit
  lba = lba_in_set(next_set++);
  alloc_ok(lba, 2, 0, id);
  begin
    bit hit;
    lookup(lba, hit, slot);
    if (!hit || slot != id)
      fail($sformatf("lookup of an uncommitted allocation: hit %0d slot %h, expected %h", hit, slot, id));
  end
  commit_all(2, 1);
  if (model.memory[id] != model.next_content)
    fail("host read after the commit does not see the new data");

  // a FULL among pipelined allocations of one unit: the requests behind it
  // are refused with ORDER, and the unit's sectors end at the right offsets
  set_number = next_set++;
  for (int w = 0; w < 8; w++) begin
    zone[w] = fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128);
    alloc_ok(zone[w], 3, w, slot);
  end
  commit_all(3, 8);
  alloc_ok(lba_in_set(next_set++), 2, 1, slot);
  @(negedge clk_core);
  post_alloc(request_word(KIND_ALLOC, 2, 2, fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128)), ids[0]);
  post_alloc(request_word(KIND_ALLOC, 2, 3, lba_in_set(next_set++)), ids[1]);
  post_alloc(request_word(KIND_ALLOC, 2, 2, lba_in_set(next_set++)), ids[2]);
  post_alloc(request_word(KIND_SEAL, 2, 0, 36'd0), ids[3]);
  wait_result(ids[0], status, slot);
  expect_status(status, ST_FULL, "pipelined allocation into a full set");
  for (int i = 1; i < 4; i++) begin
    wait_result(ids[i], status, slot);
    expect_status(status, ST_ORDER, "request behind a pipelined allocation");
  end
  alloc_ok(lba_in_set(next_set++), 2, 2, slot);
  alloc_ok(lba_in_set(next_set++), 2, 3, slot);
  for (int offset = 1; offset < 4; offset++)
    commit_all_one(2, offset);
  seal_ok(2);
  seal_ok(3);
  wait_drained(30000);

  // back-to-back allocations into one offset-table row, sixteen units side
  // by side, then a burst of seals that writes sixteen partial rows at once
  ready_low = 0;
  for (int offset = 0; offset < 5; offset++) begin
    int round[16];
    for (int u = 0; u < 16; u++)
      if (offset < 2 || u < 8)
        post_alloc(request_word(KIND_ALLOC, u, offset, lba_in_set(next_set++)), round[u]);
    for (int u = 0; u < 16; u++)
      if (offset < 2 || u < 8) begin
        wait_result(round[u], status, slot);
        expect_status(status, ST_OK, $sformatf("back-to-back allocation of unit %0d offset %0d", u, offset));
      end
  end
  for (int u = 0; u < 16; u++)
    for (int offset = 0; offset < (u < 8 ? 5 : 2); offset++) begin
      model.write_sector(u, offset);
      post_alloc(request_word(KIND_COMMIT, u, offset, 36'd0), id);
    end
  begin
    int seals[16];
    longint low_start;
    low_start = cycle;
    for (int u = 0; u < 16; u++)
      post_alloc(request_word(KIND_SEAL, u, 0, 36'd0), seals[u]);
    while (alloc_queue.size() > 0) begin
      @(posedge clk_core);
      if (fe_alloc_valid && !fe_alloc_ready)
        ready_low++;
    end
    for (int u = 0; u < 16; u++) begin
      wait_result(seals[u], status, slot);
      expect_status(status, ST_OK, $sformatf("seal of unit %0d in a burst", u));
    end
  end
  $display("fe_alloc_ready low for %0d cycles in the burst of commits and seals", ready_low);
  wait_drained(60000);

  // sixteen units open while others are fetched, and BUSY
  set_fetch(0);
  for (int u = 0; u < 5; u++) begin
    alloc_ok(lba_in_set(next_set++), u, 0, slot);
    commit_all(u, 1);
    seal_ok(u);
  end
  for (int u = 5; u < 21; u++)
    alloc_ok(lba_in_set(next_set++), u, 0, slot);
  alloc(lba_in_set(next_set++), 21, 0, status, slot);
  expect_status(status, ST_BUSY, "seventeenth open unit");
  seal_ok(20);
  alloc(lba_in_set(next_set++), 21, 0, status, slot);
  expect_status(status, ST_BUSY, "twenty-second unit number in use");
  alloc(lba_in_set(next_set++), 0, 1, status, slot);
  expect_status(status, ST_BUSY, "allocation into a complete unit");
  alloc(lba_in_set(next_set++), 20, 1, status, slot);
  expect_status(status, ST_BUSY, "allocation into a sealed unit");
  reg_expect(REG_STATUS, {19'd0, 5'd15, 8'd1}, "STATUS with fifteen open units and fetch disabled");
  set_fetch(1);
  wait_unit_free(0);
  alloc_ok(lba_in_set(next_set++), 21, 0, slot);
  for (int u = 5; u < 20; u++)
    alloc_ok(lba_in_set(next_set++), u, 1, slot);
  for (int u = 5; u < 22; u++)
    commit_all(u, u < 20 ? 2 : 1);
  for (int u = 5; u < 22; u++)
    if (u != 20)
      seal_ok(u);
  wait_drained(80000);
  check_counters("after the unit cases");
  expect_status_register("after the unit cases");

  // an allocation at offset 0 answered FULL still opens its number
  set_number = next_set++;
  for (int w = 0; w < WAYS; w++)
    alloc_ok(fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128), 31, w, slot);
  for (int u = 0; u < OPEN_LIMIT - 1; u++) begin
    alloc(fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128), u, 0, status, slot);
    expect_status(status, ST_FULL, $sformatf("allocation of unit %0d at offset 0 into a full set", u));
  end
  reg_expect(REG_STATUS, {19'd0, 5'd16, 8'd1}, "STATUS with fifteen units opened by FULL results");
  alloc(lba_in_set(next_set++), OPEN_LIMIT - 1, 0, status, slot);
  expect_status(status, ST_BUSY, "seventeenth open unit after openings by FULL results");
  for (int u = 0; u < OPEN_LIMIT - 1; u++)
    seal_ok(u);
  alloc(lba_in_set(next_set++), OPEN_LIMIT - 2, 0, status, slot);
  expect_status(status, ST_BUSY, "allocation into a unit sealed with no sector");
  seal(OPEN_LIMIT - 2, status);
  expect_status(status, ST_ORDER, "second seal of a unit with no sector");
  commit_all(31, WAYS);
  seal_ok(31);
  wait_drained(40000);
  check_counters("after openings by FULL results");
  expect_status_register("after openings by FULL results");

  // rows of unit 0 against seals that queue other units, gaps of 0 to 10
  // cycles, then its last allocation fills it beside a seal
  for (int row = 0; row < UNIT_SECTORS / 4; row++) begin
    int sealed_unit;
    int seal_id;
    sealed_unit = row + 1;
    for (int offset = 4 * row; offset < 4 * row + 3; offset++) begin
      alloc_ok(lba_in_set(next_set++), 0, offset, slot);
      commit_all_one(0, offset);
    end
    alloc_ok(lba_in_set(next_set++), sealed_unit, 0, slot);
    commit_all_one(sealed_unit, 0);
    @(negedge clk_core);
    post_alloc(request_word(KIND_ALLOC, 0, 4 * row + 3, lba_in_set(next_set++)), id);
    wait_cycles(row < 11 ? row : FILL_SEAL_GAP);
    post_alloc(request_word(KIND_SEAL, sealed_unit, 0, 36'(random32())), seal_id);
    wait_result(id, status, slot);
    expect_status(status, ST_OK, $sformatf("allocation of unit 0 offset %0d beside a seal", 4 * row + 3));
    wait_result(seal_id, status, slot);
    expect_status(status, ST_OK, $sformatf("seal of unit %0d beside a row of unit 0", sealed_unit));
    commit_all_one(0, 4 * row + 3);
  end
  wait_drained(40000);
  check_counters("after rows and seals side by side");
endtask

task automatic commit_all_one(int unit, int offset);
  int status;
  commit(unit, offset, status);
  expect_status(status, ST_OK, $sformatf("commit of unit %0d offset %0d", unit, offset));
endtask

// DELIVERY
task automatic test_delivery();
  int slot;
  int status;
  logic [35:0] lba;
  logic [35:0] shared_lba;
  logic [35:0] error_lbas[2];
  int error_slots[2];
  sector_rec waiting_sector;
  logic [35:0] held_lbas[WAYS];
  int held_slots[WAYS];
  int set_number;

  watchdog_cycles = 150000;
  read_latency_min = 20;
  read_latency_max = 80;
  start_block(64'h0000_0007_FFE0_0000);

  // commits held back: no read of a slot comes before its commit
  fork
    fill_unit(0, lba_in_set(next_set++), 10, 5, 200, 1500);
  join_none
  wait_cycles(20);
  while (fill_busy > 0)
    @(posedge clk_core);
  wait_drained(30000);

  // nine and more tags' first beats interleaved beat by beat while the stream reads
  interleave = 1;
  hold_reads = 1;
  rvalid_percent = 100;
  fork
    fill_unit(1, lba_in_set(next_set++), 3, 9, 0, 10);
  join_none
  while (reads.size() < 12)
    @(posedge clk_core);
  wait_cycles(10);
  hold_reads = 0;
  wait_drained(30000);
  $display("rvalid high with rready low for %0d cycles", rready_low);
  interleave = 0;
  rvalid_percent = 90;

  // three writes of one LBA while older copies are in flight; no other sector is dropped
  read_latency_min = 150;
  read_latency_max = 250;
  shared_lba = lba_in_set(next_set++);
  for (int round = 0; round < 3; round++) begin
    int unit;
    unit = 2 + round;
    alloc_ok(lba_in_set(next_set++), unit, 0, slot);
    alloc_ok(shared_lba, unit, 1, slot);
    alloc_ok(lba_in_set(next_set++), unit, 2, slot);
    commit_all(unit, 3);
    seal_ok(unit);
    while (!(model.walk.size() > 0 && model.read_walk >= model.walk.size() - 1 && reads.size() > 0))
      @(posedge clk_core);
    wait_cycles(round * 30);
  end
  wait_drained(40000);

  // errors: one inside a sector and one on its last read; the credit is
  // withheld until the LBA is staged again, and the new data is kept
  read_latency_min = 20;
  read_latency_max = 60;
  for (int i = 0; i < 2; i++) begin
    error_lbas[i] = lba_in_set(next_set++);
    alloc_ok(error_lbas[i], 5, i, error_slots[i]);
    error_plan[error_slots[i]] = i == 0 ? 53 : 120;
    if (i == 1)
      decode_error[error_slots[i]] = 1;
  end
  alloc_ok(lba_in_set(next_set++), 5, 2, slot);
  commit_all(5, 3);
  seal_ok(5);
  stray_beats = 3;
  wait_drained(30000);
  if (model.withheld_slot.size() != 2)
    fail($sformatf("%0d sectors delivered with the error bit, expected 2", model.withheld_slot.size()));
  for (int i = 0; i < 2; i++)
    alloc_ok(error_lbas[i], 6, i, slot);
  commit_all(6, 2);
  seal_ok(6);
  wait_drained(30000);
  for (int i = 0; i < 2; i++)
    if (model.way_in_flight[error_slots[i]])
      fail($sformatf("withheld credit of slot %h not returned after its LBA was staged again", error_slots[i]));

  // overwrite of a fetched sector that waits for a tag: read data is held, so
  // eight sectors take all 64 tags and the ninth stays fetched with no read
  hold_reads = 1;
  for (int offset = 0; offset <= 8; offset++) begin
    lba = lba_in_set(next_set++);
    alloc_ok(lba, 7, offset, slot);
  end
  waiting_sector = model.units[7].sectors[8];
  commit_all(7, 9);
  seal_ok(7);
  while (reads.size() < TAGS)
    @(posedge clk_core);
  wait_cycles(40);
  alloc_ok(lba, 8, 0, slot);
  commit_all(8, 1);
  seal_ok(8);
  wait_cycles(DROP_WINDOW);
  hold_reads = 0;
  wait_drained(30000);
  if (waiting_sector.void_t == NEVER || waiting_sector.reads != 0)
    fail($sformatf("sector overwritten while it waited for a tag: %0d reads, %s", waiting_sector.reads,
                   waiting_sector.void_t == NEVER ? "delivered whole" : "void"));

  // a set held by errored sectors alone: staging any of their LBAs again is FULL while every
  // credit is withheld, and the set drains once firmware returns the credits itself
  set_number = next_set++;
  for (int w = 0; w < WAYS; w++) begin
    held_lbas[w] = fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128);
    alloc_ok(held_lbas[w], 9, w, held_slots[w]);
    error_plan[held_slots[w]] = 16 * w + 3;
  end
  commit_all(9, WAYS);
  seal_ok(9);
  wait_drained(30000);
  if (model.withheld_slot.size() != WAYS)
    fail($sformatf("%0d credits withheld in a set of errored sectors, expected %0d", model.withheld_slot.size(), WAYS));
  for (int round = 0; round < 2; round++) begin
    alloc(held_lbas[round], 10, 0, status, slot);
    expect_status(status, ST_FULL, "staging an LBA again into a set held by errored sectors");
    wait_cycles(FREE_BOUND);
  end
  foreach (held_lbas[w])
    if (model.withheld_slot.exists(held_lbas[w])) begin
      credit_t entry;
      entry.slot = model.withheld_slot[held_lbas[w]];
      entry.due = cycle;
      credit_pending.push_back(entry);
      model.withheld_slot.delete(held_lbas[w]);
    end
  for (int w = 0; w < WAYS; w++)
    alloc_retry(held_lbas[w], 10, w, slot);
  commit_all(10, WAYS);
  seal_ok(10);
  wait_drained(30000);
  foreach (held_slots[w])
    if (model.way_in_flight[held_slots[w]])
      fail($sformatf("errored slot %h still in flight after firmware returned its credit", held_slots[w]));

  // base written between the reads of one sector
  base_between_reads();
  check_counters("after the delivery cases");

  // 21 complete units queued
  full_walk_queue();
endtask

// HMB_BASE_LO is written once read 0 of the first sector is taken, with reads taken slowly so that
// the write lands among that sector's reads. The model takes either base for the sectors read
// after the write was posted, and holds every read of a sector to the base of its read 0.
task automatic base_between_reads();
  int slot;

  read_latency_min = 20;
  read_latency_max = 60;
  set_base(64'h0000_0040_0000_0000);
  set_fetch(1);
  arready_percent = 5;
  first_reads.delete();
  for (int offset = 0; offset < 2; offset++)
    alloc_ok(lba_in_set(next_set++), 11, offset, slot);
  commit_all(11, 2);
  seal_ok(11);
  while (first_reads.size() == 0)
    @(posedge clk_core);

  model.base_previous = model.base;
  model.base = 64'h0000_0040_8000_0000;
  model.base_moving = 1;
  reg_write_value(REG_BASE_LO, 32'h8000_0000);
  reg_expect(REG_BASE_LO, 32'h8000_0000, "HMB_BASE_LO written during a sector's reads");
  wait_drained(30000);
  model.base_moving = 0;
  arready_percent = 90;
endtask

// WALK QUEUE
// Fetch is held off while 21 units on 21 numbers become complete, filling the walk's queue of 21.
// Each time the last beat of a unit's walk is sent, its number is opened again and a unit of the
// same size completed on it, so the queue stays full while the stream runs at full rate. Units
// alternate between 32 sectors and 1 or 2, sealed. The walk must finish a small unit while the
// large one ahead of it is still being sent with the queue full, and with large units of 28
// sectors or fewer it never gets that far ahead.
localparam int QUEUE_LARGE = 32;
localparam int QUEUE_REFILLS = 12;

int queue_lba_count;
int queue_sizes[UNITS];
int queue_refills_done;
int queue_refills_finished;
int queue_full_ends;
bit queue_watch;

function automatic logic [35:0] queue_lba();
  queue_lba_count++;
  return 36'h4_5600_0000 + 36'(queue_lba_count);
endfunction

task automatic queue_unit(int unit, int count, bit reopened);
  int ids[$];
  int id;
  int status;
  int slot;
  for (int offset = 0; offset < count; offset++) begin
    alloc(queue_lba(), unit, offset, status, slot);
    if (offset == 0 && reopened)
      expect_status(status, ST_OK, $sformatf("allocation at offset 0 to unit %0d, whose walk has ended, must open it", unit));
    else
      expect_status(status, ST_OK, $sformatf("allocation of unit %0d offset %0d", unit, offset));
    model.write_sector(unit, offset);
    post_alloc(request_word(KIND_COMMIT, unit, offset, 36'(random32())), id);
    ids.push_back(id);
  end
  if (count < UNIT_SECTORS) begin
    post_alloc(request_word(KIND_SEAL, unit, 0, 36'(random32())), id);
    ids.push_back(id);
  end
  foreach (ids[i]) begin
    wait_result(ids[i], status, slot);
    expect_status(status, ST_OK, $sformatf("commit or seal of unit %0d", unit));
  end

  // a number whose unit is queued is in use
  alloc(queue_lba(), unit, 0, status, slot);
  expect_status(status, ST_BUSY, $sformatf("allocation at offset 0 to unit %0d, which is queued", unit));
endtask

task automatic queue_number(int unit);
  while (queue_refills_done < QUEUE_REFILLS) begin
    wait_unit_free(unit);
    if (queue_refills_done >= QUEUE_REFILLS)
      break;
    queue_refills_done++;
    queue_unit(unit, queue_sizes[unit], 1);
    queue_refills_finished++;
  end
endtask

// counts the units whose last beat leaves with 21 units queued, that one included
task automatic queue_full_watch();
  int walked;
  walked = model.stream_walk;
  while (queue_watch) begin
    @(posedge clk_core);
    if (model.stream_walk != walked) begin
      if (model.walk.size() - walked == IN_USE_LIMIT)
        queue_full_ends++;
      walked = model.stream_walk;
    end
  end
endtask

task automatic full_walk_queue();
  int queued_before;

  watchdog_cycles = cycle + 200000;
  read_latency_min = 20;
  read_latency_max = 40;
  arready_percent = 100;
  rvalid_percent = 100;
  tready_percent = 100;
  credit_delay_min = 4;
  credit_delay_max = 60;
  start_block(64'h0000_0004_4000_0000);

  set_fetch(0);
  queued_before = model.walk.size() - model.stream_walk;
  for (int unit = 0; unit < IN_USE_LIMIT; unit++) begin
    queue_sizes[unit] = unit % 2 == 0 ? QUEUE_LARGE : 1 + unit / 2 % 2;
    queue_unit(unit, queue_sizes[unit], 0);
  end
  if (model.walk.size() - model.stream_walk - queued_before != IN_USE_LIMIT)
    fail($sformatf("%0d units queued with fetch disabled, expected %0d",
                   model.walk.size() - model.stream_walk - queued_before, IN_USE_LIMIT));
  set_fetch(1);

  queue_refills_done = 0;
  queue_refills_finished = 0;
  queue_full_ends = 0;
  queue_watch = 1;
  fork
    queue_full_watch();
  join_none
  for (int u = 0; u < IN_USE_LIMIT; u++) begin
    fork
      automatic int unit = u;
      queue_number(unit);
    join_none
  end
  while (queue_refills_finished < QUEUE_REFILLS)
    @(posedge clk_core);
  wait_drained(150000);
  queue_watch = 0;
  $display("walk queue: %0d units walked, %0d refilled, %0d ended with the queue full", model.stream_walk,
           QUEUE_REFILLS, queue_full_ends);
  if (queue_full_ends == 0)
    fail("no unit ended with 21 units queued, so the full walk queue was not exercised");
  check_counters("after the walk queue ran full");
endtask

// READ LATENCY
// The link carries 16 GB/s and answers each read after read_latency_ns, 1.5 us unless given.
// 64 tags of 512 bytes cover 2.05 us at that rate, less the tags that wait in ring order or
// behind interleaved read data, so the stream must keep the link's rate here. The window
// runs from the 8th to the 20th sector of a unit of 24.
task automatic test_latency();
  real latency_ns;
  real gbps;
  longint window_start;

  latency_ns = 1500.0;
  void'($value$plusargs("read_latency_ns=%f", latency_ns));
  watchdog_cycles = 40000;
  link_gbps = 16.0;
  read_latency_min = int'(latency_ns / period_ns);
  read_latency_max = read_latency_min;
  arready_percent = 100;
  rvalid_percent = 100;
  tready_percent = 100;
  start_block(64'h0000_000E_0000_0000);

  fork
    fill_unit(0, 36'h2_3450_0000, 24, 1, 10, 60);
  join_none
  while (model.whole_beats < 8 * SECTOR_BEATS)
    @(posedge clk_core);
  window_start = cycle;
  while (model.whole_beats < 20 * SECTOR_BEATS)
    @(posedge clk_core);
  gbps = 12 * SECTOR_BEATS * 32.0 / nanoseconds(cycle - window_start);
  $display("read latency %0.1f ns against %0.1f ns that 64 tags cover at the link's rate", read_latency_min * period_ns,
           TAGS * 512 / link_gbps);
  $display("FIGURE latency_stream_gbps %0.2f", gbps);
  if (gbps < 0.98 * link_gbps)
    fail($sformatf("stream %0.2f GB/s behind a link of %0.1f GB/s at %0.1f ns of read latency", gbps, link_gbps,
                   read_latency_min * period_ns));
  wait_drained(20000);
  check_counters("after the latency run");
endtask

// RESETS
task automatic test_resets();
  int slot;
  int status;
  int alloc_id;
  int lookup_id;
  logic [35:0] lba;
  logic [31:0] value;
  int full_set;

  watchdog_cycles = 150000;
  read_latency_min = 200;
  read_latency_max = 400;
  credit_delay_min = 400;
  credit_delay_max = 800;
  start_block(64'h0000_0005_0000_0000);

  // core reset with reads and credits outstanding
  fork
    fill_unit(0, lba_in_set(next_set++), 12, 3, 10, 50);
    fill_unit(1, lba_in_set(next_set++), 12, 3, 10, 50);
  join_none
  while (!(credit_pending.size() > 0 && reads.size() >= 8))
    @(posedge clk_core);
  fork
    begin
      wait_cycles(4);
      reg_expect(REG_ID, ID_VALUE, "ID read across a core reset");
    end
  join_none
  @(negedge clk_core);
  rst_core_n = 0;
  core_in_reset = 1;
  core_reset_t = cycle;
  reset_epoch++;
  cancel_environment();
  repeat (30) @(negedge clk_core);
  rst_core_n = 1;
  core_release_t = cycle;

  // requests wait at both ports for the first ready cycle
  lba = lba_in_set(next_set++);
  post_alloc(request_word(KIND_ALLOC, 7, 0, lba), alloc_id);
  post_lookup(lba, lookup_id);
  while (core_in_reset)
    @(posedge clk_core);
  if (ready_t - core_release_t < 128)
    fail($sformatf("fe_alloc_ready high %0d cycles after the core reset", ready_t - core_release_t));
  wait_result(alloc_id, status, slot);
  expect_status(status, ST_OK, "allocation in the first ready cycle");
  if (accept_t_of(alloc_id) != ready_t)
    fail("allocation waiting at the port not taken in the first ready cycle");
  begin
    int hit_slot;
    wait_result(lookup_id, status, hit_slot);
    if (status != 1 || hit_slot != slot)
      fail("lookup in the first ready cycle does not see the allocation beside it");
  end
  wait_cycles(200);
  reg_expect(REG_CONTROL, 32'h1, "CONTROL after a core reset");
  reg_expect(REG_BASE_LO, 32'h0, "HMB_BASE_LO after a core reset");
  reg_expect(REG_BASE_HI, 32'h0, "HMB_BASE_HI after a core reset");
  check_counters("after a core reset");

  // the block works after the reset
  credit_delay_min = 20;
  credit_delay_max = 200;
  read_latency_min = 20;
  read_latency_max = 60;
  set_base(64'h0000_0006_0000_0000);
  commit_all(7, 1);
  fork
    fill_unit(8, lba_in_set(next_set++), 6, 7, 10, 50);
  join_none
  seal_ok(7);
  wait_drained(40000);

  // make FULL_RESULTS nonzero
  full_set = next_set++;
  begin
    int set_number;
    set_number = full_set;
    for (int w = 0; w < 9; w++) begin
      alloc(fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128), 9, w, status, slot);
      expect_status(status, w < 8 ? ST_OK : ST_FULL, "filling a set");
    end
  end

  // register reset alone, in mid-traffic: a clearing write raised k cycles before it
  fork
    fill_unit(10, lba_in_set(next_set++), 8, 5, 10, 100);
  join_none
  for (int k = 1; k <= 6; k++) begin
    reg_expect(REG_FULL_RESULTS, model.count_full, "FULL_RESULTS before a register reset");
    @(negedge clk_reg);
    reg_write = 1;
    reg_addr = REG_FULL_RESULTS;
    reg_wdata = random32();
    reg_req = 1;
    repeat (k) @(negedge clk_reg);
    reg_req = 0;
    rst_reg_n = 0;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1;

    // first clk_reg cycle after the release
    reg_write = 0;
    reg_addr = REG_FULL_RESULTS;
    reg_req = 1;
    begin
      int waited;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1 && waited < 2000);
      value = reg_rdata;
      @(negedge clk_reg);
      reg_req = 0;
      while (reg_ack !== 0)
        @(posedge clk_reg);
    end
    if (value == 0)
      model.count_full = 0;
    else if (value != model.count_full || k >= 3)
      fail($sformatf("FULL_RESULTS reads %0d after a register reset %0d cycles into a clearing write, expected 0%s",
                     value, k, k >= 3 ? "" : $sformatf(" or %0d", model.count_full)));
    if (model.count_full == 0) begin
      alloc(fresh_lba(full_set % 4, (full_set / 4) % 2, (full_set / 8) % 128), 9, 8, status, slot);
      expect_status(status, ST_FULL, "allocation into the full set");
    end
  end
  commit_all(9, 8);
  seal_ok(9);
  wait_drained(40000);
  check_counters("after the register resets");

  // core reset in test mode, which takes it straight from the pin; the clear
  // still holds the ports closed for its 128 cycles
  @(negedge clk_core);
  test_mode = 1;
  core_reset(10);
  @(negedge clk_core);
  test_mode = 0;
  reg_expect(REG_BASE_LO, 32'h0, "HMB_BASE_LO after a core reset in test mode");
  set_base(64'h0000_0006_8000_0000);
  fill_unit(11, lba_in_set(next_set++), 5, 3, 10, 50);
  wait_drained(40000);
  check_counters("after a core reset in test mode");

  front_outputs_at_reset();
  register_access_across_reset();
endtask

// FRONT-END OUTPUTS AT AN ASYNCHRONOUS RESET
// rst_core_n falls between two clk_core edges while both request ports are busy. The ready and
// result-valid pins are registered, so they must keep the values they had at that instant until
// the next rising edge, where the reset takes effect.
bit front_traffic;

task automatic front_lookups();
  int epoch;
  epoch = reset_epoch;
  while (front_traffic && epoch == reset_epoch) begin
    if (lookup_queue.size() < 2) begin
      int id;
      post_lookup(lba_in_set(next_set++), id);
    end
    @(negedge clk_core);
  end
endtask

task automatic front_outputs_at_reset();
  real phases[4];
  logic [3:0] at_instant;
  logic [3:0] after_pin;
  logic [3:0] before_edge;
  string names[4];

  phases = '{0.1, 0.3, 0.5, 0.7};
  names = '{"fe_lookup_result_valid", "fe_alloc_result_valid", "fe_lookup_ready", "fe_alloc_ready"};
  foreach (phases[p]) begin
    set_base(64'h0000_0006_C000_0000);
    front_traffic = 1;
    fork
      automatic int unit = 12 + p;
      fill_unit(unit, lba_in_set(next_set++), UNIT_SECTORS, 1, 0, 10);
      front_lookups();
    join_none
    wait_cycles(40 + 3 * p);

    @(posedge clk_core);
    #(phases[p]);
    at_instant = {fe_alloc_ready, fe_lookup_ready, fe_alloc_result_valid, fe_lookup_result_valid};
    fork
      core_reset_now(12);
    join_none
    #(0.01);
    after_pin = {fe_alloc_ready, fe_lookup_ready, fe_alloc_result_valid, fe_lookup_result_valid};
    #(period_ns - phases[p] - 0.03);
    before_edge = {fe_alloc_ready, fe_lookup_ready, fe_alloc_result_valid, fe_lookup_result_valid};
    for (int i = 0; i < 4; i++)
      if (after_pin[i] !== at_instant[i] || before_edge[i] !== at_instant[i])
        fail($sformatf("%s was %b when rst_core_n fell %0.1f ns after a clk_core edge, then %b just after the pin and %b just before the next edge; every port is registered at the pins",
                       names[i], at_instant[i], phases[p], after_pin[i], before_edge[i]));
    front_traffic = 0;
    while (core_in_reset)
      @(posedge clk_core);
    wait_cycles(20);

    // the block works after the reset
    set_base(64'h0000_0006_C000_0000);
    fill_unit(11, lba_in_set(next_set++), 3, 5, 10, 50);
    wait_drained(20000);
    check_counters($sformatf("after a reset %0.1f ns after a clk_core edge", phases[p]));
  end
endtask

// REGISTER ACCESS ACROSS A CORE RESET
// The CPU raises reg_req for a read or a write of CONTROL, and rst_core_n alone falls 0 to 14
// clk_core cycles later for 8 to 20 cycles. The CPU holds reg_req three clk_reg cycles after it
// sees reg_ack. A write acknowledged before the clear ends is undone by the reset, and one
// acknowledged after it is in effect.
bit access_reset_over;

task automatic reset_during_access(int delay, int hold);
  #(delay * period_ns);
  core_reset_now(hold);
  access_reset_over = 1;
endtask

task automatic register_access_across_reset();
  logic [31:0] value;
  logic [31:0] expected;
  int waited;
  bit write;
  bit early;
  int delay;
  int hold;
  int early_count;

  early_count = 0;
  for (int trial = 0; trial < 40; trial++) begin
    write = trial % 2;
    delay = trial * 7 % 15;
    hold = random_range(8, 20);
    access_reset_over = 0;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = REG_CONTROL;
    reg_wdata = write ? {31'(random32()), 1'b0} : 32'(random32());
    reg_req = 1;
    fork
      automatic int reset_delay = delay;
      automatic int reset_hold = hold;
      reset_during_access(reset_delay, reset_hold);
    join_none

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1 && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("trial %0d: access to CONTROL not acknowledged across a core reset", trial));
    early = !access_reset_over;
    value = reg_rdata;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 0 && waited < 2000) begin
      @(posedge clk_reg);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("trial %0d: reg_ack did not fall after reg_req fell", trial));
    while (!access_reset_over)
      @(posedge clk_core);
    early_count += early;

    if (!write && value !== 32'h1)
      fail($sformatf("trial %0d: CONTROL reads %h across a core reset, expected its reset value 1", trial, value));
    expected = write && !early ? 32'h0 : 32'h1;
    reg_expect(REG_CONTROL, expected,
               $sformatf("trial %0d: CONTROL after a write acknowledged %s the clear of a reset %0d cycles after reg_req",
                         trial, early ? "before the end of" : "after", delay));
    if (expected == 0)
      reg_write_value(REG_CONTROL, 32'h1);
  end
  $display("register accesses across a core reset: %0d of 40 acknowledged before the clear ended", early_count);
  check_counters("after register accesses across core resets");
endtask

// REGISTERS
task automatic test_registers();
  logic [31:0] value;
  logic [15:0] unmapped[8];
  int slot;
  int status;
  int id;
  int set_number;
  logic [35:0] lba;
  int bogus;

  watchdog_cycles = 80000;
  read_latency_min = 20;
  read_latency_max = 40;
  unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h0044, 16'h0100, 16'h8000, 16'hFFFC};

  // reset values
  reg_expect(REG_ID, ID_VALUE, "ID");
  reg_expect(REG_CONTROL, 32'h1, "CONTROL");
  reg_expect(REG_BASE_LO, 32'h0, "HMB_BASE_LO");
  reg_expect(REG_BASE_HI, 32'h0, "HMB_BASE_HI");
  reg_expect(REG_STATUS, 32'h1, "STATUS");
  check_counters("at reset");

  // read and write
  reg_write_value(REG_ID, 32'hFFFF_FFFF);
  reg_expect(REG_ID, ID_VALUE, "ID after a write");
  reg_write_value(REG_STATUS, 32'hFFFF_FFFF);
  reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
  reg_write_value(REG_CONTROL, 32'hFFFF_FFFE);
  reg_expect(REG_CONTROL, 32'h0, "CONTROL written 0");
  reg_write_value(REG_CONTROL, 32'hFFFF_FFFF);
  reg_expect(REG_CONTROL, 32'h1, "CONTROL written 1");
  reg_write_value(REG_BASE_LO, 32'hFFFF_FFFF);
  reg_expect(REG_BASE_LO, 32'hFFFF_F000, "HMB_BASE_LO all ones");
  reg_write_value(REG_BASE_HI, 32'hA5A5_5A5A);
  reg_expect(REG_BASE_HI, 32'hA5A5_5A5A, "HMB_BASE_HI");
  foreach (unmapped[i]) begin
    reg_write_value(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %h", unmapped[i]));
  end
  reg_expect(REG_BASE_LO, 32'hFFFF_F000, "HMB_BASE_LO after unmapped writes");
  reg_expect(REG_BASE_HI, 32'hA5A5_5A5A, "HMB_BASE_HI after unmapped writes");
  reg_expect(REG_CONTROL, 32'h1, "CONTROL after unmapped writes");
  set_base(64'h0000_0009_1230_0000);

  // FULL, BUSY and ORDER results
  set_number = next_set++;
  for (int w = 0; w < 9; w++) begin
    alloc(fresh_lba(set_number % 4, (set_number / 4) % 2, (set_number / 8) % 128), 1, w, status, slot);
    expect_status(status, w < 8 ? ST_OK : ST_FULL, "filling a set");
  end
  commit_all(1, 8);
  post_alloc(request_word(KIND_COMMIT, 1, 0, 36'd0), id);
  wait_result(id, status, slot);
  expect_status(status, ST_ORDER, "commit beyond the allocations");
  post_alloc(request_word(KIND_REFUSE, 1, 8, 36'd0), id);
  wait_result(id, status, slot);
  expect_status(status, ST_ORDER, "request of kind 3");
  alloc(lba_in_set(next_set++), 1, 9, status, slot);
  expect_status(status, ST_ORDER, "allocation at a skipped offset");
  post_alloc(request_word(KIND_COMMIT, 4, 0, 36'd0), id);
  wait_result(id, status, slot);
  expect_status(status, ST_ORDER, "commit to a free unit number");
  post_alloc(request_word(KIND_SEAL, 4, 0, 36'd0), id);
  wait_result(id, status, slot);
  expect_status(status, ST_ORDER, "seal of a free unit number");
  reg_expect(REG_STATUS, {19'd0, 5'd1, 8'd1}, "STATUS with one open unit");

  // a read error, then the unit sealed and delivered
  error_plan[model.units[1].sectors[2].slot] = 7;
  seal_ok(1);
  alloc(lba_in_set(next_set++), 1, 8, status, slot);
  expect_status(status, ST_BUSY, "allocation into a sealed unit");
  seal(1, status);
  expect_status(status, ST_ORDER, "second seal");
  wait_drained(30000);

  // a drop: the older copy is in flight and its data held back
  hold_reads = 1;
  lba = lba_in_set(next_set++);
  alloc_ok(lba, 2, 0, slot);
  commit_all(2, 1);
  seal_ok(2);
  while (reads.size() == 0)
    @(posedge clk_core);
  reg_read(REG_STATUS, value);
  if (value[22:16] == 0)
    fail($sformatf("STATUS %h shows no tag in use during a fetch", value));
  alloc_ok(lba, 3, 0, slot);
  commit_all(3, 1);
  wait_cycles(DROP_WINDOW * 2);
  hold_reads = 0;
  seal_ok(3);

  // stray read beats and credits for slots not in flight
  stray_beats = 2;
  wait_drained(30000);
  bogus = set_of(fresh_lba(0, 1, 77)) * WAYS;
  for (int i = 0; i < 2; i++) begin
    credit_t entry;
    entry.slot = bogus;
    entry.due = cycle;
    credit_pending.push_back(entry);
  end
  wait_drained(1000);
  if (model.count_dropped_min != 1)
    fail($sformatf("%0d certain drops, expected 1", model.count_dropped_min));
  check_counters("after counted events");

  // counters hold through reads and clear on any write
  check_counters("read again");
  reg_write_value(REG_CREDIT_UNEXPECTED, 32'h0);
  reg_write_value(REG_READ_UNEXPECTED, 32'h1);
  reg_write_value(REG_READ_ERRORS, 32'hFFFF_FFFF);
  reg_write_value(REG_FULL_RESULTS, random32());
  reg_write_value(REG_BUSY_RESULTS, random32());
  reg_write_value(REG_ORDER_RESULTS, random32());
  reg_write_value(REG_DROPPED_SECTORS, random32());
  reg_write_value(REG_SECTORS_SENT, random32());
  model.clear_counters();
  check_counters("after clearing");
  expect_status_register("after clearing");

  // counters past bit 12: BUSY results and stray read beats, cleared and counted again
  for (int round = 0; round < 2; round++) begin
    int ids[$];
    int count;
    count = round == 0 ? 4100 : 3;
    stray_beats = count;
    for (int i = 0; i < count; i++) begin
      post_alloc(request_word(KIND_ALLOC, 30, 1 + i % (UNIT_SECTORS - 1), 36'(random32())), id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      wait_result(ids[i], status, slot);
      expect_status(status, ST_BUSY, "allocation past offset 0 of a free number");
    end
    wait_drained(20000);
    check_counters($sformatf("after %0d BUSY results and stray beats", count));
    reg_write_value(REG_BUSY_RESULTS, random32());
    reg_write_value(REG_READ_UNEXPECTED, random32());
    model.count_busy = 0;
    model.count_read_unexpected = 0;
    check_counters($sformatf("after clearing %0d BUSY results and stray beats", count));
  end
  expect_status_register("at the end");
endtask

// CAPACITY
// Credits are held back, so every fetched sector keeps its tracker entry
// until the walk stalls on a full slice. Bank 0 takes tracker entries from
// the low end and bank 1 from the high end, so slice 2 is filled through
// bank 0 alone and slice 1 through bank 1 alone. Each set of a fill gets
// exactly eight sectors, so the probe at the end finds every credited way.
int capacity_count[8];

localparam int FILL_WEIGHTED = 0;
localparam int FILL_FLOOR = 1;
localparam int FILL_REFILL = 2;
localparam int REFILL_FIRST_UNIT = 13;

function automatic logic [35:0] capacity_lba(int slice, int bank, int first_set, int sets);
  int k;
  k = capacity_count[slice * 2 + bank]++;
  return fresh_lba(slice, bank, first_set + k % sets);
endfunction

// per unit 18 sectors in slice 2, 18 in slice 1, 9 in slice 0 and 3 in slice 3
function automatic logic [35:0] weighted_lba(int offset);
  case (offset % 8)
    0, 3, 6: return capacity_lba(2, 0, 0, 18);
    1, 4, 7: return capacity_lba(1, 1, 0, 18);
    5:       return offset < 24 ? capacity_lba(3, 0, 0, 3) : capacity_lba(0, 0, 0, 9);
    default: return capacity_lba(0, 0, 0, 9);
  endcase
endfunction

// a whole unit in slice 3, both banks
function automatic logic [35:0] floor_lba(int offset);
  return capacity_lba(3, offset % 2, 20, 9);
endfunction

// Slice 2 takes bank 0 alone and slice 1 takes 22 entries in bank 0 first, then 122 in bank 1,
// so bank 1's last picks fall in a group of four entries that bank 0 has half filled.
function automatic logic [35:0] refill_lba(int unit, int offset);
  int sector;
  if (unit == REFILL_FIRST_UNIT)
    return offset < 22 ? capacity_lba(1, 0, 40, 9) : capacity_lba(2, 0, 0, 18);
  sector = (unit - REFILL_FIRST_UNIT - 1) * UNIT_SECTORS + offset;
  return sector % 2 == 0 || sector >= 236 ? capacity_lba(1, 1, 0, 18) : capacity_lba(2, 0, 0, 18);
endfunction

task automatic capacity_unit(int unit, int pattern);
  int slot;
  fill_busy++;
  for (int offset = 0; offset < UNIT_SECTORS; offset++) begin
    case (pattern)
      FILL_WEIGHTED: alloc_ok(weighted_lba(offset), unit, offset, slot);
      FILL_FLOOR:    alloc_ok(floor_lba(offset), unit, offset, slot);
      default:       alloc_ok(refill_lba(unit, offset), unit, offset, slot);
    endcase
    commit_all_one(unit, offset);
  end
  fill_busy--;
endtask

// a short unit walked behind a fill, one sector in each slice listed
task automatic stall_unit(int unit, int slices[]);
  int slot;
  foreach (slices[offset]) begin
    alloc_ok(fresh_lba(slices[offset], 0, 100 + offset), unit, offset, slot);
    commit_all_one(unit, offset);
  end
  seal_ok(unit);
endtask

function automatic int whole_sectors(int slice);
  int count;
  count = 0;
  foreach (model.walk[w])
    foreach (model.walk[w].sectors[o])
      if (model.walk[w].sectors[o] != null && model.walk[w].sectors[o].whole
          && model.walk[w].sectors[o].slot / 2048 == slice)
        count++;
  return count;
endfunction

task automatic wait_stream_quiet(int quiet, int limit);
  longint start;
  longint last_change;
  longint beats;
  int sent;
  start = cycle;
  last_change = cycle;
  beats = model.whole_beats;
  sent = model.count_sent;
  while (cycle - last_change < quiet && cycle - start < limit) begin
    @(posedge clk_core);
    if (model.whole_beats != beats || model.count_sent != sent) begin
      beats = model.whole_beats;
      sent = model.count_sent;
      last_change = cycle;
    end
  end
  if (cycle - start >= limit)
    fail($sformatf("stream still running %0d cycles into a fill that should stall", limit));
endtask

task automatic expect_stall(int unit, int offset, int expected[4], string what);
  int walk_index;
  walk_index = model.stream_walk;
  $display("%s: stream stopped at cycle %0d with %0d %0d %0d %0d whole sectors of slices 0 to 3", what, cycle,
           whole_sectors(0), whole_sectors(1), whole_sectors(2), whole_sectors(3));
  if (walk_index >= model.walk.size() || model.walk[walk_index].unit != unit || model.stream_offset != offset)
    fail($sformatf("%s: stream stopped at walk %0d offset %0d, expected unit %0d offset %0d", what, walk_index,
                   model.stream_offset, unit, offset));
  for (int slice = 0; slice < 4; slice++)
    if (whole_sectors(slice) != expected[slice])
      fail($sformatf("%s: %0d whole sectors of slice %0d delivered before the stall, expected %0d", what,
                     whole_sectors(slice), slice, expected[slice]));
endtask

// credits of slots that are not in flight are counted and free nothing
task automatic send_credits(int slots[$]);
  foreach (slots[i]) begin
    credit_t entry;
    entry.slot = slots[i];
    entry.due = cycle;
    credit_pending.push_back(entry);
  end
  while (credit_pending.size() > 0 || seq_credit_valid)
    @(posedge clk_core);
endtask

// Keeps a credit of a slot that is not in flight queued at all times, so that credits meet the
// fetch issues of both banks within a few cycles. Sets 64 to 95 of slices 1 and 2 hold nothing.
bit stray_running;

task automatic stray_credits();
  int count;
  count = 0;
  while (stray_running) begin
    if (credit_pending.size() == 0) begin
      credit_t entry;
      entry.slot = (count % 2 == 0 ? 2 * 2048 : 1 * 2048 + 1024) + (64 + count / 2 % 32) * 8 + count % 8;
      entry.due = cycle;
      credit_pending.push_back(entry);
      count++;
    end
    @(posedge clk_core);
  end
  $display("stray credits during the refill: %0d", count);
endtask

task automatic test_capacity();
  int twins[$];
  int freed[$];
  int status;
  int slot;
  int probe_ids[$];
  int probe_sets[$];
  int id;
  int expected[4];

  watchdog_cycles = 120000;
  read_latency_min = 20;
  read_latency_max = 40;
  arready_percent = 100;
  rvalid_percent = 100;
  tready_percent = 100;
  credit_manual = 1;
  start_block(64'h0000_000C_0000_0000);

  // eight units fill slices 1 and 2 to 144 together; the ninth stalls at its slice 2 sector
  for (int u = 0; u < 8; u++) begin
    fork
      automatic int unit = u;
      capacity_unit(unit, FILL_WEIGHTED);
    join_none
  end
  wait_cycles(1);
  while (fill_busy > 0)
    @(posedge clk_core);
  stall_unit(8, '{0, 3, 2, 0, 1});
  wait_stream_quiet(600, 80000);
  expected = '{8 * 9 + 1, TRACKER_ENTRIES, TRACKER_ENTRIES, 8 * 3 + 1};
  expect_stall(8, 2, expected, "fill of slices 1 and 2");

  // credits of the bank twins of slice 1's entries, all of them bank 1
  foreach (credit_held[i])
    if (credit_held[i] / 2048 == 1) begin
      twins.push_back(credit_held[i] ^ 1024);
      freed.push_back(credit_held[i]);
    end
  send_credits(twins);

  // credits free every entry and the walk goes on
  credit_manual = 0;
  return_held_credits();
  wait_drained(20000);

  // a second credit of each freed slot finds nothing
  send_credits(freed);
  capacity_count = '{default: 0};
  for (int slice = 0; slice < 4; slice++)
    expected[slice] = whole_sectors(slice);

  // three units of 48 sectors in slice 3 alone fill it again; the fourth stalls at once
  credit_manual = 1;
  for (int u = 9; u < 12; u++) begin
    fork
      automatic int unit = u;
      capacity_unit(unit, FILL_FLOOR);
    join_none
  end
  wait_cycles(1);
  while (fill_busy > 0)
    @(posedge clk_core);
  stall_unit(12, '{3, 0});
  wait_stream_quiet(600, 40000);
  expected[3] += TRACKER_ENTRIES;
  expect_stall(12, 0, expected, "fill of slice 3 with units of one slice");
  credit_manual = 0;
  return_held_credits();
  wait_drained(20000);

  // slices 1 and 2 refilled to 144 after every entry was used and credited
  for (int slice = 0; slice < 4; slice++)
    expected[slice] = whole_sectors(slice);
  credit_manual = 1;
  capacity_unit(REFILL_FIRST_UNIT, FILL_REFILL);
  stray_running = 1;
  fork
    stray_credits();
  join_none
  for (int u = REFILL_FIRST_UNIT + 1; u < REFILL_FIRST_UNIT + 6; u++) begin
    fork
      automatic int unit = u;
      capacity_unit(unit, FILL_REFILL);
    join_none
  end
  wait_cycles(1);
  while (fill_busy > 0)
    @(posedge clk_core);
  stall_unit(REFILL_FIRST_UNIT + 6, '{1, 2});
  wait_stream_quiet(600, 60000);
  stray_running = 0;
  expected[1] += TRACKER_ENTRIES;
  expected[2] += TRACKER_ENTRIES;
  expect_stall(REFILL_FIRST_UNIT + 6, 0, expected, "refill of slices 1 and 2");
  credit_manual = 0;
  return_held_credits();
  wait_drained(20000);
  wait_cycles(FREE_BOUND);
  check_counters("after the fills");

  // eight allocations into every set of both fills all find a free way
  for (int set = 0; set < 18; set++) begin
    probe_sets.push_back(1 * 256 + 128 + set);
    probe_sets.push_back(2 * 256 + set);
    if (set < 9) begin
      probe_sets.push_back(0 * 256 + set);
      probe_sets.push_back(3 * 256 + 20 + set);
      probe_sets.push_back(3 * 256 + 128 + 20 + set);
    end
    if (set < 3)
      probe_sets.push_back(3 * 256 + set);
  end
  for (int offset = 0; offset < UNIT_SECTORS; offset++)
    for (int unit = 0; unit < 11; unit++) begin
      int place;
      place = probe_sets[(offset * 11 + unit) % probe_sets.size()];
      post_alloc(request_word(KIND_ALLOC, unit, offset, fresh_lba(place / 256, (place / 128) % 2, place % 128)), id);
      probe_ids.push_back(id);
    end
  foreach (probe_ids[i]) begin
    wait_result(probe_ids[i], status, slot);
    expect_status(status, ST_OK, $sformatf("allocation %0d into the sets of the fills after their credits", i));
  end
  check_counters("after the probe of freed ways");
endtask

// DIRECTORY
// LBAs 0 to 1023 carry tag 0 and fall one to a set, so after a clear each
// lookup must miss and each first allocation must take way 7. Eleven units
// take the allocations in turn, which leaves more than the result latency
// between two requests of one unit.
task automatic clear_sweep(int first, int count);
  int ids[$];
  int lbas[$];
  int id;
  int status;
  int slot;

  for (int i = 0; i < count; i++) begin
    post_lookup(36'(first + i), id);
    ids.push_back(id);
  end
  foreach (ids[i]) begin
    wait_result(ids[i], status, slot);
    if (status != 0)
      fail($sformatf("lookup of %h after the clear hits slot %h", first + i, slot));
  end
  ids.delete();

  for (int offset = 0; offset * 11 < count; offset++)
    for (int unit = 0; unit < 11; unit++)
      if (offset * 11 + unit < count) begin
        post_alloc(request_word(KIND_ALLOC, unit, offset, 36'(first + offset * 11 + unit)), id);
        ids.push_back(id);
        lbas.push_back(first + offset * 11 + unit);
      end
  foreach (ids[i]) begin
    wait_result(ids[i], status, slot);
    expect_status(status, ST_OK, $sformatf("first allocation of %h after the clear", lbas[i]));
    if (status == ST_OK && slot != set_of(36'(lbas[i])) * WAYS + 7)
      fail($sformatf("first allocation of %h after the clear takes slot %h, expected way 7", lbas[i], slot));
  end
endtask

// One set per slice and bank. Unit k+1 writes the eight LBAs of unit k
// again as soon as the first read of each is seen, long before its data
// returns, so every sector of units 0 to 7 is dropped. The victims of nine
// writes of one set run through all eight ways.
task automatic drop_chain();
  logic [35:0] lbas[8];
  int slots[9][8];
  int previous[8];
  int slot;
  int status;

  read_latency_min = 200;
  read_latency_max = 200;
  arready_percent = 25;
  rvalid_percent = 100;
  tready_percent = 100;
  set_base(64'h0000_000D_0000_0000);
  first_reads.delete();
  for (int place = 0; place < 8; place++) begin
    lbas[place] = fresh_lba(place / 2, place % 2, 9);
    alloc_ok(lbas[place], 0, place, slots[0][place]);
  end
  commit_all(0, 8);
  seal_ok(0);

  for (int unit = 1; unit < 9; unit++) begin
    for (int offset = 0; offset < 8; offset++) begin
      int place;
      while (first_reads.size() == 0)
        @(posedge clk_core);
      slot = first_reads.pop_front();
      place = slot / 1024;
      if (slot != slots[unit - 1][place])
        fail($sformatf("first read of slot %h, expected a slot of unit %0d", slot, unit - 1));
      alloc_ok(lbas[place], unit, offset, slots[unit][place]);
    end
    commit_all(unit, 8);
    seal_ok(unit);
  end
  wait_drained(40000);

  for (int place = 0; place < 8; place++) begin
    logic [7:0] ways;
    ways = '0;
    for (int unit = 0; unit < 8; unit++)
      ways[slots[unit][place] % WAYS] = 1;
    if (ways != 8'hFF)
      fail($sformatf("drops in slice %0d bank %0d reached ways %b, expected all eight", place / 2, place % 2, ways));
  end
  for (int unit = 0; unit < 8; unit++)
    foreach (model.walk[unit].sectors[offset])
      if (offset < 8 && model.walk[unit].sectors[offset].void_t == NEVER)
        fail($sformatf("sector of unit %0d offset %0d in flight when overwritten, not delivered void", unit, offset));
  $display("drops before the first beat: %0d sectors void, %0d delivered whole", model.outcome_void, model.outcome_whole);
  if (model.count_dropped_min != 64)
    fail($sformatf("%0d sectors dropped with reads issued, expected 64", model.count_dropped_min));
endtask

// A credit writes only the SRAM that holds its way. One sector in each bank of slice 3 is
// delivered with its credit held, then each credit is sent alone in the block while the writes
// of all directory SRAMs are counted. The counters are bound in the extra bench alone, and
// without them the phase is left out.
task automatic sram_writes_of_credits();
  int slot;
  int held[$];
  int credit[$];

  if (sram_counters == 0) begin
    $display("directory SRAM writes not counted: no counter is bound to the SRAMs");
    return;
  end
  $display("directory SRAM writes counted on %0d SRAMs", sram_counters);

  credit_manual = 1;
  for (int bank = 0; bank < 2; bank++)
    alloc_ok(fresh_lba(3, bank, 40), 10, bank, slot);
  commit_all(10, 2);
  seal_ok(10);
  wait_drained(20000);

  held = credit_held;
  credit_held.delete();
  if (held.size() != 2)
    fail($sformatf("%0d credits held after unit 10, expected 2", held.size()));
  foreach (held[i]) begin
    sram_writes = 0;
    sram_count_armed = 1;
    credit = '{held[i]};
    send_credits(credit);
    wait_cycles(32);
    sram_count_armed = 0;
    if (sram_writes != 1)
      fail($sformatf("credit of slot %h: %0d directory SRAM writes, expected 1 (last in %s)", held[i], sram_writes,
                     sram_write_last));
  end
  credit_manual = 0;
endtask

task automatic test_directory();
  watchdog_cycles = 40000;
  for (int half = 0; half < 2; half++) begin
    clear_sweep(half * 512, 512);
    core_reset(10);
  end
  drop_chain();
  sram_writes_of_credits();
  check_counters("after the drops");
endtask

// MIXED
// Random traffic over a small pool of LBAs, so that overwrites, drops, FULL
// results and credits meet allocations all the time.
logic [35:0] mixed_pool[24];

task automatic mixed_unit(int unit);
  int status;
  int slot;
  int count;
  int offset;
  bit hit;
  count = random_range(4, 10);
  offset = 0;
  fill_busy++;
  while (offset < count) begin
    alloc(mixed_pool[random_range(0, 23)], unit, offset, status, slot);
    if (status == ST_OK) begin
      offset++;
      if (random_range(0, 3) == 0)
        lookup(mixed_pool[random_range(0, 23)], hit, slot);
      commit_all_one(unit, offset - 1);
    end else if (status == ST_FULL) begin
      if (offset > 0)
        break;
      wait_cycles(50);
    end else begin
      fail($sformatf("mixed traffic: status %0d for unit %0d", status, unit));
      break;
    end
  end
  seal_ok(unit);
  fill_busy--;
endtask

task automatic test_mixed();
  watchdog_cycles = 150000;
  read_latency_min = 10;
  read_latency_max = 200;
  arready_percent = 70;
  rvalid_percent = 80;
  tready_percent = 70;
  credit_delay_min = 0;
  credit_delay_max = 300;
  interleave = 1;
  read_error_percent = 3;
  start_block(64'h0000_000A_0000_0000);
  for (int i = 0; i < 24; i++)
    mixed_pool[i] = fresh_lba(i % 4, (i / 4) % 2, 3);

  for (int round = 0; round < 12; round++) begin
    wait_unit_free(round % 6);
    fork
      automatic int unit = round % 6;
      mixed_unit(unit);
    join_none
    wait_cycles(random_range(50, 400));
  end
  wait_cycles(100);
  while (fill_busy > 0)
    @(posedge clk_core);
  wait_drained(60000);
  $display("overwrites of an older copy in its walk: %0d void, %0d whole", model.outcome_void, model.outcome_whole);
  check_counters("after mixed traffic");
endtask

task automatic run_test();
  next_set = 0;
  dirrate_running = 0;
  dirrate_set = '{0, 0};
  dirrate_offset = '{default: 0};
  case (test_name)
    "workload":  test_workload();
    "dirrate":   test_dirrate();
    "idle":      test_idle();
    "latency":   test_latency();
    "races":     test_races();
    "units":     test_units();
    "delivery":  test_delivery();
    "resets":    test_resets();
    "registers": test_registers();
    "mixed":     test_mixed();
    "capacity":  test_capacity();
    "directory": test_directory();
    default:     fail($sformatf("unknown test %s", test_name));
  endcase
endtask
