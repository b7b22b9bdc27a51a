// Reference model of the write coalescer as seen at its ports.
package hwc_ref_pkg;

  // SIZES
  localparam int SLOTS          = 8192;
  localparam int WAYS           = 8;
  localparam int UNITS          = 32;
  localparam int UNIT_SECTORS   = 48;
  localparam int OPEN_LIMIT     = 16;
  localparam int IN_USE_LIMIT   = 21;
  localparam int SECTOR_BEATS   = 128;
  localparam int TAGS           = 64;
  localparam int TRACKER_ENTRIES = 144;   // per slice
  localparam longint NEVER      = 64'sh3fff_ffff_ffff_ffff;
  localparam logic [31:0] ID_VALUE = 32'h4857_4300;

  // Timing freedom left by the specification. An internal free (credit,
  // fetch of a stale slot, release) is taken as possibly ahead of a
  // front-end request accepted up to FREE_AHEAD cycles before it, and as
  // certainly done FREE_BOUND cycles after its last visible cause.
  localparam int FREE_AHEAD     = 4;
  localparam int FREE_BOUND     = 128;
  localparam int EDGE_SLACK     = 2;     // result edge against the next request of its unit
  localparam int NUMBER_SLACK   = 16;    // unit number freed after the last beat of its walk
  localparam int DROP_WINDOW    = 48;    // overwrite to first beat, stalls not counted
  localparam int RESULT_LIMIT   = 9;     // eighth edge after acceptance, seen at the ninth sample

  // CODES
  localparam int KIND_ALLOC  = 0;
  localparam int KIND_COMMIT = 1;
  localparam int KIND_SEAL   = 2;
  localparam int KIND_REFUSE = 3;
  localparam int ST_OK    = 0;
  localparam int ST_FULL  = 1;
  localparam int ST_BUSY  = 2;
  localparam int ST_ORDER = 3;

  typedef enum int {WAY_FREE, WAY_STAGED, WAY_STALE} way_state_t;
  typedef enum int {UNIT_FREE, UNIT_OPEN, UNIT_FILLED, UNIT_SEALED, UNIT_DONE} unit_state_t;

  // HASH AND DATA
  function automatic logic [9:0] lba_index(input logic [35:0] lba);
    logic [25:0] tag;
    tag = lba[35:10];
    return lba[9:0] ^ tag[9:0] ^ tag[19:10] ^ {4'd0, tag[25:20]};
  endfunction

  // slot bits 12:3 of the set that holds the LBA
  function automatic int set_of(input logic [35:0] lba);
    logic [9:0] index;
    index = lba_index(lba);
    return int'({index[1:0], index[2], index[9:3]});
  endfunction

  function automatic logic [35:0] make_lba(input int slice, input int bank, input int set, input logic [25:0] tag);
    logic [9:0] index;
    logic [9:0] fold;
    index = {set[6:0], bank[0], slice[1:0]};
    fold = tag[9:0] ^ tag[19:10] ^ {4'd0, tag[25:20]};
    return {tag, index ^ fold};
  endfunction

  function automatic int unsigned mix32(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(input int unsigned content, input int slot, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = mix32(content ^ mix32(32'(slot * 1024 + beat * 8 + i)));
    return data;
  endfunction

  // PORT EVENTS
  typedef enum int {EV_READ_ADDRESS, EV_READ_BEAT, EV_CREDIT, EV_STREAM, EV_ALLOC, EV_LOOKUP} event_kind_t;

  typedef struct {
    event_kind_t   kind;
    longint        t;
    longint        stalls;
    int            id;
    logic [63:0]   word;
    logic [255:0]  data;
    logic [25:0]   user;
    bit            last;
    int            a;
    int            b;
    int            c;
    int            d;
  } event_t;

  // CHECKS BOUND TO CELLS
  // The checks bound to the clock-gate cells and the directory SRAMs (hwc_cell_checks.sv, extra
  // bench only) reach the bench through these. Each bound instance adds itself to its count at
  // time zero. The counts start at 0 explicitly, since gate-level runs fill uninitialised variables.
  logic        gate_sample_clock;
  int          idle_gate_checks = 0;
  bit          idle_check_armed;
  int          idle_gate_faults;
  string       idle_gate_first;
  int          sram_counters = 0;
  bit          sram_count_armed;
  int          sram_writes;
  string       sram_write_last;

  // RECORDS
  class sector_rec;
    int          slot;
    logic [35:0] lba;
    int          unit;
    int          offset;
    int unsigned content;
    bit          written;
    longint      alloc_t;
    longint      complete_t = NEVER;
    longint      overwrite_t = NEVER;
    longint      overwrite_stalls;
    int          reads;                  // reads seen on the AR channel
    logic [63:0] read_base;              // base of its first read
    int          error_beat = SECTOR_BEATS;
    bit          whole;
    longint      void_t = NEVER;
  endclass

  class walk_rec;
    int        unit;
    longint    complete_t;
    sector_rec sectors[UNIT_SECTORS];
  endclass

  class unit_rec;
    unit_state_t state = UNIT_FREE;
    int          next_offset;
    int          ok_allocs;
    int          commits;
    longint      last_alloc_result = -NEVER;
    longint      close_result = -NEVER;   // result edge of the request that closed it
    longint      free_t = -NEVER;         // last beat of its walk
    sector_rec   sectors[UNIT_SECTORS];
  endclass

  // MODEL
  class hwc_ref;

    // directory
    logic [25:0] way_tag[SLOTS];
    way_state_t  way_state[SLOTS];
    int          way_rank[SLOTS];
    sector_rec   way_sector[SLOTS];
    longint      way_credit_t[SLOTS];
    bit          way_in_flight[SLOTS];   // delivered whole and not credited

    // units, walk and tags
    unit_rec     units[UNITS];
    walk_rec     walk[$];
    int          stream_walk;
    int          stream_offset;
    int          stream_beat;
    int          read_walk;
    int          read_offset;
    int          last_tag;
    int          tag_gap_min;
    int          tag_gap_max;
    sector_rec   tag_sector[TAGS];

    // host memory and registers
    int unsigned memory[SLOTS];
    int unsigned next_content;
    logic [63:0] base;
    logic [63:0] base_previous;          // still taken while base_moving
    bit          base_moving;
    bit          fetch_enable;

    // sink side
    int          credit_queue[$];
    int          withheld_slot[logic [35:0]];

    // counters since the last clear
    int          count_credit_unexpected;
    int          count_read_unexpected;
    int          count_read_errors;
    int          count_full;
    int          count_busy;
    int          count_order;
    int          count_dropped_min;
    int          count_dropped_max;
    int          count_sent;

    // figures
    longint      whole_beats;
    int          outcome_void;
    int          outcome_whole;
    int          errors;
    string       first_error;

    function new();
      errors = 0;
      first_error = "";
      whole_beats = 0;
      outcome_void = 0;
      outcome_whole = 0;
      next_content = 0;
      for (int s = 0; s < SLOTS; s++)
        memory[s] = 0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        way_tag[s] = '0;
        way_state[s] = WAY_FREE;
        way_rank[s] = s % WAYS;
        way_sector[s] = null;
        way_credit_t[s] = NEVER;
        way_in_flight[s] = 0;
      end
      for (int u = 0; u < UNITS; u++)
        units[u] = new();
      walk.delete();
      stream_walk = 0;
      stream_offset = 0;
      stream_beat = 0;
      read_walk = 0;
      read_offset = 0;
      last_tag = TAGS - 1;
      tag_gap_min = 0;
      tag_gap_max = 0;
      for (int t = 0; t < TAGS; t++)
        tag_sector[t] = null;
      base = '0;
      base_previous = '0;
      base_moving = 0;
      fetch_enable = 1;
      credit_queue.delete();
      withheld_slot.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      count_credit_unexpected = 0;
      count_read_unexpected = 0;
      count_read_errors = 0;
      count_full = 0;
      count_busy = 0;
      count_order = 0;
      count_dropped_min = 0;
      count_dropped_max = 0;
      count_sent = 0;
    endfunction

    function void fail(longint t, string message);
      string line;
      line = $sformatf("BENCH FAIL cycle %0d: %s", t, message);
      if (errors == 0)
        first_error = line;
      errors++;
      $display("%s", line);
    endfunction

    // HOST MEMORY
    // the front end writes a sector's data before its commit
    function void write_sector(int unit, int offset);
      sector_rec sector;
      sector = units[unit].sectors[offset];
      if (sector == null)
        return;
      next_content++;
      sector.content = next_content;
      sector.written = 1;
      memory[sector.slot] = next_content;
    endfunction

    // FREE WAYS
    // 2 free, 1 possibly free, 0 not free, for a request accepted at cycle t
    function int free_class(int slot, longint t);
      longint low;
      longint high;
      sector_rec sector;
      if (way_state[slot] == WAY_FREE)
        return 2;
      sector = way_sector[slot];
      low = NEVER;
      high = NEVER;
      if (way_credit_t[slot] != NEVER) begin
        low = way_credit_t[slot];
        high = way_credit_t[slot] + FREE_BOUND;
      end else if (way_state[slot] == WAY_STALE && sector != null && !sector.whole
                   && sector.complete_t != NEVER) begin
        low = sector.complete_t > sector.overwrite_t ? sector.complete_t : sector.overwrite_t;
        if (sector.void_t != NEVER)
          high = sector.void_t + FREE_BOUND;
      end
      if (high < t) begin
        way_state[slot] = WAY_FREE;
        way_credit_t[slot] = NEVER;
        way_sector[slot] = null;
        return 2;
      end
      if (low <= t + FREE_AHEAD)
        return 1;
      return 0;
    endfunction

    // UNIT RULES
    // 2 waiting, 1 either, 0 not waiting
    function int waiting(unit_rec unit, longint t);
      if (unit.last_alloc_result > t + EDGE_SLACK)
        return 2;
      if (unit.last_alloc_result >= t - EDGE_SLACK)
        return 1;
      return 0;
    endfunction

    function void try_complete(int number, longint t);
      unit_rec unit;
      walk_rec entry;
      unit = units[number];
      if (!((unit.state == UNIT_FILLED && unit.commits == UNIT_SECTORS)
            || (unit.state == UNIT_SEALED && unit.commits == unit.ok_allocs)))
        return;
      unit.state = UNIT_DONE;
      entry = new();
      entry.unit = number;
      entry.complete_t = t;
      for (int o = 0; o < UNIT_SECTORS; o++) begin
        entry.sectors[o] = unit.sectors[o];
        if (unit.sectors[o] != null)
          unit.sectors[o].complete_t = t;
      end
      walk.push_back(entry);
    endfunction

    function void count_status(int status);
      if (status == ST_FULL) count_full++;
      if (status == ST_BUSY) count_busy++;
      if (status == ST_ORDER) count_order++;
    endfunction

    // ALLOCATION PORT
    function void alloc_port(longint t, longint stalls, logic [63:0] word, logic [31:0] result, longint result_t);
      int kind;
      int number;
      int offset;
      int status;
      int slot;
      bit allow[4];
      bit directory;
      unit_rec unit;
      string what;

      kind = int'(word[49:48]);
      number = int'(word[46:42]);
      offset = int'(word[41:36]);
      status = int'(result[15:13]);
      slot = int'(result[12:0]);
      unit = units[number];
      what = $sformatf("allocation port request %h (kind %0d unit %0d offset %0d lba %h) accepted at %0d, result %h",
                       word, kind, number, offset, word[35:0], t, result);

      if (result_t - t > RESULT_LIMIT)
        fail(result_t, $sformatf("%s came %0d cycles after acceptance", what, result_t - t));
      if (result[21:16] != word[41:36] || result[26:22] != word[46:42] || result[28:27] != word[49:48]
          || result[31:29] != 0)
        fail(result_t, $sformatf("%s does not echo the request", what));
      if (status > ST_ORDER)
        fail(result_t, $sformatf("%s has an unknown status", what));
      if (slot != 0 && !(kind == KIND_ALLOC && status == ST_OK))
        fail(result_t, $sformatf("%s carries a slot", what));

      allow = '{0, 0, 0, 0};
      directory = 0;
      if (kind == KIND_REFUSE) begin
        allow[ST_ORDER] = 1;
      end else if (kind == KIND_COMMIT) begin
        if ((unit.state == UNIT_OPEN || unit.state == UNIT_FILLED || unit.state == UNIT_SEALED)
            && unit.commits < unit.ok_allocs)
          allow[ST_OK] = 1;
        else
          allow[ST_ORDER] = 1;
      end else if (kind == KIND_SEAL) begin
        if (unit.state == UNIT_OPEN) begin
          int wait_class;
          wait_class = waiting(unit, t);
          allow[ST_OK] = wait_class != 2;
          allow[ST_ORDER] = wait_class != 0;
        end else begin
          allow[ST_ORDER] = 1;
        end
      end else begin
        if (unit.state == UNIT_FREE) begin
          bit self_busy;
          bit self_maybe;
          int open_low;
          int open_high;
          int use_low;
          int use_high;
          self_busy = t <= unit.free_t;
          self_maybe = t <= unit.free_t + NUMBER_SLACK;
          open_low = 0;
          open_high = 0;
          use_low = 0;
          use_high = 0;
          for (int u = 0; u < UNITS; u++) begin
            if (u == number)
              continue;
            if (units[u].state == UNIT_OPEN)
              open_low++;
            if (units[u].state == UNIT_OPEN
                || (units[u].state != UNIT_FREE && t <= units[u].close_result + EDGE_SLACK))
              open_high++;
            if (units[u].state != UNIT_FREE)
              use_low++;
            if (units[u].state != UNIT_FREE || t <= units[u].free_t + NUMBER_SLACK)
              use_high++;
          end
          if (offset != 0) begin
            allow[ST_BUSY] = 1;
            allow[ST_ORDER] = 1;
          end else begin
            allow[ST_BUSY] = self_maybe || open_high >= OPEN_LIMIT || use_high >= IN_USE_LIMIT;
            directory = !self_busy && open_low < OPEN_LIMIT && use_low < IN_USE_LIMIT;
          end
        end else if (unit.state == UNIT_OPEN) begin
          int wait_class;
          wait_class = waiting(unit, t);
          if (offset != unit.next_offset || wait_class == 2)
            allow[ST_ORDER] = 1;
          else begin
            allow[ST_ORDER] = wait_class == 1;
            directory = 1;
          end
        end else begin
          allow[ST_BUSY] = 1;
        end
      end

      if (kind != KIND_REFUSE) begin
        if (kind == KIND_ALLOC)
          unit.last_alloc_result = result_t;
      end

      if (status <= ST_ORDER && !allow[status] && !(directory && (status == ST_OK || status == ST_FULL))) begin
        fail(result_t, $sformatf("%s: status %0d not allowed (allowed OK %0d FULL %0d BUSY %0d ORDER %0d, directory %0d, unit state %s next offset %0d allocs %0d commits %0d)",
                                 what, status, allow[ST_OK], allow[ST_FULL], allow[ST_BUSY], allow[ST_ORDER], directory,
                                 unit.state.name(), unit.next_offset, unit.ok_allocs, unit.commits));
        return;
      end
      count_status(status);

      // apply
      if (kind == KIND_COMMIT && status == ST_OK) begin
        unit.commits++;
        try_complete(number, t);
      end else if (kind == KIND_SEAL && status == ST_OK) begin
        unit.state = UNIT_SEALED;
        unit.close_result = result_t;
        try_complete(number, t);
      end else if (kind == KIND_ALLOC && (status == ST_OK || status == ST_FULL)) begin
        if (!directory) begin
          fail(result_t, $sformatf("%s: directory outcome where the unit rules refuse", what));
          return;
        end
        allocate(t, stalls, word[35:0], number, offset, status, slot, result_t, what);
      end
    endfunction

    function void open_unit(unit_rec unit);
      unit.state = UNIT_OPEN;
      unit.next_offset = 0;
      unit.ok_allocs = 0;
      unit.commits = 0;
      for (int o = 0; o < UNIT_SECTORS; o++)
        unit.sectors[o] = null;
    endfunction

    function void allocate(longint t, longint stalls, logic [35:0] lba, int number, int offset,
                           int status, int slot, longint result_t, string what);
      int set;
      int classes[WAYS];
      int victim;
      unit_rec unit;
      sector_rec sector;

      unit = units[number];
      set = set_of(lba);
      for (int w = 0; w < WAYS; w++)
        classes[w] = free_class(set * WAYS + w, t);

      // an accepted allocation at offset 0 opens its number even when FULL
      if (status == ST_FULL) begin
        for (int w = 0; w < WAYS; w++)
          if (classes[w] == 2) begin
            fail(result_t, $sformatf("%s: FULL while way %0d of set %h is free", what, w, set));
            return;
          end
        if (unit.state == UNIT_FREE)
          open_unit(unit);
        return;
      end

      if (slot / WAYS != set) begin
        fail(result_t, $sformatf("%s: slot %h is not in set %h of the LBA", what, slot, set));
        return;
      end
      victim = slot % WAYS;
      if (classes[victim] == 0) begin
        fail(result_t, $sformatf("%s: way %0d of set %h is not free (state %s)", what, victim, set,
                                 way_state[slot].name()));
        return;
      end
      for (int w = 0; w < WAYS; w++)
        if (classes[w] == 2 && way_rank[set * WAYS + w] > way_rank[slot]) begin
          fail(result_t, $sformatf("%s: way %0d taken (rank %0d) while way %0d of rank %0d is free", what,
                                   victim, way_rank[slot], w, way_rank[set * WAYS + w]));
          return;
        end

      // the older copy of the LBA goes stale
      for (int w = 0; w < WAYS; w++) begin
        int other;
        other = set * WAYS + w;
        if (w == victim || way_state[other] != WAY_STAGED || way_tag[other] != lba[35:10] || classes[w] == 2)
          continue;
        way_state[other] = WAY_STALE;
        if (way_sector[other] != null && way_sector[other].overwrite_t == NEVER) begin
          way_sector[other].overwrite_t = t;
          way_sector[other].overwrite_stalls = stalls;
        end
      end

      // ranks
      for (int w = 0; w < WAYS; w++)
        if (way_rank[set * WAYS + w] < way_rank[slot])
          way_rank[set * WAYS + w]++;
      way_rank[slot] = 0;

      sector = new();
      sector.slot = slot;
      sector.lba = lba;
      sector.unit = number;
      sector.offset = offset;
      sector.alloc_t = t;
      way_state[slot] = WAY_STAGED;
      way_tag[slot] = lba[35:10];
      way_sector[slot] = sector;
      way_credit_t[slot] = NEVER;
      way_in_flight[slot] = 0;

      if (unit.state == UNIT_FREE)
        open_unit(unit);
      unit.sectors[offset] = sector;
      unit.ok_allocs++;
      unit.next_offset++;
      if (unit.next_offset == UNIT_SECTORS) begin
        unit.state = UNIT_FILLED;
        unit.close_result = result_t;
      end

      // a withheld credit goes back once its LBA is staged again
      if (withheld_slot.exists(lba)) begin
        credit_queue.push_back(withheld_slot[lba]);
        withheld_slot.delete(lba);
      end
    endfunction

    // LOOKUP PORT
    function void lookup_port(longint t, logic [63:0] word, logic [15:0] result, longint result_t);
      logic [35:0] lba;
      int set;
      int slot;
      string what;
      lba = word[35:0];
      set = set_of(lba);
      slot = int'(result[12:0]);
      what = $sformatf("lookup of %h accepted at %0d, result %h", lba, t, result);
      if (result_t - t > RESULT_LIMIT)
        fail(result_t, $sformatf("%s came %0d cycles after acceptance", what, result_t - t));
      if (result[14:13] != 0)
        fail(result_t, $sformatf("%s has bits 14:13 set", what));
      if (result[15]) begin
        if (slot / WAYS != set || way_state[slot] != WAY_STAGED || way_tag[slot] != lba[35:10]
            || free_class(slot, t) == 2)
          fail(result_t, $sformatf("%s: hit on a slot that does not hold the LBA staged (state %s)", what,
                                   way_state[slot].name()));
      end else begin
        if (slot != 0)
          fail(result_t, $sformatf("%s: miss with a slot", what));
        for (int w = 0; w < WAYS; w++) begin
          int other;
          other = set * WAYS + w;
          if (way_state[other] == WAY_STAGED && way_tag[other] == lba[35:10] && free_class(other, t) == 0)
            fail(result_t, $sformatf("%s: miss while slot %h holds the LBA staged", what, other));
        end
      end
    endfunction

    // AXI READS
    // While a base write settles, a read may carry either base.
    function logic [63:0] base_of(logic [63:0] address);
      if (base_moving && address >= base_previous && address - base_previous < 64'(SLOTS) * 4096)
        return base_previous;
      return base;
    endfunction

    function void read_address(longint t, logic [63:0] address, int id, int length, int size, int burst);
      logic [63:0] offset_bytes;
      logic [63:0] read_base;
      int slot;
      int part;
      string what;
      what = $sformatf("read %h id %0d at %0d", address, id, t);
      if (length != 15 || size != 5 || burst != 1)
        fail(t, $sformatf("%s: arlen %0d arsize %0d arburst %0d", what, length, size, burst));
      read_base = base_of(address);
      offset_bytes = address - read_base;
      if (address < read_base || offset_bytes >= 64'(SLOTS) * 4096 || offset_bytes[8:0] != 0) begin
        fail(t, $sformatf("%s: address outside the region or not on 512 bytes (base %h)", what, read_base));
        return;
      end
      slot = int'(offset_bytes >> 12);
      part = int'(offset_bytes[11:9]);

      forever begin
        sector_rec sector;
        if (read_walk >= walk.size()) begin
          fail(t, $sformatf("%s: no complete unit is left to fetch", what));
          return;
        end
        sector = walk[read_walk].sectors[read_offset];
        if (sector != null && sector.slot == slot && sector.reads == part
            && !(sector.overwrite_t < sector.complete_t)) begin
          if (!sector.written)
            fail(t, $sformatf("%s: slot read before its data was committed", what));
          if (fetch_enable == 0)
            fail(t, $sformatf("%s: read while FETCH_ENABLE is 0", what));
          if (part == 0)
            sector.read_base = read_base;
          else if (read_base != sector.read_base)
            fail(t, $sformatf("%s: read %0d of slot %h at base %h after read 0 at base %h; the base is copied before a sector's first read, so its eight reads share one base",
                              what, part, slot, read_base, sector.read_base));
          if (part == 0) begin
            if (!tag_in_range(id))
              fail(t, $sformatf("%s: tag out of ring order (last %0d, gap %0d to %0d)", what, last_tag,
                                tag_gap_min, tag_gap_max));
          end else if (id != (last_tag + 1) % TAGS)
            fail(t, $sformatf("%s: tag out of ring order within a sector (last %0d)", what, last_tag));
          last_tag = id;
          tag_gap_min = 0;
          tag_gap_max = 0;
          tag_sector[id] = sector;
          sector.reads++;
          if (sector.reads == 8)
            advance_read();
          return;
        end
        // the expected sector gives no read here; skip it if it may be void
        if (sector == null) begin
          tag_gap_min++;
          tag_gap_max++;
        end else if (sector.reads == 0 && (sector.overwrite_t < t) && !sector.whole) begin
          tag_gap_min++;
          tag_gap_max++;
        end else if (sector.reads > 0 && sector.reads < 8 && sector.overwrite_t < t && !sector.whole) begin
          tag_gap_max++;
        end else begin
          fail(t, $sformatf("%s: expected read %0d of slot %h (unit %0d offset %0d)", what, sector.reads,
                            sector.slot, walk[read_walk].unit, read_offset));
          return;
        end
        advance_read();
      end
    endfunction

    function bit tag_in_range(int id);
      for (int g = tag_gap_min; g <= tag_gap_max; g++)
        if (id == (last_tag + 1 + g) % TAGS)
          return 1;
      return 0;
    endfunction

    function void advance_read();
      read_offset++;
      if (read_offset == UNIT_SECTORS) begin
        read_offset = 0;
        read_walk++;
      end
    endfunction

    // a read beat accepted by the block; sector_beat is its place in the sector
    function void read_beat(longint t, int id, int response, bit stray, int sector_beat);
      if (stray) begin
        count_read_unexpected++;
        return;
      end
      if (response >= 2) begin
        count_read_errors++;
        if (tag_sector[id] != null && sector_beat < tag_sector[id].error_beat)
          tag_sector[id].error_beat = sector_beat;
      end
    endfunction

    // CREDITS
    function void credit(longint t, int slot);
      if (way_in_flight[slot]) begin
        way_in_flight[slot] = 0;
        way_credit_t[slot] = t;
      end else begin
        count_credit_unexpected++;
      end
    endfunction

    // STREAM
    function void stream_beat_in(longint t, longint stalls, logic [255:0] data, logic [25:0] user, bit last);
      int slot;
      bit error;
      bit void_bit;
      int number;
      int offset;
      walk_rec entry;
      sector_rec sector;
      string what;

      slot = int'(user[25:13]);
      error = user[12];
      void_bit = user[11];
      number = int'(user[10:6]);
      offset = int'(user[5:0]);
      what = $sformatf("stream beat at %0d (tuser slot %h error %0d void %0d unit %0d offset %0d last %0d)",
                       t, slot, error, void_bit, number, offset, last);
      if (stream_walk >= walk.size()) begin
        fail(t, $sformatf("%s: no complete unit is left to deliver", what));
        return;
      end
      entry = walk[stream_walk];
      sector = entry.sectors[stream_offset];
      if (number != entry.unit || offset != stream_offset) begin
        fail(t, $sformatf("%s: expected unit %0d offset %0d beat %0d, since sectors are sent in walk order, one unit after another",
                          what, entry.unit, stream_offset, stream_beat));
        return;
      end

      if (stream_beat == 0) begin
        if (sector == null) begin
          if (!void_bit || slot != 0 || data != 0 || !last || error)
            fail(t, $sformatf("%s: an unallocated offset must be one void beat with slot 0", what));
          finish_sector(t);
          return;
        end
        if (slot != sector.slot) begin
          fail(t, $sformatf("%s: expected slot %h", what, sector.slot));
          return;
        end
        if (void_bit) begin
          if (!(sector.overwrite_t < t)) begin
            fail(t, $sformatf("%s: void sector that no earlier allocation overwrote", what));
            return;
          end
          if (data != 0 || !last || (error && sector.error_beat == SECTOR_BEATS))
            fail(t, $sformatf("%s: a void sector is one beat, data 0, with tlast", what));
          sector.void_t = t;
          if (sector.overwrite_t >= sector.complete_t) begin
            outcome_void++;
            count_dropped_max++;
            if (sector.reads > 0)
              count_dropped_min++;
          end
          finish_sector(t);
          return;
        end
        if (sector.overwrite_t < sector.complete_t) begin
          fail(t, $sformatf("%s: whole sector of a slot overwritten before its unit was complete", what));
          return;
        end
        if (sector.overwrite_t != NEVER && t - sector.overwrite_t - (stalls - sector.overwrite_stalls) > DROP_WINDOW) begin
          fail(t, $sformatf("%s: whole sector %0d cycles after an overwrite at %0d", what, t - sector.overwrite_t,
                            sector.overwrite_t));
          return;
        end
        if (sector.overwrite_t != NEVER)
          outcome_whole++;
        sector.whole = 1;
        way_in_flight[slot] = 1;
      end

      if (void_bit || slot != sector.slot) begin
        fail(t, $sformatf("%s: beat %0d of a whole sector of slot %h", what, stream_beat, sector.slot));
        return;
      end
      if (data != beat_data(sector.content, sector.slot, stream_beat)) begin
        fail(t, $sformatf("%s: beat %0d data %h, expected %h (content %0d)", what, stream_beat, data,
                          beat_data(sector.content, sector.slot, stream_beat), sector.content));
        return;
      end
      if (error != (stream_beat >= sector.error_beat)) begin
        fail(t, $sformatf("%s: beat %0d error bit, first failing beat %0d", what, stream_beat, sector.error_beat));
        return;
      end
      if (last != (stream_beat == SECTOR_BEATS - 1)) begin
        fail(t, $sformatf("%s: tlast on beat %0d", what, stream_beat));
        return;
      end
      whole_beats++;
      stream_beat++;
      if (last) begin
        if (sector.error_beat == SECTOR_BEATS)
          credit_queue.push_back(sector.slot);
        else
          withheld_slot[sector.lba] = sector.slot;
        finish_sector(t);
      end
    endfunction

    function void finish_sector(longint t);
      count_sent++;
      stream_beat = 0;
      stream_offset++;
      if (stream_offset == UNIT_SECTORS) begin
        unit_rec unit;
        unit = units[walk[stream_walk].unit];
        unit.state = UNIT_FREE;
        unit.free_t = t;
        unit.next_offset = 0;
        unit.ok_allocs = 0;
        unit.commits = 0;
        for (int o = 0; o < UNIT_SECTORS; o++)
          unit.sectors[o] = null;
        stream_offset = 0;
        stream_walk++;
      end
    endfunction

    // QUERIES
    function bit walk_idle();
      return stream_walk >= walk.size();
    endfunction

    function int open_units();
      int count;
      count = 0;
      for (int u = 0; u < UNITS; u++)
        if (units[u].state == UNIT_OPEN)
          count++;
      return count;
    endfunction

  endclass

endpackage
