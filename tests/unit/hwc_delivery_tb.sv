// Directed unit testbench of fetch and delivery, with a slice stand-in, a link model and a stream sink.
module hwc_delivery_tb;
  import hwc_pkg::*;

  localparam int RESULT_LATENCY = 6;
  localparam logic [51:0] HMB_BASE = 52'h0_0123_4567_8;

  // slot states of the slice stand-in
  localparam int FREE   = 0;
  localparam int STAGED = 1;
  localparam int STALE  = 2;

  // expected sector kinds
  localparam int WHOLE  = 0;
  localparam int VOID   = 1;
  localparam int EITHER = 2;     // a drop that meets the start of delivery
  localparam int DROPPED = 3;    // void by a drop, with a release

  // link model modes
  localparam int BURST      = 0;
  localparam int INTERLEAVE = 1;
  localparam int SHUFFLE    = 2;

  logic clk = 1'b0;
  always #1 clk = !clk;

  // DUT PORTS
  logic                 rst_n;
  logic                 ready;
  logic                 int_req_valid;
  logic                 int_req_ready;
  logic [1:0]           int_req_kind;
  logic [12:0]          int_req_slot;
  logic [7:0]           int_result_valid;
  logic [7:0][1:0]      int_result_kind;
  logic [7:0][1:0]      int_result_status;
  logic [7:0][6:0]      int_result_set;
  logic [7:0][2:0]      int_result_way;
  logic [7:0]           alloc_done_valid;
  logic [7:0][6:0]      alloc_done_set;
  logic [7:0][2:0]      alloc_done_way;
  logic [7:0][10:0]     alloc_done_context;
  logic [7:0]           drop_valid;
  logic [7:0][6:0]      drop_set;
  logic [7:0][2:0]      drop_way;
  logic                 unit_queue_valid;
  logic [4:0]           unit_queue_number;
  logic [5:0]           unit_queue_count;
  logic                 unit_free_valid;
  logic [4:0]           unit_free_number;
  logic                 offset_write_headroom;
  logic                 fetch_enable;
  logic                 count_credit_unexpected;
  logic                 count_read_unexpected;
  logic                 count_read_error;
  logic                 count_sector_dropped;
  logic                 count_sector_sent;
  logic [6:0]           tags_in_use;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [63:0]          axi_araddr;
  logic [5:0]           axi_arid;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [255:0]         axi_rdata;
  logic [5:0]           axi_rid;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;
  logic                 seq_tvalid;
  logic                 seq_tready;
  logic [255:0]         seq_tdata;
  logic [25:0]          seq_tuser;
  logic                 seq_tlast;
  logic                 seq_credit_valid;
  logic                 seq_credit_ready;
  logic [12:0]          seq_credit_slot;

  // INPUTS AS DRIVEN
  logic  rst_n_next;
  logic  ready_next;
  logic  int_req_ready_next;
  logic [7:0] int_result_valid_next;
  logic [7:0][1:0] int_result_kind_next;
  logic [7:0][1:0] int_result_status_next;
  logic [7:0][6:0] int_result_set_next;
  logic [7:0][2:0] int_result_way_next;
  logic [7:0] alloc_done_valid_next;
  logic [7:0][6:0] alloc_done_set_next;
  logic [7:0][2:0] alloc_done_way_next;
  logic [7:0][10:0] alloc_done_context_next;
  logic [7:0] drop_valid_next;
  logic [7:0][6:0] drop_set_next;
  logic [7:0][2:0] drop_way_next;
  logic  unit_queue_valid_next;
  logic [4:0] unit_queue_number_next;
  logic [5:0] unit_queue_count_next;
  logic  fetch_enable_next;
  logic  axi_arready_next;
  logic  axi_rvalid_next;
  logic [255:0] axi_rdata_next;
  logic [5:0] axi_rid_next;
  logic [1:0] axi_rresp_next;
  logic  axi_rlast_next;
  logic  seq_tready_next;
  logic  seq_credit_valid_next;
  logic [12:0] seq_credit_slot_next;

  // Inputs change at the falling edge. The simulator raises gated clocks
  // after the edge's own updates, so inputs driven at the rising edge would
  // reach the gated registers a cycle early.
  always @(negedge clk) begin
    rst_n = rst_n_next;
    ready = ready_next;
    int_req_ready = int_req_ready_next;
    int_result_valid = int_result_valid_next;
    int_result_kind = int_result_kind_next;
    int_result_status = int_result_status_next;
    int_result_set = int_result_set_next;
    int_result_way = int_result_way_next;
    alloc_done_valid = alloc_done_valid_next;
    alloc_done_set = alloc_done_set_next;
    alloc_done_way = alloc_done_way_next;
    alloc_done_context = alloc_done_context_next;
    drop_valid = drop_valid_next;
    drop_set = drop_set_next;
    drop_way = drop_way_next;
    unit_queue_valid = unit_queue_valid_next;
    unit_queue_number = unit_queue_number_next;
    unit_queue_count = unit_queue_count_next;
    fetch_enable = fetch_enable_next;
    axi_arready = axi_arready_next;
    axi_rvalid = axi_rvalid_next;
    axi_rdata = axi_rdata_next;
    axi_rid = axi_rid_next;
    axi_rresp = axi_rresp_next;
    axi_rlast = axi_rlast_next;
    seq_tready = seq_tready_next;
    seq_credit_valid = seq_credit_valid_next;
    seq_credit_slot = seq_credit_slot_next;
  end

  hwc_delivery dut (
    .clk_core                (clk),
    .rst_n                   (rst_n),
    .test_mode               (1'b0),
    .ready                   (ready),
    .int_req_valid           (int_req_valid),
    .int_req_ready           (int_req_ready),
    .int_req_kind            (int_req_kind),
    .int_req_slot            (int_req_slot),
    .int_result_valid        (int_result_valid),
    .int_result_kind         (int_result_kind),
    .int_result_status       (int_result_status),
    .int_result_set          (int_result_set),
    .int_result_way          (int_result_way),
    .alloc_done_valid        (alloc_done_valid),
    .alloc_done_set          (alloc_done_set),
    .alloc_done_way          (alloc_done_way),
    .alloc_done_context      (alloc_done_context),
    .drop_valid              (drop_valid),
    .drop_set                (drop_set),
    .drop_way                (drop_way),
    .unit_queue_valid        (unit_queue_valid),
    .unit_queue_number       (unit_queue_number),
    .unit_queue_count        (unit_queue_count),
    .unit_free_valid         (unit_free_valid),
    .unit_free_number        (unit_free_number),
    .offset_write_headroom   (offset_write_headroom),
    .fetch_enable            (fetch_enable),
    .hmb_base                (HMB_BASE),
    .count_credit_unexpected (count_credit_unexpected),
    .count_read_unexpected   (count_read_unexpected),
    .count_read_error        (count_read_error),
    .count_sector_dropped    (count_sector_dropped),
    .count_sector_sent       (count_sector_sent),
    .tags_in_use             (tags_in_use),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_araddr              (axi_araddr),
    .axi_arid                (axi_arid),
    .axi_arlen               (axi_arlen),
    .axi_arsize              (axi_arsize),
    .axi_arburst             (axi_arburst),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .axi_rdata               (axi_rdata),
    .axi_rid                 (axi_rid),
    .axi_rresp               (axi_rresp),
    .axi_rlast               (axi_rlast),
    .seq_tvalid              (seq_tvalid),
    .seq_tready              (seq_tready),
    .seq_tdata               (seq_tdata),
    .seq_tuser               (seq_tuser),
    .seq_tlast               (seq_tlast),
    .seq_credit_valid        (seq_credit_valid),
    .seq_credit_ready        (seq_credit_ready),
    .seq_credit_slot         (seq_credit_slot)
  );

  // ERRORS AND CYCLE COUNT
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL hwc_delivery_tb: too many errors");
      $finish;
    end
  endtask

  function automatic logic [63:0] sector_address(input int slot);
    sector_address = {HMB_BASE + 52'(slot), 12'h000};
  endfunction

  function automatic logic [255:0] beat_data(input logic [63:0] address);
    for (int k = 0; k < 8; k++) begin
      beat_data[32*k +: 32] = address[31:0] ^ address[63:32] ^ (32'h9E3779B9 * (k + 1));
    end
  endfunction

  // SCOREBOARD
  typedef struct {
    int unit;
    int offset;
    int slot;
    int kind;
  } sector_t;

  sector_t expected[$];
  int fetch_expected[$];            // slots in fetch order
  int units_queued[$];              // unit numbers in queue order
  bit error_address[logic [63:0]];  // beats answered with an error response
  int dropped_slots[$];             // void sectors by a drop, as sent
  int released_slots[$];            // releases seen at the dispatch port
  int tally_credit_unexpected = 0;
  int tally_read_unexpected = 0;
  int tally_read_error = 0;
  int tally_sector_dropped = 0;
  int tally_sector_sent = 0;
  int expect_credit_unexpected = 0;
  int expect_read_unexpected = 0;
  int expect_read_error = 0;
  int next_slot_index = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      tally_credit_unexpected += int'(count_credit_unexpected);
      tally_read_unexpected += int'(count_read_unexpected);
      tally_read_error += int'(count_read_error);
      tally_sector_dropped += int'(count_sector_dropped);
      tally_sector_sent += int'(count_sector_sent);
    end
  end

  // SLICE STAND-IN
  int slot_state[8192];
  bit in_flight[8192];
  int in_flight_count[4];
  int int_ready_percent = 100;
  int drop_on_fetch[int];           // slot -> cycles from fetch to drop
  int fetches_seen = 0;

  typedef struct {
    longint due;
    int index;
    int kind;
    int status;
    int set;
    int way;
  } result_t;

  result_t results[$];

  typedef struct {
    longint due;
    int slot;
  } drop_t;

  drop_t drops[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      int_req_ready_next <= 1'b0;
    end else begin
      int_req_ready_next <= ready && ($urandom_range(99) < int_ready_percent);
    end
  end

  always @(posedge clk) begin
    result_t result;
    if (rst_n && int_req_valid && int_req_ready) begin
      int slot;
      slot = int'(int_req_slot);
      result.due = cycle + longint'(RESULT_LATENCY);
      result.index = slot >> 10;
      result.kind = int'(int_req_kind);
      result.set = (slot >> 3) & 127;
      result.way = slot & 7;
      if (int_req_kind == INT_FETCH) begin
        fetches_seen++;
        if (!fetch_enable) begin
          fail($sformatf("fetch of slot %0h while fetch is disabled", slot));
        end
        if (fetch_expected.size() == 0) begin
          fail($sformatf("unexpected fetch of slot %0h", slot));
        end else begin
          if (fetch_expected[0] != slot) begin
            fail($sformatf("fetch of slot %0h, expected %0h", slot, fetch_expected[0]));
          end
          void'(fetch_expected.pop_front());
        end
        if (slot_state[slot] == STAGED) begin
          result.status = int'(INT_DONE_STAGED);
          in_flight[slot] = 1'b1;
          in_flight_count[slot >> 11]++;
          if (in_flight_count[slot >> 11] > TRACKER_ENTRIES) begin
            fail($sformatf("slice %0d tracker overflow", slot >> 11));
          end
          if (drop_on_fetch.exists(slot)) begin
            drops.push_back('{cycle + longint'(drop_on_fetch[slot]), slot});
            drop_on_fetch.delete(slot);
          end
        end else if (slot_state[slot] == STALE) begin
          result.status = int'(INT_DONE_STALE);
          slot_state[slot] = FREE;
        end else begin
          result.status = int'(INT_NOT_FOUND);
        end
      end else begin
        if (int_req_kind == INT_RELEASE) begin
          released_slots.push_back(slot);
        end
        if (in_flight[slot]) begin
          result.status = int'(INT_DONE_FREED);
          in_flight[slot] = 1'b0;
          in_flight_count[slot >> 11]--;
          slot_state[slot] = FREE;
        end else begin
          result.status = int'(INT_NOT_FOUND);
          if (int_req_kind == INT_RELEASE) begin
            fail($sformatf("release of slot %0h not in flight", slot));
          end
        end
      end
      results.push_back(result);
    end
  end

  always @(posedge clk) begin
    logic [7:0] valid;
    valid = '0;
    int_result_kind_next <= '0;
    int_result_status_next <= '0;
    int_result_set_next <= '0;
    int_result_way_next <= '0;
    while (results.size() != 0 && results[0].due <= cycle) begin
      valid[results[0].index] = 1'b1;
      int_result_kind_next[results[0].index] <= 2'(results[0].kind);
      int_result_status_next[results[0].index] <= 2'(results[0].status);
      int_result_set_next[results[0].index] <= 7'(results[0].set);
      int_result_way_next[results[0].index] <= 3'(results[0].way);
      void'(results.pop_front());
    end
    int_result_valid_next <= rst_n ? valid : '0;
  end

  // drops, one a cycle
  always @(posedge clk) begin
    drop_valid_next <= '0;
    drop_set_next <= '0;
    drop_way_next <= '0;
    if (drops.size() != 0 && drops[0].due <= cycle) begin
      drop_valid_next[drops[0].slot >> 10] <= 1'b1;
      drop_set_next[drops[0].slot >> 10] <= 7'((drops[0].slot >> 3) & 127);
      drop_way_next[drops[0].slot >> 10] <= 3'(drops[0].slot & 7);
      void'(drops.pop_front());
    end
  end

  task automatic drop_now(input int slot);
    drops.push_back('{cycle, slot});
  endtask

  // LINK MODEL
  typedef struct {
    int id;
    logic [63:0] address;
    int beat;
    longint due;
    bit allowed;
  } read_t;

  read_t reads[$];
  int link_mode = BURST;
  int link_latency_min = 10;
  int link_latency_max = 40;
  int arready_percent = 100;
  bit link_hold = 1'b0;             // new reads wait until allowed
  int link_current = -1;            // position in reads of the beat on the pins
  int link_last_id = 0;
  bit rogue_request = 1'b0;
  int rogue_id;
  bit rogue_on_pins = 1'b0;
  longint beats_accepted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready_next <= 1'b0;
    end else begin
      axi_arready_next <= $urandom_range(99) < arready_percent;
    end
  end

  // read addresses
  always @(posedge clk) begin
    if (rst_n && axi_arvalid && axi_arready) begin
      read_t read;
      if (axi_arlen != 8'd15 || axi_arsize != 3'd5 || axi_arburst != 2'b01) begin
        fail("read length, size or burst");
      end
      if (axi_araddr[8:0] != 9'd0) begin
        fail($sformatf("read address %0h not aligned to 512 bytes", axi_araddr));
      end
      foreach (reads[i]) begin
        if (reads[i].id == int'(axi_arid)) begin
          fail($sformatf("read ID %0d reused while outstanding", axi_arid));
        end
      end
      read.id = int'(axi_arid);
      read.address = axi_araddr;
      read.beat = 0;
      read.due = cycle + longint'($urandom_range(link_latency_max, link_latency_min));
      read.allowed = !link_hold;
      reads.push_back(read);
    end
  end

  function automatic int pick_read();
    int count;
    int start;
    pick_read = -1;
    count = reads.size();
    if (link_mode == BURST) begin
      for (int i = 0; i < count; i++) begin
        if (reads[i].allowed && reads[i].due <= cycle && reads[i].beat != 0) begin
          return i;
        end
      end
      for (int i = 0; i < count; i++) begin
        if (reads[i].allowed && reads[i].due <= cycle) begin
          return i;
        end
      end
    end else if (link_mode == INTERLEAVE) begin
      start = 0;
      for (int i = 0; i < count; i++) begin
        if (reads[i].id == link_last_id) begin
          start = i + 1;
        end
      end
      for (int k = 0; k < count; k++) begin
        int i;
        i = (start + k) % count;
        if (reads[i].allowed && reads[i].due <= cycle) begin
          return i;
        end
      end
    end else begin
      int eligible[$];
      for (int i = 0; i < count; i++) begin
        if (reads[i].allowed && reads[i].due <= cycle) begin
          eligible.push_back(i);
        end
      end
      if (eligible.size() != 0) begin
        return eligible[$urandom_range(eligible.size() - 1)];
      end
    end
  endfunction

  // read data
  always @(posedge clk) begin
    bit consumed;
    consumed = rst_n && axi_rvalid && axi_rready;
    if (consumed) begin
      beats_accepted++;
      if (rogue_on_pins) begin
        rogue_on_pins = 1'b0;
      end else begin
        if (axi_rresp[1]) begin
          expect_read_error++;
        end
        reads[link_current].beat++;
        if (reads[link_current].beat == 16) begin
          reads.delete(link_current);
        end
      end
    end
    if (!rst_n) begin
      axi_rvalid_next <= 1'b0;
      rogue_on_pins = 1'b0;
      reads.delete();
    end else if (!axi_rvalid || consumed) begin
      int i;
      logic [63:0] address;
      if (rogue_request) begin
        rogue_request = 1'b0;
        rogue_on_pins = 1'b1;
        expect_read_unexpected++;
        axi_rvalid_next <= 1'b1;
        axi_rid_next <= 6'(rogue_id);
        axi_rdata_next <= '1;
        axi_rresp_next <= 2'b00;
        axi_rlast_next <= 1'b1;
      end else begin
        i = pick_read();
        if (i < 0) begin
          axi_rvalid_next <= 1'b0;
        end else begin
          link_current = i;
          link_last_id = reads[i].id;
          address = reads[i].address + 64'(32 * reads[i].beat);
          axi_rvalid_next <= 1'b1;
          axi_rid_next <= 6'(reads[i].id);
          axi_rdata_next <= beat_data(address);
          axi_rresp_next <= error_address.exists(address) ? (address[5] ? 2'b11 : 2'b10) : 2'b00;
          axi_rlast_next <= reads[i].beat == 15;
        end
      end
    end
  end

  task automatic allow_reads(input int first_id, input int count);
    foreach (reads[i]) begin
      if (((reads[i].id - first_id + 64) % 64) < count) begin
        reads[i].allowed = 1'b1;
      end
    end
  endtask

  task automatic allow_all_reads();
    foreach (reads[i]) begin
      reads[i].allowed = 1'b1;
    end
  endtask

  // STREAM SINK
  int tready_percent = 100;
  int sink_beat = 0;
  bit sink_sticky = 1'b0;
  bit sink_whole = 1'b0;            // an EITHER sector started whole
  bit held_valid = 1'b0;
  logic [255:0] held_data;
  logic [25:0] held_user;
  logic held_last;
  int credits_pending[$];
  bit credits_enabled = 1'b1;
  longint beats_sent = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_tready_next <= 1'b0;
    end else begin
      seq_tready_next <= $urandom_range(99) < tready_percent;
    end
  end

  // valid held with data stable until taken
  always @(posedge clk) begin
    if (rst_n && held_valid) begin
      if (!seq_tvalid || seq_tdata != held_data || seq_tuser != held_user || seq_tlast != held_last) begin
        fail("stream beat changed before it was taken");
      end
    end
    held_valid = rst_n && seq_tvalid && !seq_tready;
    held_data = seq_tdata;
    held_user = seq_tuser;
    held_last = seq_tlast;
  end

  always @(posedge clk) begin
    if (rst_n && seq_tvalid && seq_tready) begin
      check_beat();
    end
  end

  task automatic check_beat();
    sector_t sector;
    logic [63:0] address;
    logic [25:0] user;
    bit void_beat;
    beats_sent++;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
    end
    last_beat_cycle = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("stream beat with no sector expected, tuser %0h", seq_tuser));
      return;
    end
    sector = expected[0];
    void_beat = seq_tuser[11];
    if (sink_beat == 0) begin
      sink_sticky = 1'b0;
      sink_whole = (sector.kind == WHOLE) || (sector.kind == EITHER && !void_beat);
    end
    if (sink_whole) begin
      address = sector_address(sector.slot) + 64'(32 * sink_beat);
      sink_sticky = sink_sticky || error_address.exists(address);
      user = {13'(sector.slot), sink_sticky, 1'b0, 5'(sector.unit), 6'(sector.offset)};
      if (seq_tdata != beat_data(address)) begin
        fail($sformatf("unit %0d offset %0d beat %0d data", sector.unit, sector.offset, sink_beat));
      end
      if (seq_tuser != user) begin
        fail($sformatf("unit %0d offset %0d beat %0d tuser %0h, expected %0h", sector.unit, sector.offset, sink_beat, seq_tuser, user));
      end
      if (seq_tlast != (sink_beat == 127)) begin
        fail($sformatf("unit %0d offset %0d beat %0d tlast", sector.unit, sector.offset, sink_beat));
      end
      sink_beat++;
      if (sink_beat == 128) begin
        sink_beat = 0;
        void'(expected.pop_front());
        credits_pending.push_back(sector.slot);
      end
    end else begin
      user = {13'(sector.slot), 1'b0, 1'b1, 5'(sector.unit), 6'(sector.offset)};
      if (sector.kind == WHOLE) begin
        fail($sformatf("unit %0d offset %0d void, expected whole", sector.unit, sector.offset));
      end
      if (seq_tdata != '0 || seq_tuser != user || !seq_tlast) begin
        fail($sformatf("unit %0d offset %0d void beat tuser %0h, expected %0h", sector.unit, sector.offset, seq_tuser, user));
      end
      if (sector.kind == DROPPED || sector.kind == EITHER) begin
        dropped_slots.push_back(sector.slot);
      end
      void'(expected.pop_front());
    end
  endtask

  // CREDITS
  int credit_percent = 100;
  int unexpected_credits[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_credit_valid_next <= 1'b0;
    end else begin
      if (seq_credit_valid && seq_credit_ready) begin
        seq_credit_valid_next <= 1'b0;
      end
      if (!seq_credit_valid || seq_credit_ready) begin
        if (unexpected_credits.size() != 0) begin
          seq_credit_valid_next <= 1'b1;
          seq_credit_slot_next <= 13'(unexpected_credits.pop_front());
          expect_credit_unexpected++;
        end else if (credits_enabled && credits_pending.size() != 0 && $urandom_range(99) < credit_percent) begin
          seq_credit_valid_next <= 1'b1;
          seq_credit_slot_next <= 13'(credits_pending.pop_front());
        end
      end
    end
  end

  // UNIT FREE ORDER
  always @(posedge clk) begin
    if (rst_n && unit_free_valid) begin
      if (units_queued.size() == 0) begin
        fail($sformatf("unit %0d freed, none queued", unit_free_number));
      end else begin
        if (int'(unit_free_number) != units_queued[0]) begin
          fail($sformatf("unit %0d freed, expected %0d", unit_free_number, units_queued[0]));
        end
        void'(units_queued.pop_front());
      end
    end
  end

  // WRITE BUFFER OVERFLOW
  always @(posedge clk) begin
    if (rst_n) begin
      for (int x = 0; x < 4; x++) begin
        if (dut.u_reorder_buffer.bank_enqueue[x] && dut.u_reorder_buffer.buffer_used[x] == 2'd2
            && !dut.u_reorder_buffer.bank_drain[x]) begin
          fail($sformatf("write buffer of bank %0d overflows", x));
        end
      end
      if (axi_rvalid && axi_rready && !rst_n) begin
        fail("read beat accepted in reset");
      end
    end
  end

  // HEAD DESCRIPTOR
  always @(posedge clk) begin
    if (rst_n && dut.u_tracker.ring_nonempty
        && dut.u_tracker.head_entry != dut.u_tracker.descriptor[dut.u_tracker.head_tag]) begin
      fail($sformatf("head descriptor of tag %0d differs from the tag's own", dut.u_tracker.head_tag));
    end
  end

  // START OF DELIVERY WATCH
  int start_slot = -1;
  longint start_fetch = -1;         // fetch taken by the dispatch port
  longint start_read = -1;          // first beat read by the read control
  longint start_drop = -1;          // drop at the ports

  always @(posedge clk) begin
    if (rst_n && start_slot >= 0) begin
      if (int_req_valid && int_req_ready && int_req_kind == INT_FETCH && int'(int_req_slot) == start_slot) begin
        start_fetch = cycle;
      end
      if (dut.u_tracker.sector_start && int'(dut.u_tracker.head_entry.slot) == start_slot) begin
        start_read = cycle;
      end
      if (drop_valid[start_slot >> 10] && int'(drop_set[start_slot >> 10]) == ((start_slot >> 3) & 127)
          && int'(drop_way[start_slot >> 10]) == (start_slot & 7)) begin
        start_drop = cycle;
      end
    end
  end

  // WRITE BUFFER USE
  int buffer_peak = 0;
  int rready_low = 0;

  always @(posedge clk) begin
    if (rst_n && ready) begin
      for (int x = 0; x < 4; x++) begin
        if (int'(dut.u_reorder_buffer.buffer_used[x]) > buffer_peak) begin
          buffer_peak = int'(dut.u_reorder_buffer.buffer_used[x]);
        end
      end
      if (!axi_rready) begin
        rready_low++;
      end
    end
  end

  // OFFSET-TABLE WRITE QUEUE
  // fe_alloc_ready is held low unless at least 9 of the 11 entries are free.
  localparam int WRITE_QUEUE_DEPTH = 11;
  localparam int WRITE_QUEUE_HEADROOM = 9;
  int queue_peak = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.u_offset_table.queue_used) > queue_peak) begin
        queue_peak = int'(dut.u_offset_table.queue_used);
      end
      if (int'(dut.u_offset_table.queue_used) > WRITE_QUEUE_DEPTH) begin
        fail($sformatf("write queue holds %0d rows", dut.u_offset_table.queue_used));
      end
      if (offset_write_headroom !== (int'(dut.u_offset_table.queue_used) <= WRITE_QUEUE_DEPTH - WRITE_QUEUE_HEADROOM)) begin
        fail($sformatf("headroom %b with %0d rows queued", offset_write_headroom, dut.u_offset_table.queue_used));
      end
    end
  end

  // ONE TAG IN THE RING
  int ring_one_hits = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_tracker.ring_used == 7'd1 && dut.u_tracker.free_tag && dut.u_tracker.take_valid) begin
      ring_one_hits++;
    end
  end

  // FRONT-END STAND-IN
  // One request a cycle at most, taken while the port's ready is high. The ready is the
  // table's headroom registered once more, as at the block's allocation port. An allocation
  // reaches the intake on the sixth edge after it is taken. A commit or seal that completes
  // its unit is queued on the second, ahead of any unit table, so that the two kinds of row
  // meet in the queue as often as the port allows.
  localparam int ALLOC_LAG = 5;
  localparam int COMPLETE_LAG = 1;

  typedef struct {
    bit complete;
    int unit;
    int offset;
    int slot;
    int count;
    longint due;
  } port_request_t;

  port_request_t port_waiting[$];
  port_request_t port_flight[$];
  bit port_on = 1'b0;
  bit port_ready = 1'b0;
  int port_held = 0;

  always @(posedge clk) begin
    port_ready <= offset_write_headroom;
    if (port_on) begin
      alloc_done_valid_next <= '0;
      unit_queue_valid_next <= 1'b0;

      // take
      if (port_waiting.size() != 0) begin
        if (port_ready) begin
          port_request_t request;
          request = port_waiting.pop_front();
          request.due = request.complete ? cycle + longint'(COMPLETE_LAG) : cycle + longint'(ALLOC_LAG);
          port_flight.push_back(request);
        end else begin
          port_held++;
        end
      end

      // deliver
      for (int i = port_flight.size() - 1; i >= 0; i--) begin
        if (port_flight[i].due <= cycle) begin
          port_request_t request;
          request = port_flight[i];
          port_flight.delete(i);
          if (request.complete) begin
            foreach (unit_sectors[request.unit][k]) begin
              expected.push_back(unit_sectors[request.unit][k]);
              if (k < request.count) begin
                fetch_expected.push_back(unit_sectors[request.unit][k].slot);
              end
            end
            units_queued.push_back(request.unit);
            unit_queue_valid_next <= 1'b1;
            unit_queue_number_next <= 5'(request.unit);
            unit_queue_count_next <= 6'(request.count);
          end else begin
            alloc_done_valid_next[request.slot >> 10] <= 1'b1;
            alloc_done_set_next[request.slot >> 10] <= 7'((request.slot >> 3) & 127);
            alloc_done_way_next[request.slot >> 10] <= 3'(request.slot & 7);
            alloc_done_context_next[request.slot >> 10] <= {5'(request.unit), 6'(request.offset)};
          end
        end
      end
    end
  end

  // STIMULUS HELPERS
  function automatic int new_slot(input int slice);
    int slot;
    do begin
      slot = (next_slot_index * 1237 + 91) % 8192;
      next_slot_index++;
    end while ((slice >= 0 && (slot >> 11) != slice) || slot_state[slot] != FREE || in_flight[slot]);
    return slot;
  endfunction

  task automatic alloc_done(input int unit, input int offset, input int slot);
    @(posedge clk);
    alloc_done_valid_next <= '0;
    alloc_done_valid_next[slot >> 10] <= 1'b1;
    alloc_done_set_next[slot >> 10] <= 7'((slot >> 3) & 127);
    alloc_done_way_next[slot >> 10] <= 3'(slot & 7);
    alloc_done_context_next[slot >> 10] <= {5'(unit), 6'(offset)};
    @(posedge clk);
    alloc_done_valid_next <= '0;
  endtask

  // sectors of each unit, in offset order, until the unit is queued
  int all_staged[$];
  sector_t unit_sectors[32][$];

  task automatic queue_unit(input int unit, input int count);
    foreach (unit_sectors[unit][i]) begin
      expected.push_back(unit_sectors[unit][i]);
      if (i < count) begin
        fetch_expected.push_back(unit_sectors[unit][i].slot);
      end
    end
    units_queued.push_back(unit);
    @(posedge clk);
    unit_queue_valid_next <= 1'b1;
    unit_queue_number_next <= 5'(unit);
    unit_queue_count_next <= 6'(count);
    @(posedge clk);
    unit_queue_valid_next <= 1'b0;
  endtask

  // Allocates a unit's first count offsets. states[offset] gives the way
  // state that the offset's fetch finds (STAGED when the list is short).
  task automatic build_unit(input int unit, input int count, input int slice, input int states[$]);
    unit_sectors[unit].delete();
    for (int offset = 0; offset < 48; offset++) begin
      sector_t sector;
      sector.unit = unit;
      sector.offset = offset;
      if (offset < count) begin
        sector.slot = new_slot(slice);
        alloc_done(unit, offset, sector.slot);
        slot_state[sector.slot] = offset < states.size() ? states[offset] : STAGED;
        sector.kind = slot_state[sector.slot] == STAGED ? WHOLE : VOID;
      end else begin
        sector.slot = 0;
        sector.kind = VOID;
      end
      unit_sectors[unit].push_back(sector);
    end
  endtask

  // a unit's sectors with their slots chosen, for the front-end stand-in to allocate
  task automatic plan_unit(input int unit, input int count);
    unit_sectors[unit].delete();
    for (int offset = 0; offset < 48; offset++) begin
      sector_t sector;
      sector.unit = unit;
      sector.offset = offset;
      sector.slot = 0;
      sector.kind = VOID;
      if (offset < count) begin
        sector.slot = new_slot(-1);
        slot_state[sector.slot] = STAGED;
        sector.kind = WHOLE;
      end
      unit_sectors[unit].push_back(sector);
    end
  endtask

  task automatic port_alloc(input int unit, input int offset);
    port_waiting.push_back('{1'b0, unit, offset, unit_sectors[unit][offset].slot, 0, 0});
  endtask

  task automatic port_complete(input int unit, input int count);
    port_waiting.push_back('{1'b1, unit, 0, 0, count, 0});
  endtask

  task automatic build_and_queue(input int unit, input int count, input int slice, input int states[$]);
    build_unit(unit, count, slice, states);
    queue_unit(unit, count);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input string name, input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || credits_pending.size() != 0 || seq_credit_valid || tags_in_use != 0
            || int_req_valid || results.size() != 0 || reads.size() != 0 || drops.size() != 0
            || unexpected_credits.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (waited >= limit) begin
      fail($sformatf("%s: not idle after %0d cycles, %0d sectors left", name, limit, expected.size()));
      expected.delete();
    end
  endtask

  task automatic check_tallies(input string name);
    if (tally_read_error != expect_read_error) begin
      fail($sformatf("%s: %0d read errors counted, expected %0d", name, tally_read_error, expect_read_error));
    end
    if (tally_read_unexpected != expect_read_unexpected) begin
      fail($sformatf("%s: %0d unexpected beats counted, expected %0d", name, tally_read_unexpected, expect_read_unexpected));
    end
    if (tally_credit_unexpected != expect_credit_unexpected) begin
      fail($sformatf("%s: %0d unexpected credits counted, expected %0d", name, tally_credit_unexpected, expect_credit_unexpected));
    end
    if (tally_sector_dropped != dropped_slots.size()) begin
      fail($sformatf("%s: %0d dropped sectors counted, %0d sent void by a drop", name, tally_sector_dropped, dropped_slots.size()));
    end
    if (released_slots.size() != dropped_slots.size()) begin
      fail($sformatf("%s: %0d releases, %0d dropped sectors", name, released_slots.size(), dropped_slots.size()));
    end
    foreach (dropped_slots[i]) begin
      if (i < released_slots.size() && released_slots[i] != dropped_slots[i]) begin
        fail($sformatf("%s: release of slot %0h, dropped slot %0h", name, released_slots[i], dropped_slots[i]));
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (in_flight_count[s] != 0) begin
        fail($sformatf("%s: slice %0d has %0d slots still in flight", name, s, in_flight_count[s]));
      end
      if (dut.u_scheduler.reserved[s] != 8'd0) begin
        fail($sformatf("%s: slice %0d reservation %0d after idle", name, s, dut.u_scheduler.reserved[s]));
      end
    end
    if (fetch_expected.size() != 0) begin
      fail($sformatf("%s: %0d fetches never issued", name, fetch_expected.size()));
    end
    $display("%0d: %s done, %0d errors so far", cycle, name, errors);
  endtask

  task automatic measure_rate(input string name, input real floor);
    real rate;
    rate = real'(beats_sent) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("%s: %0d beats in %0d cycles, %0.3f beats a cycle", name, beats_sent, last_beat_cycle - first_beat_cycle + 1, rate);
    if (rate < floor) begin
      fail($sformatf("%s: %0.3f beats a cycle, below %0.3f", name, rate, floor));
    end
  endtask

  task automatic start_rate();
    beats_sent = 0;
    first_beat_cycle = -1;
  endtask

  // TESTS
  int unit_number = 0;

  function automatic int next_unit();
    next_unit = unit_number;
    unit_number = (unit_number + 1) % 32;
  endfunction

  // whole sectors, bursts, no back-pressure: one beat a cycle
  task automatic test_bursts();
    link_mode = BURST;
    link_latency_min = 5;
    link_latency_max = 5;
    start_rate();
    build_and_queue(next_unit(), 48, -1, all_staged);
    wait_idle("bursts", 40000);
    measure_rate("bursts", 0.95);
    check_tallies("bursts");
  endtask

  // sealed units, stale and free ways, rows of two units filled in turn
  task automatic test_void();
    int unit_a;
    int unit_b;
    link_mode = SHUFFLE;
    link_latency_min = 5;
    link_latency_max = 60;
    tready_percent = 70;
    build_and_queue(next_unit(), 5, -1, {STAGED, STALE, STAGED, FREE, STAGED});
    build_and_queue(next_unit(), 0, -1, all_staged);

    // the first unit is queued with six offsets in the cycle in which the
    // second completes its second row
    unit_a = next_unit();
    unit_b = next_unit();
    for (int offset = 0; offset < 48; offset++) begin
      sector_t sector;
      for (int which = 0; which < 2; which++) begin
        sector.unit = which == 0 ? unit_a : unit_b;
        sector.offset = offset;
        sector.slot = 0;
        sector.kind = VOID;
        if (offset < (which == 0 ? 6 : 8)) begin
          sector.slot = new_slot(-1);
          slot_state[sector.slot] = STAGED;
          sector.kind = WHOLE;
          if (!(which == 1 && offset == 7)) begin
            alloc_done(sector.unit, offset, sector.slot);
          end
        end
        unit_sectors[sector.unit].push_back(sector);
      end
    end
    fork
      queue_unit(unit_a, 6);
      alloc_done(unit_b, 7, unit_sectors[unit_b][7].slot);
    join
    queue_unit(unit_b, 8);
    wait_idle("void", 100000);
    tready_percent = 100;
    check_tallies("void");
  endtask

  // error responses: inside a sector, on its last read and on two beats
  task automatic test_errors();
    int unit;
    link_mode = INTERLEAVE;
    link_latency_min = 5;
    link_latency_max = 30;
    unit = next_unit();
    build_unit(unit, 4, -1, all_staged);
    error_address[sector_address(unit_sectors[unit][0].slot) + 64'(32 * 50)] = 1'b1;
    error_address[sector_address(unit_sectors[unit][1].slot) + 64'(32 * 120)] = 1'b1;
    error_address[sector_address(unit_sectors[unit][2].slot) + 64'(32 * 3)] = 1'b1;
    error_address[sector_address(unit_sectors[unit][2].slot) + 64'(32 * 77)] = 1'b1;
    queue_unit(unit, 4);
    wait_idle("errors", 100000);
    check_tallies("errors");
  endtask

  // beats with IDs not outstanding, credits for slots not in flight
  task automatic test_unexpected();
    link_mode = SHUFFLE;
    unexpected_credits.push_back('h1555);
    rogue_id = (int'(dut.u_tracker.tail[5:0]) + 40) % 64;
    rogue_request = 1'b1;
    build_and_queue(next_unit(), 3, -1, all_staged);
    wait_cycles(30);
    rogue_id = (int'(dut.u_tracker.tail[5:0]) + 40) % 64;
    rogue_request = 1'b1;
    unexpected_credits.push_back('h0042);
    wait_idle("unexpected", 100000);
    rogue_id = 7;
    rogue_request = 1'b1;
    wait_cycles(20);
    check_tallies("unexpected");
  endtask

  // drops in every phase of a sector
  task automatic test_drops();
    int unit;
    int spare;
    link_mode = BURST;
    link_latency_min = 20;
    link_latency_max = 20;

    // a drop before the fetch result, and one between the result and the first tag
    unit = next_unit();
    build_unit(unit, 4, -1, all_staged);
    drop_on_fetch[unit_sectors[unit][1].slot] = 2;
    unit_sectors[unit][1].kind = DROPPED;
    drop_on_fetch[unit_sectors[unit][2].slot] = RESULT_LATENCY + 2;
    unit_sectors[unit][2].kind = DROPPED;
    queue_unit(unit, 4);
    wait_idle("drops before tags", 100000);
    check_tallies("drops before tags");

    // With the stream stopped, offset 0 is started, offset 1 is void and
    // stays in the ring, and offsets 2 to 7 fill it to 57 tags. Offset 8
    // then holds seven tags and offset 9 none when they are dropped.
    tready_percent = 0;
    unit = next_unit();
    build_unit(unit, 11, -1, {STAGED, STALE});
    queue_unit(unit, 11);
    wait_cycles(400);
    if (tags_in_use != 7'd64) begin
      fail($sformatf("ring holds %0d tags, expected 64", tags_in_use));
    end
    if (dut.u_scheduler.walk_offset != 6'd8 || dut.u_scheduler.walk_read != 3'd7) begin
      fail($sformatf("walk at offset %0d read %0d, expected offset 8 read 7", dut.u_scheduler.walk_offset, dut.u_scheduler.walk_read));
    end
    drop_now(unit_sectors[unit][8].slot);
    wait_cycles(40);
    if (dut.u_scheduler.walk_offset != 6'd9 || dut.u_scheduler.walk_read != 3'd0) begin
      fail($sformatf("walk at offset %0d read %0d, expected offset 9 read 0", dut.u_scheduler.walk_offset, dut.u_scheduler.walk_read));
    end
    drop_now(unit_sectors[unit][9].slot);
    // a sector with all reads issued and none sent
    drop_now(unit_sectors[unit][5].slot);
    foreach (expected[i]) begin
      if (expected[i].unit == unit && (expected[i].offset == 5 || expected[i].offset == 8 || expected[i].offset == 9)) begin
        expected[i].kind = DROPPED;
      end
    end
    wait_cycles(20);
    tready_percent = 100;

    // a drop after the first beat of offset 10 is sent leaves it whole
    wait (expected.size() != 0 && expected[0].unit == unit && expected[0].offset == 10 && sink_beat > 0);
    drop_now(expected[0].slot);
    // a second drop of a dropped sector and a drop of a slot not in flight
    drop_now(unit_sectors[unit][8].slot);
    spare = 8191;
    while (in_flight[spare]) begin
      spare--;
    end
    drop_now(spare);
    wait_idle("drops in the ring", 100000);
    check_tallies("drops in the ring");
  endtask

  // A drop at the ports from five cycles before to two after the cycle in
  // which the read control reads the sector's first beat. The sector must be
  // void with a release or whole without one. A drop three or more cycles
  // ahead must still find it, and one after the first beat must leave it whole.
  // The sector is offset 1, so its first tag waits behind the last tag of
  // offset 0 and some drops meet it as the head moves on.
  task automatic test_drop_at_start();
    int unit;
    int slot;
    int lead;
    int relative;
    int releases;
    bit whole;
    bit released;
    bit covered[int];
    link_mode = BURST;
    link_latency_min = 20;
    link_latency_max = 20;
    tready_percent = 100;

    // cycles from the fetch to the first beat read, without a drop
    unit = next_unit();
    build_unit(unit, 2, -1, all_staged);
    start_slot = unit_sectors[unit][1].slot;
    start_fetch = -1;
    start_read = -1;
    queue_unit(unit, 2);
    wait_idle("drop at start, lead", 100000);
    lead = int'(start_read - start_fetch);
    if (start_fetch < 0 || start_read < 0) begin
      fail("drop at start: no fetch or first beat seen");
    end

    for (int delay = lead - 6; delay <= lead + 1; delay++) begin
      unit = next_unit();
      build_unit(unit, 2, -1, all_staged);
      slot = unit_sectors[unit][1].slot;
      unit_sectors[unit][1].kind = EITHER;
      drop_on_fetch[slot] = delay;
      start_slot = slot;
      start_fetch = -1;
      start_read = -1;
      start_drop = -1;
      releases = released_slots.size();
      queue_unit(unit, 2);
      wait_idle("drop at start", 100000);
      whole = start_read >= 0;
      released = released_slots.size() == releases + 1 && released_slots[releases] == slot;
      relative = int'(start_drop - (start_fetch + longint'(lead)));
      covered[relative] = 1'b1;
      $display("drop at start: drop %0d cycles from the first beat, sector %0s", relative, whole ? "whole" : "void");
      if (start_drop < 0) begin
        fail("drop at start: drop never reached the ports");
      end
      if (whole && start_read != start_fetch + longint'(lead)) begin
        fail($sformatf("drop at start: first beat %0d cycles after the fetch, expected %0d", start_read - start_fetch, lead));
      end
      if (whole == released || released_slots.size() != releases + int'(!whole)) begin
        fail($sformatf("drop at start: sector %s with %0d releases", whole ? "whole" : "void", released_slots.size() - releases));
      end
      if (relative <= -3 && whole) begin
        fail($sformatf("drop at start: drop %0d cycles ahead was lost", -relative));
      end
      if (relative >= 1 && !whole) begin
        fail($sformatf("drop at start: drop %0d cycles after the first beat made the sector void", relative));
      end
    end
    start_slot = -1;
    for (int k = -1; k <= 1; k++) begin
      if (!covered.exists(k)) begin
        fail($sformatf("drop at start: no drop %0d cycles from the first beat", k));
      end
    end
    check_tallies("drop at start");
  endtask

  // nine and more first beats of one bank while the stream reads that bank
  task automatic test_nine_tags();
    link_mode = BURST;
    link_latency_min = 1;
    link_latency_max = 1;
    link_hold = 1'b1;
    tready_percent = 0;
    build_and_queue(next_unit(), 3, -1, all_staged);
    wait (reads.size() == 24);
    wait_cycles(5);
    // the first two tags return whole while the stream is stopped
    allow_reads(reads[0].id, 2);
    wait (reads.size() == 22 && !axi_rvalid);
    wait_cycles(20);
    // then every other tag beat by beat, first beats first, with the stream running
    link_mode = INTERLEAVE;
    link_last_id = reads[reads.size() - 1].id;
    allow_all_reads();
    tready_percent = 100;
    link_hold = 1'b0;
    buffer_peak = 0;
    rready_low = 0;
    wait_idle("nine tags", 100000);
    $display("nine tags: write buffers reached %0d entries, rready low for %0d cycles", buffer_peak, rready_low);
    if (buffer_peak != 2 || rready_low == 0) begin
      fail("nine tags: the write buffers never filled");
    end
    check_tallies("nine tags");
  endtask

  // many IDs returned beat by beat: at least 0.42 beats a cycle on the stream
  task automatic test_interleave_rate();
    link_mode = INTERLEAVE;
    link_latency_min = 30;
    link_latency_max = 30;
    tready_percent = 100;
    start_rate();
    build_and_queue(next_unit(), 24, -1, all_staged);
    wait_idle("interleave", 100000);
    measure_rate("interleave", 0.42);
    check_tallies("interleave");
  endtask

  // fetch disabled, then enabled
  task automatic test_fetch_enable();
    int seen;
    link_mode = SHUFFLE;
    fetch_enable_next = 1'b0;
    seen = fetches_seen;
    build_and_queue(next_unit(), 2, -1, all_staged);
    wait_cycles(300);
    if (fetches_seen != seen) begin
      fail("fetch issued while disabled");
    end
    fetch_enable_next = 1'b1;
    wait_idle("fetch enable", 100000);
    check_tallies("fetch enable");
  endtask

  // every sector in one slice and credits held back: the walk stops at the tracker size
  task automatic test_tracker_full();
    int waited;
    int seen;
    link_mode = BURST;
    link_latency_min = 5;
    link_latency_max = 5;
    credits_enabled = 1'b0;
    seen = fetches_seen;
    build_and_queue(next_unit(), 48, 1, all_staged);
    build_and_queue(next_unit(), 48, 1, all_staged);
    build_and_queue(next_unit(), 48, 1, all_staged);
    waited = 0;
    while (fetches_seen - seen < TRACKER_ENTRIES && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(3000);
    if (in_flight_count[1] != TRACKER_ENTRIES) begin
      fail($sformatf("slice 1 holds %0d entries, expected %0d", in_flight_count[1], TRACKER_ENTRIES));
    end
    if (fetch_expected.size() != 144 - TRACKER_ENTRIES) begin
      fail($sformatf("%0d fetches waiting, expected %0d", fetch_expected.size(), 144 - TRACKER_ENTRIES));
    end
    // credits come back through a dispatch port that refuses most cycles
    int_ready_percent = 30;
    credits_enabled = 1'b1;
    wait_idle("tracker full", 200000);
    int_ready_percent = 100;
    check_tallies("tracker full");
  endtask

  // Ten units take the fourth entry of a row in turn, and ten units with an open row are
  // completed right behind them, so completed rows and open rows meet in the write queue until
  // the headroom closes the port. Every slot must then be fetched in offset order.
  task automatic test_write_queue();
    int row_units[10];
    int open_units[10];
    link_mode = BURST;
    link_latency_min = 5;
    link_latency_max = 5;
    tready_percent = 100;
    queue_peak = 0;
    port_held = 0;
    foreach (row_units[i]) begin
      row_units[i] = next_unit();
      plan_unit(row_units[i], 4);
    end
    foreach (open_units[i]) begin
      open_units[i] = next_unit();
      plan_unit(open_units[i], 1 + i % 3);
    end

    // rows assembling
    for (int offset = 0; offset < 3; offset++) begin
      foreach (row_units[i]) begin
        port_alloc(row_units[i], offset);
      end
      foreach (open_units[i]) begin
        if (offset < 1 + i % 3) begin
          port_alloc(open_units[i], offset);
        end
      end
    end

    // rows completed, then open rows written
    foreach (row_units[i]) begin
      port_alloc(row_units[i], 3);
    end
    foreach (open_units[i]) begin
      port_complete(open_units[i], 1 + i % 3);
    end
    foreach (row_units[i]) begin
      port_complete(row_units[i], 4);
    end

    port_on = 1'b1;
    wait (port_waiting.size() == 0 && port_flight.size() == 0);
    wait_cycles(2);
    port_on = 1'b0;
    wait_idle("write queue", 100000);
    $display("write queue: at most %0d rows queued, a request held back by the ready in %0d cycles", queue_peak, port_held);
    if (queue_peak <= WRITE_QUEUE_DEPTH - WRITE_QUEUE_HEADROOM) begin
      fail($sformatf("write queue reached %0d rows and never closed its headroom", queue_peak));
    end
    if (port_held == 0) begin
      fail("write queue: the ready never held a request back");
    end
    check_tallies("write queue");
  endtask

  // The ring holds only the last tag of a sector when the next sector's first tag is taken.
  // The next fetch is held at the dispatch port for a swept number of cycles, so that in some
  // rounds the take falls in the cycle in which the head moves on.
  task automatic test_one_tag_ring();
    int unit;
    int seen;
    int hits;
    link_mode = BURST;
    link_latency_min = 5;
    link_latency_max = 5;
    tready_percent = 100;
    hits = ring_one_hits;
    for (int hold = 100; hold <= 180; hold++) begin
      unit = next_unit();
      build_unit(unit, 2, -1, all_staged);
      seen = fetches_seen;
      queue_unit(unit, 2);
      wait (fetches_seen != seen);
      int_ready_percent = 0;
      wait_cycles(hold);
      int_ready_percent = 100;
      wait_idle("one tag in the ring", 20000);
    end
    $display("one tag in the ring: %0d takes in the cycle in which the head moved on", ring_one_hits - hits);
    if (ring_one_hits == hits) begin
      fail("one tag in the ring: no take met the head moving on");
    end
    check_tallies("one tag in the ring");
  endtask

  // RUN
  initial begin
    rst_n_next = 1'b0;
    ready_next = 1'b0;
    fetch_enable_next = 1'b1;
    alloc_done_valid_next = '0;
    alloc_done_set_next = '0;
    alloc_done_way_next = '0;
    alloc_done_context_next = '0;
    unit_queue_valid_next = 1'b0;
    unit_queue_number_next = '0;
    unit_queue_count_next = '0;
    seq_credit_slot_next = '0;
    axi_rdata_next = '0;
    axi_rid_next = '0;
    axi_rresp_next = '0;
    axi_rlast_next = 1'b0;
    for (int s = 0; s < 8192; s++) begin
      slot_state[s] = FREE;
      in_flight[s] = 1'b0;
    end
    wait_cycles(5);
    if (axi_rready || seq_credit_ready || axi_arvalid || seq_tvalid || int_req_valid) begin
      fail("a port is open in reset");
    end
    rst_n_next <= 1'b1;
    wait_cycles(10);
    if (axi_rready || seq_credit_ready) begin
      fail("a port is open before ready");
    end
    ready_next <= 1'b1;
    wait_cycles(5);

    test_bursts();
    test_void();
    test_errors();
    test_unexpected();
    test_drops();
    test_drop_at_start();
    test_nine_tags();
    test_interleave_rate();
    test_fetch_enable();
    test_tracker_full();
    test_write_queue();
    test_one_tag_ring();

    if (units_queued.size() != 0) begin
      fail($sformatf("%0d units never freed", units_queued.size()));
    end
    if (errors == 0) begin
      $display("PASS hwc_delivery_tb: %0d cycles", cycle);
    end else begin
      $display("FAIL hwc_delivery_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL hwc_delivery_tb: time-out");
    $finish;
  end

endmodule
