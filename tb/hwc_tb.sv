// Self-checking testbench of the write coalescer, driven and observed at its ports.
module hwc_tb;
  import hwc_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  real  period_ns;
  real  reg_period_ns;

  // PORTS
  logic          fe_alloc_valid;
  logic          fe_alloc_ready;
  logic [63:0]   fe_alloc_data;
  logic          fe_alloc_result_valid;
  logic [31:0]   fe_alloc_result_data;
  logic          fe_lookup_valid;
  logic          fe_lookup_ready;
  logic [63:0]   fe_lookup_data;
  logic          fe_lookup_result_valid;
  logic [15:0]   fe_lookup_result_data;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [63:0]   axi_araddr;
  logic [5:0]    axi_arid;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [255:0]  axi_rdata;
  logic [5:0]    axi_rid;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          seq_tvalid;
  logic          seq_tready;
  logic [255:0]  seq_tdata;
  logic [25:0]   seq_tuser;
  logic          seq_tlast;
  logic          seq_credit_valid;
  logic          seq_credit_ready;
  logic [12:0]   seq_credit_slot;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

  hwc dut (
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_n),
    .clk_reg                (clk_reg),
    .rst_reg_n              (rst_reg_n),
    .fe_alloc_valid         (fe_alloc_valid),
    .fe_alloc_ready         (fe_alloc_ready),
    .fe_alloc_data          (fe_alloc_data),
    .fe_alloc_result_valid  (fe_alloc_result_valid),
    .fe_alloc_result_data   (fe_alloc_result_data),
    .fe_lookup_valid        (fe_lookup_valid),
    .fe_lookup_ready        (fe_lookup_ready),
    .fe_lookup_data         (fe_lookup_data),
    .fe_lookup_result_valid (fe_lookup_result_valid),
    .fe_lookup_result_data  (fe_lookup_result_data),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arid               (axi_arid),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rid                (axi_rid),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .seq_tvalid             (seq_tvalid),
    .seq_tready             (seq_tready),
    .seq_tdata              (seq_tdata),
    .seq_tuser              (seq_tuser),
    .seq_tlast              (seq_tlast),
    .seq_credit_valid       (seq_credit_valid),
    .seq_credit_ready       (seq_credit_ready),
    .seq_credit_slot        (seq_credit_slot),
    .reg_req                (reg_req),
    .reg_ack                (reg_ack),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_CONTROL           = 16'h0004;
  localparam logic [15:0] REG_BASE_LO           = 16'h0008;
  localparam logic [15:0] REG_BASE_HI           = 16'h000C;
  localparam logic [15:0] REG_STATUS            = 16'h0010;
  localparam logic [15:0] REG_CREDIT_UNEXPECTED = 16'h0020;
  localparam logic [15:0] REG_READ_UNEXPECTED   = 16'h0024;
  localparam logic [15:0] REG_READ_ERRORS       = 16'h0028;
  localparam logic [15:0] REG_FULL_RESULTS      = 16'h002C;
  localparam logic [15:0] REG_BUSY_RESULTS      = 16'h0030;
  localparam logic [15:0] REG_ORDER_RESULTS     = 16'h0034;
  localparam logic [15:0] REG_DROPPED_SECTORS   = 16'h0038;
  localparam logic [15:0] REG_SECTORS_SENT      = 16'h003C;

  // BENCH STATE
  hwc_ref      model;
  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  longint      cycle;
  longint      stalls;
  longint      watchdog_cycles;
  bit          finishing;

  // environment settings
  int  read_latency_min;
  int  read_latency_max;
  int  arready_percent;
  int  rvalid_percent;
  int  read_error_percent;
  bit  interleave;
  real link_gbps;                       // 0 leaves the link unlimited
  real link_bytes;                      // bytes the link may still send
  bit  hold_reads;
  int  tready_percent;
  int  credit_delay_min;
  int  credit_delay_max;
  bit  credit_manual;
  int  stray_beats;

  // front-end queues
  typedef struct {
    logic [63:0] word;
    int          id;
  } request_t;
  request_t    alloc_queue[$];
  request_t    lookup_queue[$];
  int          alloc_current;
  int          lookup_current;
  bit          alloc_taken;
  bit          lookup_taken;
  int          alloc_waiting[$];
  int          lookup_waiting[$];
  int          next_request;
  logic [31:0] result_data[int];
  longint      result_t[int];
  longint      accept_t[int];
  int          op_status[int];
  int          op_slot[int];
  event_t      timeline[$];

  // credits
  typedef struct {
    longint due;
    int     slot;
  } credit_t;
  credit_t     credit_pending[$];
  int          credit_held[$];
  bit          credit_taken;

  // link model
  typedef struct {
    int          id;
    int          slot;
    int          part;
    int          beat;
    longint      ready_t;
    int          error_beat;
    logic [1:0]  error_response;
  } read_t;
  read_t       reads[$];
  bit          read_outstanding[64];
  int          first_reads[$];          // slots whose first read was taken
  int          error_plan[int];         // slot to the sector beat that answers with an error
  bit          decode_error[int];       // slots whose error is DECERR rather than SLVERR
  bit          r_taken;
  bit          r_stray;
  int          r_index;
  int          r_current;
  int          interleave_window;       // +interleave_reads, 0 leaves the test's own order

  // stream sink
  bit          stream_hold;
  logic [255:0] last_tdata;
  logic [25:0] last_tuser;
  bit          last_tlast;
  bit          last_stalled;

  // reset checks
  bit          core_in_reset;
  bit          request_at_core_reset;  // reg_req high when rst_core_n fell, and not lowered since
  longint      core_reset_t;
  longint      core_release_t;
  longint      ready_t;
  logic        reg_ack_previous;
  logic [31:0] reg_rdata_previous;
  int          reg_reset_cycles;
  bit          reg_reset_acted;
  int          reset_epoch;
  int          fill_busy;
  int          r_index_rotate;
  int          commits_outstanding[32];
  bit          trace;
  longint      alloc_accepts;
  longint      lookup_accepts;
  longint      output_activity;
  longint      rready_low;
  int          op_latency[int];
  int unsigned next_tag;

  // CLOCK GENERATION
  always @(clk_core)
    gate_sample_clock = clk_core;

  initial begin
    realtime high;
    realtime low;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    clk_core = 0;
    forever begin
      #(low) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  initial begin
    realtime high;
    realtime low;
    reg_period_ns = 3.333;
    high = $floor(reg_period_ns * 500.0 + 0.5) / 1000.0;
    low = reg_period_ns - high;
    clk_reg = 0;
    #(0.2);
    forever begin
      #(low) clk_reg = 1;
      #(high) clk_reg = 0;
    end
  end

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // FAILURES
  function automatic void fail(string message);
    model.fail(cycle, message);
  endfunction

  // REQUEST WORDS
  function automatic logic [63:0] request_word(int kind, int unit, int offset, logic [35:0] lba);
    logic [63:0] word;
    word = {random32(), random32()};
    word[35:0] = lba;
    word[41:36] = offset[5:0];
    word[46:42] = unit[4:0];
    word[49:48] = kind[1:0];
    return word;
  endfunction

  // MONITOR
  // Samples every handshake at the rising edge, then hands the events to the
  // model in cycle order; a request waits for its result before later events.
  always @(posedge clk_core) begin
    event_t item;
    bit     alloc_accepted;
    bit     lookup_accepted;

    cycle++;
    item = '{kind: EV_STREAM, default: '0};
    item.t = cycle;
    item.stalls = stalls;

    if (trace && core_in_reset && cycle <= core_reset_t + 4)
      $display("trace %0d: in reset since %0d, tvalid %b tready %b arvalid %b alloc_ready %b", cycle, core_reset_t,
               seq_tvalid, seq_tready, axi_arvalid, fe_alloc_ready);
    if (core_in_reset && cycle >= core_reset_t + 2) begin
      if (rst_core_n && fe_alloc_ready === 1) begin
        core_in_reset = 0;
        ready_t = cycle;
      end else if (fe_alloc_ready !== 0 || fe_lookup_ready !== 0 || axi_rready !== 0 || seq_credit_ready !== 0
                   || axi_arvalid !== 0 || seq_tvalid !== 0 || fe_alloc_result_valid !== 0
                   || fe_lookup_result_valid !== 0) begin
        fail($sformatf("port active in reset: alloc_ready %b lookup_ready %b rready %b credit_ready %b arvalid %b tvalid %b results %b %b",
                       fe_alloc_ready, fe_lookup_ready, axi_rready, seq_credit_ready, axi_arvalid, seq_tvalid,
                       fe_alloc_result_valid, fe_lookup_result_valid));
      end
    end

    if (!core_in_reset) begin
      alloc_accepted = fe_alloc_valid && fe_alloc_ready;
      lookup_accepted = fe_lookup_valid && fe_lookup_ready;

      // link
      if (axi_arvalid && axi_arready) begin
        read_t read;
        logic [63:0] offset_bytes;
        item.kind = EV_READ_ADDRESS;
        item.word = axi_araddr;
        item.a = int'(axi_arid);
        item.b = int'(axi_arlen);
        item.c = int'(axi_arsize);
        item.d = int'(axi_arburst);
        timeline.push_back(item);
        if (read_outstanding[axi_arid])
          fail($sformatf("read issued on id %0d, which is outstanding", axi_arid));
        read_outstanding[axi_arid] = 1;
        offset_bytes = axi_araddr - model.base_of(axi_araddr);
        read.id = int'(axi_arid);
        read.slot = int'(offset_bytes[24:12]);
        read.part = int'(offset_bytes[11:9]);
        read.beat = 0;
        read.ready_t = cycle + random_range(read_latency_min, read_latency_max);
        read.error_beat = -1;
        read.error_response = 2'd2;
        if (read.part == 0)
          first_reads.push_back(read.slot);
        if (error_plan.exists(read.slot) && error_plan[read.slot] / 16 == read.part) begin
          read.error_beat = error_plan[read.slot] % 16;
          if (decode_error.exists(read.slot))
            read.error_response = 2'd3;
          error_plan.delete(read.slot);
          decode_error.delete(read.slot);
        end else if (chance(read_error_percent)) begin
          read.error_beat = random_range(0, 15);
        end
        reads.push_back(read);
      end
      if (axi_rvalid && axi_rready) begin
        item.kind = EV_READ_BEAT;
        item.a = int'(axi_rid);
        item.b = int'(axi_rresp);
        item.c = r_stray;
        r_taken = 1;
        if (r_stray) begin
          stray_beats--;
        end else begin
          item.d = reads[r_index].part * 16 + reads[r_index].beat;
          reads[r_index].beat++;
          if (reads[r_index].beat == 16) begin
            read_outstanding[reads[r_index].id] = 0;
            reads.delete(r_index);
          end
        end
        timeline.push_back(item);
      end

      // credits
      if (seq_credit_valid && seq_credit_ready) begin
        item.kind = EV_CREDIT;
        item.a = int'(seq_credit_slot);
        timeline.push_back(item);
        credit_taken = 1;
      end

      // stream
      if (last_stalled && (seq_tvalid !== 1 || seq_tdata !== last_tdata || seq_tuser !== last_tuser
                           || seq_tlast !== last_tlast))
        fail("stream beat changed or withdrawn before it was taken");
      if (seq_tvalid && seq_tready) begin
        item.kind = EV_STREAM;
        item.data = seq_tdata;
        item.user = seq_tuser;
        item.last = seq_tlast;
        timeline.push_back(item);
      end
      last_stalled = seq_tvalid && !seq_tready;
      last_tdata = seq_tdata;
      last_tuser = seq_tuser;
      last_tlast = seq_tlast;
      if (last_stalled)
        stalls++;

      // front end
      if (alloc_accepted) begin
        item.kind = EV_ALLOC;
        item.word = fe_alloc_data;
        item.id = alloc_current;
        accept_t[alloc_current] = cycle;
        timeline.push_back(item);
        alloc_waiting.push_back(alloc_current);
        alloc_taken = 1;
        alloc_accepts++;
      end
      if (lookup_accepted) begin
        item.kind = EV_LOOKUP;
        item.word = fe_lookup_data;
        item.id = lookup_current;
        accept_t[lookup_current] = cycle;
        timeline.push_back(item);
        lookup_waiting.push_back(lookup_current);
        lookup_taken = 1;
        lookup_accepts++;
      end
      if (fe_alloc_result_valid) begin
        if (alloc_waiting.size() == 0)
          fail("allocation port result without a request");
        else begin
          result_data[alloc_waiting[0]] = fe_alloc_result_data;
          result_t[alloc_waiting.pop_front()] = cycle;
        end
      end
      if (fe_lookup_result_valid) begin
        if (lookup_waiting.size() == 0)
          fail("lookup result without a request");
        else begin
          result_data[lookup_waiting[0]] = {16'd0, fe_lookup_result_data};
          result_t[lookup_waiting.pop_front()] = cycle;
        end
      end

      if (axi_arvalid || seq_tvalid || fe_alloc_result_valid || fe_lookup_result_valid)
        output_activity++;
      if (axi_rvalid && !axi_rready)
        rready_low++;

      process_timeline();
    end

    if (cycle > watchdog_cycles && !finishing)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

  // a failure ends the run a few cycles later
  initial begin
    forever begin
      @(posedge clk_core);
      if (model != null && model.errors > 0 && !finishing) begin
        finishing = 1;
        repeat (4) @(posedge clk_core);
        end_run();
      end
    end
  end

  function automatic void process_timeline();
    while (timeline.size() > 0) begin
      event_t item;
      item = timeline[0];
      if (trace && item.kind != EV_STREAM && item.kind != EV_READ_BEAT
          && (result_t.exists(item.id) || (item.kind != EV_ALLOC && item.kind != EV_LOOKUP)))
        $display("trace %0d: %s t %0d word %h a %0d result %h at %0d", cycle, item.kind.name(), item.t, item.word,
                 item.a, result_data.exists(item.id) ? result_data[item.id] : 0,
                 result_t.exists(item.id) ? result_t[item.id] : 0);
      if (item.kind == EV_ALLOC || item.kind == EV_LOOKUP) begin
        if (!result_t.exists(item.id)) begin
          if (cycle - item.t > 2 * RESULT_LIMIT) begin
            fail($sformatf("no result for request %h accepted at %0d", item.word, item.t));
            result_t[item.id] = cycle;
            result_data[item.id] = '0;
          end
          break;
        end
      end
      void'(timeline.pop_front());
      case (item.kind)
        EV_READ_ADDRESS: model.read_address(item.t, item.word, item.a, item.b, item.c, item.d);
        EV_READ_BEAT:    model.read_beat(item.t, item.a, item.b, item.c, item.d);
        EV_CREDIT:       model.credit(item.t, item.a);
        EV_STREAM:       model.stream_beat_in(item.t, item.stalls, item.data, item.user, item.last);
        EV_ALLOC: begin
          model.alloc_port(item.t, item.stalls, item.word, result_data[item.id], result_t[item.id]);
          op_status[item.id] = int'(result_data[item.id][15:13]);
          op_latency[item.id] = int'(result_t[item.id] - item.t);
          op_slot[item.id] = int'(result_data[item.id][12:0]);
        end
        EV_LOOKUP: begin
          model.lookup_port(item.t, item.word, result_data[item.id][15:0], result_t[item.id]);
          op_status[item.id] = int'(result_data[item.id][15]);
          op_latency[item.id] = int'(result_t[item.id] - item.t);
          op_slot[item.id] = int'(result_data[item.id][12:0]);
        end
        default: ;
      endcase
      while (model.credit_queue.size() > 0) begin
        credit_t entry;
        entry.slot = model.credit_queue.pop_front();
        entry.due = cycle + random_range(credit_delay_min, credit_delay_max);
        if (credit_manual)
          credit_held.push_back(entry.slot);
        else
          credit_pending.push_back(entry);
      end
    end
  endfunction

  // DRIVERS
  always @(negedge clk_core) begin
    if (!rst_core_n || core_in_reset) begin
      axi_rvalid = 0;
      seq_credit_valid = 0;
    end

    // front end
    if (alloc_taken || !fe_alloc_valid) begin
      alloc_taken = 0;
      if (alloc_queue.size() > 0) begin
        request_t request;
        request = alloc_queue.pop_front();
        fe_alloc_valid = 1;
        fe_alloc_data = request.word;
        alloc_current = request.id;
      end else begin
        fe_alloc_valid = 0;
      end
    end
    if (lookup_taken || !fe_lookup_valid) begin
      lookup_taken = 0;
      if (lookup_queue.size() > 0) begin
        request_t request;
        request = lookup_queue.pop_front();
        fe_lookup_valid = 1;
        fe_lookup_data = request.word;
        lookup_current = request.id;
      end else begin
        fe_lookup_valid = 0;
      end
    end

    if (!core_in_reset && rst_core_n) begin
      // credits
      if (credit_taken || !seq_credit_valid) begin
        credit_taken = 0;
        seq_credit_valid = 0;
        for (int i = 0; i < credit_pending.size(); i++)
          if (credit_pending[i].due <= cycle) begin
            seq_credit_valid = 1;
            seq_credit_slot = 13'(credit_pending[i].slot);
            credit_pending.delete(i);
            break;
          end
      end

      // stream sink
      seq_tready = !stream_hold && chance(tready_percent);

      // link
      axi_arready = chance(arready_percent);
      if (link_gbps > 0)
        link_bytes = link_bytes + link_gbps * period_ns > 64.0 ? 64.0 : link_bytes + link_gbps * period_ns;
      if (r_taken || !axi_rvalid) begin
        r_taken = 0;
        r_stray = 0;
        axi_rvalid = 0;
        if (stray_beats > 0 && !axi_arvalid) begin
          int id;
          id = random_range(0, 63);
          if (!read_outstanding[id]) begin
            r_stray = 1;
            axi_rvalid = 1;
            axi_rid = 6'(id);
            axi_rdata = {8{random32()}};
            axi_rresp = 2'd0;
            axi_rlast = 1;
          end
        end
        if (!r_stray && !hold_reads && chance(rvalid_percent) && (link_gbps == 0 || link_bytes >= 32.0)) begin
          bit rotate;
          int window;
          r_index = -1;
          rotate = interleave || interleave_window > 0;
          window = interleave_window > 0 && interleave_window < reads.size() ? interleave_window : reads.size();
          if (!rotate && r_current >= 0) begin
            for (int i = 0; i < reads.size(); i++)
              if (reads[i].id == r_current)
                r_index = i;
          end
          if (r_index < 0) begin
            // beat by beat across the oldest reads in the window
            for (int k = 0; k < window; k++) begin
              int i;
              i = rotate ? (k + r_index_rotate) % window : k;
              if (reads[i].ready_t <= cycle) begin
                r_index = i;
                break;
              end
            end
            r_index_rotate++;
          end
          if (r_index >= 0) begin
            read_t read;
            read = reads[r_index];
            r_current = read.beat == 15 ? -1 : read.id;
            link_bytes -= 32.0;
            axi_rvalid = 1;
            axi_rid = 6'(read.id);
            axi_rdata = beat_data(model.memory[read.slot % SLOTS], read.slot, read.part * 16 + read.beat);
            axi_rresp = read.beat == read.error_beat ? read.error_response : 2'd0;
            axi_rlast = read.beat == 15;
          end
        end
      end
    end
  end

  // REGISTER PORT
  // The port's registers hold their power-on value until the first clk_reg edge in reset, so
  // reg_ack is judged only from the edge after it.
  // A request raised before a core reset may have been performed before the reset's first edge,
  // and is then acknowledged inside the reset; one raised later waits for the clear to end.
  always @(posedge clk_reg) begin
    if (reg_req !== 1)
      request_at_core_reset = 0;
    if (reg_reset_acted) begin
      if (core_in_reset && reg_ack === 1 && reg_ack_previous === 0 && !request_at_core_reset)
        fail("reg_ack rose while the core is in reset, for a request raised after the reset's assertion");
      if (rst_reg_n === 0 && reg_reset_cycles >= 1 && reg_ack !== 0)
        fail("reg_ack high while rst_reg_n is asserted");
      if (rst_reg_n === 1 && reg_ack === 1 && reg_ack_previous === 0 && reg_req !== 1)
        fail("reg_ack rose without a request");
      if (rst_reg_n === 1 && reg_ack === 0 && reg_ack_previous === 1 && reg_req === 1)
        fail("reg_ack fell while reg_req is high; the block lowers reg_ack only after the CPU lowers reg_req");
      if (reg_ack === 1 && reg_ack_previous === 1 && reg_rdata !== reg_rdata_previous)
        fail("reg_rdata changed while reg_ack is high");
    end
    if (rst_reg_n === 0)
      reg_reset_acted = 1;
    reg_reset_cycles = rst_reg_n ? 0 : reg_reset_cycles + 1;
    reg_ack_previous = reg_ack;
    reg_rdata_previous = reg_rdata;
  end

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1 && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("register access to %h not acknowledged", address));
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
    reg_write = random32() % 2;
    reg_addr = 16'(random32());
    reg_wdata = random32();
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 0 && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("reg_ack of %h did not fall", address));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] rdata);
    reg_access(0, address, 32'(random32()), rdata);
  endtask

  task automatic reg_write_value(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic set_base(logic [63:0] address);
    reg_write_value(REG_BASE_LO, address[31:0]);
    reg_write_value(REG_BASE_HI, address[63:32]);
    model.base = {address[63:12], 12'd0};
  endtask

  // the model takes the wider of the two settings while the write crosses
  task automatic set_fetch(bit enable);
    if (enable)
      model.fetch_enable = 1;
    reg_write_value(REG_CONTROL, {31'(random32()), enable});
    model.fetch_enable = enable;
  endtask

  // FRONT-END REQUESTS
  task automatic post_alloc(logic [63:0] word, output int id);
    request_t request;
    next_request++;
    request.word = word;
    request.id = next_request;
    alloc_queue.push_back(request);
    id = next_request;
  endtask

  task automatic post_lookup(logic [35:0] lba, output int id);
    request_t request;
    next_request++;
    request.word = {random32(), random32()};
    request.word[35:0] = lba;
    request.id = next_request;
    lookup_queue.push_back(request);
    id = next_request;
  endtask

  // waits until the model has checked the result; status 7 if a reset cancelled it
  task automatic wait_result(int id, output int status, output int slot);
    int epoch;
    epoch = reset_epoch;
    while (!op_status.exists(id) && epoch == reset_epoch)
      @(posedge clk_core);
    if (epoch != reset_epoch) begin
      status = 7;
      slot = 0;
      return;
    end
    status = op_status[id];
    slot = op_slot[id];
    op_status.delete(id);
    op_slot.delete(id);
    result_data.delete(id);
    result_t.delete(id);
  endtask

  task automatic alloc(logic [35:0] lba, int unit, int offset, output int status, output int slot);
    int id;
    post_alloc(request_word(KIND_ALLOC, unit, offset, lba), id);
    wait_result(id, status, slot);
  endtask

  // writes the sector's data into host memory, then commits it
  task automatic commit(int unit, int offset, output int status);
    int id;
    int slot;
    model.write_sector(unit, offset);
    post_alloc(request_word(KIND_COMMIT, unit, offset, 36'(random32())), id);
    wait_result(id, status, slot);
  endtask

  task automatic seal(int unit, output int status);
    int id;
    int slot;
    post_alloc(request_word(KIND_SEAL, unit, 0, 36'(random32())), id);
    wait_result(id, status, slot);
  endtask

  task automatic lookup(logic [35:0] lba, output bit hit, output int slot);
    int id;
    int status;
    post_lookup(lba, id);
    wait_result(id, status, slot);
    hit = status[0];
  endtask

  task automatic expect_status(int status, int expected, string what);
    if (status != expected && status != 7)
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  // Fills offsets 0 to count-1 of a unit, commits each after a delay and
  // seals it when count is below 48. A FULL result is retried. The commit
  // threads name only their own variables: in Verilator 5.046 a fork that
  // reads the task's arguments or locals shares them between concurrent calls.
  task automatic fill_unit(int unit, logic [35:0] first_lba, int count, int stride, int commit_min, int commit_max);
    int status;
    int slot;
    int epoch;
    epoch = reset_epoch;
    fill_busy++;
    commits_outstanding[unit] = 0;
    for (int offset = 0; offset < count && epoch == reset_epoch; offset++) begin
      int tries;
      tries = 0;
      do begin
        alloc(first_lba + 36'(offset * stride), unit, offset, status, slot);
        tries++;
        if (status == ST_FULL)
          repeat (64) @(posedge clk_core);
      end while (status == ST_FULL && tries < 200);
      if (status == 7)
        break;
      expect_status(status, ST_OK, $sformatf("allocation of unit %0d offset %0d", unit, offset));
      commits_outstanding[unit]++;
      fork
        automatic int commit_unit = unit;
        automatic int commit_offset = offset;
        automatic int commit_epoch = epoch;
        automatic int commit_delay = random_range(commit_min, commit_max);
        begin
          int commit_status;
          repeat (commit_delay) @(posedge clk_core);
          if (commit_epoch == reset_epoch) begin
            commit(commit_unit, commit_offset, commit_status);
            expect_status(commit_status, ST_OK, $sformatf("commit of unit %0d offset %0d", commit_unit, commit_offset));
            commits_outstanding[commit_unit]--;
          end
        end
      join_none
    end
    if (count < UNIT_SECTORS && epoch == reset_epoch) begin
      seal(unit, status);
      expect_status(status, ST_OK, $sformatf("seal of unit %0d", unit));
    end
    while (commits_outstanding[unit] > 0 && epoch == reset_epoch)
      @(posedge clk_core);
    fill_busy--;
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (!(model.walk_idle() && timeline.size() == 0 && reads.size() == 0 && alloc_queue.size() == 0
             && lookup_queue.size() == 0 && credit_pending.size() == 0 && !seq_credit_valid && fill_busy == 0
             && stray_beats == 0)
           && cycle - start < limit)
      @(posedge clk_core);
    if (cycle - start >= limit)
      fail($sformatf("not drained after %0d cycles: walk %0d of %0d, offset %0d, reads %0d, timeline %0d",
                     limit, model.stream_walk, model.walk.size(), model.stream_offset, reads.size(), timeline.size()));
    wait_cycles(32);
  endtask

  task automatic wait_unit_free(int unit);
    while (model.units[unit].state != UNIT_FREE)
      @(posedge clk_core);
    wait_cycles(NUMBER_SLACK + 1);
  endtask

  task automatic return_held_credits();
    foreach (credit_held[i]) begin
      credit_t entry;
      entry.slot = credit_held[i];
      entry.due = cycle;
      credit_pending.push_back(entry);
    end
    credit_held.delete();
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    core_reset_now(cycles);
  endtask

  // asserts rst_core_n at any phase of clk_core and holds it for at least the given rising edges
  task automatic core_reset_now(int cycles);
    rst_core_n = 0;
    request_at_core_reset = reg_req === 1;
    core_in_reset = 1;
    core_reset_t = cycle;
    reset_epoch++;
    cancel_environment();
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    cancel_environment();
    rst_core_n = 1;
    core_release_t = cycle;
    while (core_in_reset)
      @(posedge clk_core);
    if (ready_t - core_release_t < 128)
      fail($sformatf("fe_alloc_ready high %0d cycles after the core reset, before the directory can be cleared",
                     ready_t - core_release_t));
  endtask

  // the link and the sequencers cancel every read and credit of before the reset
  task automatic cancel_environment();
    alloc_queue.delete();
    lookup_queue.delete();
    alloc_waiting.delete();
    lookup_waiting.delete();
    timeline.delete();
    result_data.delete();
    result_t.delete();
    accept_t.delete();
    op_status.delete();
    op_slot.delete();
    credit_pending.delete();
    credit_held.delete();
    reads.delete();
    first_reads.delete();
    error_plan.delete();
    decode_error.delete();
    for (int i = 0; i < 64; i++)
      read_outstanding[i] = 0;
    r_current = -1;
    r_taken = 0;
    r_stray = 0;
    stray_beats = 0;
    alloc_taken = 0;
    lookup_taken = 0;
    credit_taken = 0;
    last_stalled = 0;
    axi_rvalid = 0;
    seq_credit_valid = 0;
    fe_alloc_valid = 0;
    fe_lookup_valid = 0;
    model.reset();
  endtask

  // END OF RUN
  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first mismatch: %s", model.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    reg_expect(REG_CREDIT_UNEXPECTED, model.count_credit_unexpected, {what, " CREDIT_UNEXPECTED"});
    reg_expect(REG_READ_UNEXPECTED, model.count_read_unexpected, {what, " READ_UNEXPECTED"});
    reg_expect(REG_READ_ERRORS, model.count_read_errors, {what, " READ_ERRORS"});
    reg_expect(REG_FULL_RESULTS, model.count_full, {what, " FULL_RESULTS"});
    reg_expect(REG_BUSY_RESULTS, model.count_busy, {what, " BUSY_RESULTS"});
    reg_expect(REG_ORDER_RESULTS, model.count_order, {what, " ORDER_RESULTS"});
    reg_expect(REG_SECTORS_SENT, model.count_sent, {what, " SECTORS_SENT"});
    reg_read(REG_DROPPED_SECTORS, value);
    if (value < model.count_dropped_min || value > model.count_dropped_max)
      fail($sformatf("%s DROPPED_SECTORS reads %0d, expected %0d to %0d", what, value, model.count_dropped_min,
                     model.count_dropped_max));
  endtask

  `include "hwc_tests.svh"

  // RUN
  initial begin
    model = new();
    cycle = 0;
    stalls = 0;
    finishing = 0;
    next_request = 0;
    reset_epoch = 0;
    fill_busy = 0;
    r_index_rotate = 0;
    interleave_window = 0;
    void'($value$plusargs("interleave_reads=%d", interleave_window));
    alloc_accepts = 0;
    lookup_accepts = 0;
    output_activity = 0;
    rready_low = 0;
    next_tag = 26'h2A5000;
    r_current = -1;
    reg_reset_cycles = 0;
    reg_reset_acted = 0;
    reg_ack_previous = 0;
    reg_rdata_previous = 0;
    core_in_reset = 1;
    core_reset_t = 0;
    ready_t = 0;
    watchdog_cycles = 5000;
    seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    read_latency_min = 20;
    read_latency_max = 60;
    arready_percent = 90;
    rvalid_percent = 90;
    read_error_percent = 0;
    interleave = 0;
    link_gbps = 0;
    link_bytes = 0;
    hold_reads = 0;
    tready_percent = 95;
    credit_delay_min = 20;
    credit_delay_max = 200;
    credit_manual = 0;
    stray_beats = 0;
    stream_hold = 0;

    rst_core_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    fe_alloc_valid = 0;
    fe_alloc_data = '0;
    fe_lookup_valid = 0;
    fe_lookup_data = '0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    seq_tready = 0;
    seq_credit_valid = 0;
    seq_credit_slot = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    alloc_taken = 0;
    lookup_taken = 0;
    credit_taken = 0;
    r_taken = 0;
    r_stray = 0;
    last_stalled = 0;
    for (int i = 0; i < 64; i++)
      read_outstanding[i] = 0;

    // both resets from time zero; outputs are judged from the third edge on
    repeat (20) @(negedge clk_core);
    @(negedge clk_reg);
    rst_reg_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    core_release_t = cycle;
    while (core_in_reset)
      @(posedge clk_core);

    run_test();
    end_run();
  end

endmodule

