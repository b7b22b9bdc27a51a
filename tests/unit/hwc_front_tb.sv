// Unit testbench of the top's front end, unit table, skid buffer and register crossing.
`timescale 1ps / 1ps

// SLICE STAND-IN
// A behavioural directory with the slice's fixed latency: operations are taken on the input
// register's edge in acceptance order, and results leave the output register four edges later.
module hwc_slice
  import hwc_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [BANKS-1:0]          fe_op_valid,
  input  logic [BANKS-1:0]          fe_op_lookup,
  input  logic [BANKS*SET_BITS-1:0] fe_op_set,
  input  logic [BANKS*TAG_BITS-1:0] fe_op_tag,
  input  logic [BANKS*11-1:0]       fe_op_context,
  output logic [BANKS-1:0]          fe_result_valid,
  output logic [BANKS*2-1:0]        fe_result_status,
  output logic [BANKS*WAY_BITS-1:0] fe_result_way,
  input  logic [BANKS-1:0]          int_op_valid,
  input  logic [BANKS*2-1:0]        int_op_kind,
  input  logic [BANKS*SET_BITS-1:0] int_op_set,
  input  logic [BANKS*WAY_BITS-1:0] int_op_way,
  output logic [BANKS-1:0]          int_result_valid,
  output logic [BANKS*2-1:0]        int_result_kind,
  output logic [BANKS*2-1:0]        int_result_status,
  output logic [BANKS*SET_BITS-1:0] int_result_set,
  output logic [BANKS*WAY_BITS-1:0] int_result_way,
  output logic [BANKS-1:0]          alloc_done_valid,
  output logic [BANKS*SET_BITS-1:0] alloc_done_set,
  output logic [BANKS*WAY_BITS-1:0] alloc_done_way,
  output logic [BANKS*11-1:0]       alloc_done_context,
  output logic [BANKS-1:0]          drop_valid,
  output logic [BANKS*SET_BITS-1:0] drop_set,
  output logic [BANKS*WAY_BITS-1:0] drop_way,
  output logic                      init_done,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int STAGES = 5;

  bit          occupied [BANKS][128][8];
  bit          staged   [BANKS][128][8];
  logic [25:0] tags     [BANKS][128][8];
  logic [5:0]  fe_pipe  [BANKS][STAGES];    // {valid, status, way}
  logic [12:0] int_pipe [BANKS][STAGES];    // {valid, kind, status, set, way}
  int          init_count;
  int          collisions;
  int          int_ops;
  int          alloc_ops;
  int          lookup_ops;

  function automatic logic [5:0] directory_op(int bank, bit lookup, logic [6:0] set, logic [25:0] tag);
    int victim;
    victim = -1;
    for (int way = 0; way < 8; way++) begin
      if (lookup & staged[bank][set][way] & (tags[bank][set][way] == tag)) begin
        return {1'b1, DIR_DONE, 3'(way)};
      end
      if (!occupied[bank][set][way] & (victim < 0)) begin
        victim = way;
      end
    end
    if (lookup) begin
      return {1'b1, DIR_MISS, 3'd0};
    end
    if (victim < 0) begin
      return {1'b1, DIR_FULL, 3'd0};
    end
    for (int way = 0; way < 8; way++) begin
      if (staged[bank][set][way] & (tags[bank][set][way] == tag)) begin
        staged[bank][set][way] = 1'b0;
      end
    end
    occupied[bank][set][victim] = 1'b1;
    staged[bank][set][victim]   = 1'b1;
    tags[bank][set][victim]     = tag;
    return {1'b1, DIR_DONE, 3'(victim)};
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      init_count <= 0;
      init_done  <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int set = 0; set < 128; set++) begin
          for (int way = 0; way < 8; way++) begin
            occupied[bank][set][way] = 1'b0;
            staged[bank][set][way]   = 1'b0;
            tags[bank][set][way]     = '0;
          end
        end
        for (int stage = 0; stage < STAGES; stage++) begin
          fe_pipe[bank][stage]  <= '0;
          int_pipe[bank][stage] <= '0;
        end
      end
    end else begin
      if (init_count < CLEAR_CYCLES) begin
        init_count <= init_count + 1;
      end else begin
        init_done <= 1'b1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [6:0] set;
        logic [2:0] way;
        logic [1:0] kind;
        logic [1:0] status;
        if (fe_op_valid[bank] & int_op_valid[bank]) begin
          collisions <= collisions + 1;
        end
        for (int stage = STAGES - 1; stage > 0; stage--) begin
          fe_pipe[bank][stage]  <= fe_pipe[bank][stage-1];
          int_pipe[bank][stage] <= int_pipe[bank][stage-1];
        end
        fe_pipe[bank][0] <= '0;
        if (fe_op_valid[bank]) begin
          if (fe_op_lookup[bank]) begin
            lookup_ops <= lookup_ops + 1;
          end else begin
            alloc_ops <= alloc_ops + 1;
          end
          fe_pipe[bank][0] <= directory_op(bank, fe_op_lookup[bank], fe_op_set[bank*7 +: 7], fe_op_tag[bank*26 +: 26]);
        end
        int_pipe[bank][0] <= '0;
        if (int_op_valid[bank]) begin
          set    = int_op_set[bank*7 +: 7];
          way    = int_op_way[bank*3 +: 3];
          kind   = int_op_kind[bank*2 +: 2];
          status = INT_NOT_FOUND;
          if ((kind != INT_FETCH) | !staged[bank][set][way]) begin
            if (occupied[bank][set][way]) begin
              status = INT_DONE_FREED;
            end
            occupied[bank][set][way] = 1'b0;
            staged[bank][set][way]   = 1'b0;
          end else begin
            status = INT_DONE_STAGED;
          end
          int_ops <= int_ops + 1;
          int_pipe[bank][0] <= {1'b1, kind, status, set, way};
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fe_result_valid[bank]           = fe_pipe[bank][STAGES-1][5];
      fe_result_status[bank*2 +: 2]   = fe_pipe[bank][STAGES-1][4:3];
      fe_result_way[bank*3 +: 3]      = fe_pipe[bank][STAGES-1][2:0];
      int_result_valid[bank]          = int_pipe[bank][STAGES-1][12];
      int_result_kind[bank*2 +: 2]    = int_pipe[bank][STAGES-1][11:10];
      int_result_status[bank*2 +: 2]  = int_pipe[bank][STAGES-1][9:8];
      int_result_set[bank*7 +: 7]     = int_pipe[bank][STAGES-1][7:1];
      int_result_way[bank*3 +: 3]     = int_pipe[bank][STAGES-1][2:0];
    end
  end

  assign alloc_done_valid   = '0;
  assign alloc_done_set     = '0;
  assign alloc_done_way     = '0;
  assign alloc_done_context = fe_op_context & '0;
  assign drop_valid         = '0;
  assign drop_set           = '0;
  assign drop_way           = '0;
  assign scan_out           = scan_in ^ {SLICE_SCAN_CHAINS{scan_en & test_mode & 1'b0}};

endmodule

// DELIVERY STAND-IN
// Issues internal operations at a set rate, frees each queued unit after a random walk time and
// forwards counter events that the testbench asks for.
module hwc_delivery
  import hwc_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  output logic        int_req_valid,
  input  logic        int_req_ready,
  output logic [1:0]  int_req_kind,
  output logic [12:0] int_req_slot,
  input  logic [7:0]         int_result_valid,
  input  logic [7:0][1:0]    int_result_kind,
  input  logic [7:0][1:0]    int_result_status,
  input  logic [7:0][6:0]    int_result_set,
  input  logic [7:0][2:0]    int_result_way,
  input  logic [7:0]         alloc_done_valid,
  input  logic [7:0][6:0]    alloc_done_set,
  input  logic [7:0][2:0]    alloc_done_way,
  input  logic [7:0][10:0]   alloc_done_context,
  input  logic [7:0]         drop_valid,
  input  logic [7:0][6:0]    drop_set,
  input  logic [7:0][2:0]    drop_way,
  input  logic        unit_queue_valid,
  input  logic [4:0]  unit_queue_number,
  input  logic [5:0]  unit_queue_count,
  output logic        unit_free_valid,
  output logic [4:0]  unit_free_number,
  output logic        offset_write_headroom,
  input  logic        fetch_enable,
  input  logic [51:0] hmb_base,
  output logic        count_credit_unexpected,
  output logic        count_read_unexpected,
  output logic        count_read_error,
  output logic        count_sector_dropped,
  output logic        count_sector_sent,
  output logic [6:0]  tags_in_use,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [63:0]               axi_araddr,
  output logic [5:0]                axi_arid,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [255:0]              axi_rdata,
  input  logic [5:0]                axi_rid,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  output logic                      seq_tvalid,
  input  logic                      seq_tready,
  output logic [255:0]              seq_tdata,
  output logic [25:0]               seq_tuser,
  output logic                      seq_tlast,
  input  logic                      seq_credit_valid,
  output logic                      seq_credit_ready,
  input  logic [12:0]               seq_credit_slot
);

  int          int_rate;              // percent of idle cycles that raise a new operation
  int          int_wait;
  int          int_wait_max;
  int          int_taken;
  bit          headroom;
  logic [4:0]  events;
  int          free_due  [$];
  logic [4:0]  free_unit [$];
  int          cycle;

  initial begin
    int_rate = 0;
    headroom = 1'b1;
    events   = '0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      int_req_valid   <= 1'b0;
      unit_free_valid <= 1'b0;
      int_wait        <= 0;
      free_due.delete();
      free_unit.delete();
    end else begin
      if (int_req_valid & int_req_ready) begin
        int_taken <= int_taken + 1;
        int_req_valid <= 1'b0;
        int_wait <= 0;
      end else if (int_req_valid) begin
        int_wait <= int_wait + 1;
        if (int_wait + 1 > int_wait_max) begin
          int_wait_max <= int_wait + 1;
        end
      end else if (($urandom % 100) < int_rate) begin
        int_req_valid <= 1'b1;
        int_req_kind  <= 2'($urandom % 3);
        int_req_slot  <= 13'($urandom);
      end

      if (unit_queue_valid) begin
        free_due.push_back(cycle + 5 + ($urandom % 40));
        free_unit.push_back(unit_queue_number);
      end
      unit_free_valid <= 1'b0;
      if ((free_due.size() > 0) && (free_due[0] <= cycle)) begin
        unit_free_valid  <= 1'b1;
        unit_free_number <= free_unit[0];
        void'(free_due.pop_front());
        void'(free_unit.pop_front());
      end
    end
  end

  assign offset_write_headroom   = headroom;
  assign {count_sector_sent, count_sector_dropped, count_read_error, count_read_unexpected,
          count_credit_unexpected} = events;
  assign tags_in_use      = 7'd5;
  assign axi_arvalid      = 1'b0;
  assign axi_araddr       = '0;
  assign axi_arid         = '0;
  assign axi_arlen        = '0;
  assign axi_arsize       = '0;
  assign axi_arburst      = '0;
  assign axi_rready       = ready;
  assign seq_tvalid       = 1'b0;
  assign seq_tdata        = '0;
  assign seq_tuser        = '0;
  assign seq_tlast        = 1'b0;
  assign seq_credit_ready = ready;

endmodule

// TESTBENCH
module hwc_front_tb;
  import hwc_pkg::*;

  localparam int CORE_HALF = 416;       // 833 ps period, rounded
  localparam int REG_HALF  = 1667;      // 300 MHz

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         fe_alloc_valid = 1'b0;
  logic         fe_alloc_ready;
  logic [63:0]  fe_alloc_data = '0;
  logic         fe_alloc_result_valid;
  logic [31:0]  fe_alloc_result_data;
  logic         fe_lookup_valid = 1'b0;
  logic         fe_lookup_ready;
  logic [63:0]  fe_lookup_data = '0;
  logic         fe_lookup_result_valid;
  logic [15:0]  fe_lookup_result_data;
  logic         axi_arvalid;
  logic [63:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         seq_tvalid;
  logic [255:0] seq_tdata;
  logic [25:0]  seq_tuser;
  logic         seq_tlast;
  logic         seq_credit_ready;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  always #(CORE_HALF) clk_core = !clk_core;
  initial begin
    #(537);
    forever #(REG_HALF) clk_reg = !clk_reg;
  end

  hwc u_dut (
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
    .axi_arready            (1'b0),
    .axi_araddr             (axi_araddr),
    .axi_arid               (axi_arid),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (1'b0),
    .axi_rready             (axi_rready),
    .axi_rdata              ('0),
    .axi_rid                ('0),
    .axi_rresp              ('0),
    .axi_rlast              (1'b0),
    .seq_tvalid             (seq_tvalid),
    .seq_tready             (1'b0),
    .seq_tdata              (seq_tdata),
    .seq_tuser              (seq_tuser),
    .seq_tlast              (seq_tlast),
    .seq_credit_valid       (1'b0),
    .seq_credit_ready       (seq_credit_ready),
    .seq_credit_slot        ('0),
    .reg_req                (reg_req),
    .reg_ack                (reg_ack),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                ('0),
    .scan_out               (scan_out)
  );

  // CHECK COUNTS
  int checks;
  int errors;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // REFERENCE UNIT TABLE
  bit       model_in_use  [32];
  bit       model_open    [32];
  bit       model_pending [32];
  int       model_next    [32];
  int       model_commits [32];
  int       model_open_count;
  int       model_use_count;

  typedef struct {
    int         cycle;
    bit         dispatched;
    logic [2:0] status;
    logic [5:0] offset;
    logic [4:0] unit;
    logic [1:0] kind;
    logic [35:0] lba;
  } alloc_expect_t;

  typedef struct {
    int          cycle;
    logic [35:0] lba;
  } lookup_expect_t;

  typedef struct {
    int          cycle;
    logic [63:0] data;
  } held_t;

  held_t          port_held       [$];
  alloc_expect_t  alloc_expected  [$];
  lookup_expect_t lookup_expected [$];
  logic [10:0]    queue_expected  [$];   // {unit, count}
  int             cycle;
  int             latency_max;
  int             latency_six;
  int             latency_longer;
  int             status_seen [8];
  int             queue_seen;
  int             conflicts;
  bit             free_pending;
  bit             free_seen;
  logic [4:0]     free_seen_unit;
  logic [4:0]     free_pending_unit;
  bit             strict_latency;        // every result on the sixth edge
  logic [31:0]    last_alloc_result;
  logic [15:0]    last_lookup_result;
  int             last_lookup_cycle;
  int             alloc_results;
  int             lookup_results;
  int             dispatched_results;
  int             skid_lookup_index;
  logic [15:0]    skid_lookup_result;

  function automatic void model_reset();
    for (int unit = 0; unit < 32; unit++) begin
      model_in_use[unit]  = 0;
      model_open[unit]    = 0;
      model_pending[unit] = 0;
      model_next[unit]    = 0;
      model_commits[unit] = 0;
    end
    model_open_count = 0;
    model_use_count  = 0;
    alloc_expected.delete();
    lookup_expected.delete();
    queue_expected.delete();
    free_pending = 0;
    free_seen = 0;
    port_held.delete();
  endfunction

  function automatic logic [9:0] index_of(logic [35:0] lba);
    return lba_index(lba);
  endfunction

  // Status that the table gives a request, and its updates, as the interface states them.
  function automatic alloc_expect_t model_accept(logic [63:0] data);
    alloc_expect_t entry;
    int unit;
    int offset;
    unit   = int'(data[46:42]);
    offset = int'(data[41:36]);
    entry.cycle      = cycle;
    entry.dispatched = 0;
    entry.status     = RESULT_ORDER;
    entry.offset     = data[41:36];
    entry.unit       = data[46:42];
    entry.kind       = data[49:48];
    entry.lba        = data[35:0];
    case (data[49:48])
      REQ_ALLOC: begin
        if (model_in_use[unit] ? !model_open[unit] :
            ((offset != 0) | (model_open_count >= 16) | (model_use_count >= 21))) begin
          entry.status = RESULT_BUSY;
        end else if ((offset != model_next[unit]) | model_pending[unit]) begin
          entry.status = RESULT_ORDER;
        end else begin
          entry.dispatched = 1;
          if (!model_in_use[unit]) begin
            model_in_use[unit] = 1;
            model_open[unit]   = 1;
            model_open_count++;
            model_use_count++;
          end
          model_pending[unit] = 1;
        end
      end
      REQ_COMMIT: begin
        if (model_in_use[unit] & (model_commits[unit] < model_next[unit])) begin
          entry.status = RESULT_OK;
          model_commits[unit]++;
          if (!model_open[unit] & (model_commits[unit] == model_next[unit])) begin
            queue_expected.push_back({5'(unit), 6'(model_next[unit])});
          end
        end
      end
      REQ_SEAL: begin
        if (model_open[unit] & !model_pending[unit]) begin
          entry.status = RESULT_OK;
          model_open[unit] = 0;
          model_open_count--;
          if (model_commits[unit] == model_next[unit]) begin
            queue_expected.push_back({5'(unit), 6'(model_next[unit])});
          end
        end
      end
      default: begin
        entry.status = RESULT_ORDER;
      end
    endcase
    return entry;
  endfunction

  // SCOREBOARD
  // The table checks a request in the cycle in which it leaves the port register, against results
  // registered on the edge before and frees seen two edges before. The model does the same on the
  // edge after the leave: frees first, then the leaving request, then the results seen on this edge.
  // Latency counts from the accepting edge to the edge that loads the result register.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      model_reset();
    end else begin
      if (free_pending) begin
        model_in_use[free_pending_unit]  = 0;
        model_open[free_pending_unit]    = 0;
        model_pending[free_pending_unit] = 0;
        model_next[free_pending_unit]    = 0;
        model_commits[free_pending_unit] = 0;
        model_use_count--;
        free_pending = 0;
      end
      if (free_seen) begin
        free_pending      = 1;
        free_pending_unit = free_seen_unit;
      end
      free_seen      = u_dut.unit_free_valid;
      free_seen_unit = u_dut.unit_free_number;

      if (u_dut.u_front.alloc_leave) begin
        check(port_held.size() > 0, "request leaves an empty port register");
        if (port_held.size() > 0) begin
          alloc_expect_t entry;
          entry = model_accept(port_held[0].data);
          entry.cycle = port_held[0].cycle;
          void'(port_held.pop_front());
          alloc_expected.push_back(entry);
        end
      end

      if (fe_alloc_result_valid) begin
        alloc_expect_t entry;
        int latency;
        alloc_results++;
        last_alloc_result = fe_alloc_result_data;
        check(alloc_expected.size() > 0, "allocation result without request");
        if (alloc_expected.size() > 0) begin
          logic [2:0] status;
          entry   = alloc_expected.pop_front();
          status  = fe_alloc_result_data[15:13];
          latency = cycle - entry.cycle - 1;
          status_seen[status]++;
          check(fe_alloc_result_data[21:16] == entry.offset, "allocation result offset");
          check(fe_alloc_result_data[26:22] == entry.unit, "allocation result unit");
          check(fe_alloc_result_data[28:27] == entry.kind, "allocation result kind");
          check(fe_alloc_result_data[31:29] == 0, "allocation result spare bits");
          check((latency >= 6) & (latency <= 8), $sformatf("allocation latency %0d", latency));
          if (strict_latency) begin
            check(latency == 6, $sformatf("allocation latency %0d without conflict", latency));
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency == 6) begin
            latency_six++;
          end else begin
            latency_longer++;
          end
          if (entry.dispatched) begin
            dispatched_results++;
            check((status == RESULT_OK) | (status == RESULT_FULL),
                  $sformatf("dispatched allocation status %0d", status));
            model_pending[entry.unit] = 0;
            if (status == RESULT_OK) begin
              logic [9:0] index;
              index = index_of(entry.lba);
              check(fe_alloc_result_data[12:3] == {index[1:0], index[2], index[9:3]},
                    "allocation slot names the LBA's slice, bank and set");
              model_next[entry.unit]++;
              if (model_next[entry.unit] == 48) begin
                model_open[entry.unit] = 0;
                model_open_count--;
              end
            end else begin
              check(fe_alloc_result_data[12:0] == 0, "FULL result slot is 0");
            end
          end else begin
            check(status == entry.status,
                  $sformatf("status %0d, expected %0d (unit %0d offset %0d kind %0d)", status,
                            entry.status, entry.unit, entry.offset, entry.kind));
            check(fe_alloc_result_data[12:0] == 0, "slot 0 for a request kept from the slices");
          end
        end
      end

      if (fe_lookup_result_valid) begin
        lookup_expect_t entry;
        int latency;
        lookup_results++;
        if (lookup_results == skid_lookup_index) begin
          skid_lookup_result = fe_lookup_result_data;
        end
        last_lookup_result = fe_lookup_result_data;
        last_lookup_cycle  = cycle;
        check(lookup_expected.size() > 0, "lookup result without request");
        if (lookup_expected.size() > 0) begin
          logic [9:0] index;
          entry   = lookup_expected.pop_front();
          latency = cycle - entry.cycle - 1;
          index   = index_of(entry.lba);
          check((latency >= 6) & (latency <= 8), $sformatf("lookup latency %0d", latency));
          if (strict_latency) begin
            check(latency == 6, $sformatf("lookup latency %0d without conflict", latency));
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          check(fe_lookup_result_data[14:13] == 0, "lookup result spare bits");
          if (fe_lookup_result_data[15]) begin
            check(fe_lookup_result_data[12:3] == {index[1:0], index[2], index[9:3]},
                  "lookup slot names the LBA's slice, bank and set");
          end else begin
            check(fe_lookup_result_data[12:0] == 0, "miss slot is 0");
          end
        end
      end

      if (fe_alloc_valid & fe_alloc_ready) begin
        port_held.push_back('{cycle: cycle, data: fe_alloc_data});
      end
      if (fe_lookup_valid & fe_lookup_ready) begin
        lookup_expected.push_back('{cycle: cycle, lba: fe_lookup_data[35:0]});
      end

      if (u_dut.unit_queue_valid) begin
        queue_seen++;
        check(queue_expected.size() > 0, "unit queued without completion");
        if (queue_expected.size() > 0) begin
          logic [10:0] queued;
          queued = queue_expected.pop_front();
          check({u_dut.unit_queue_number, u_dut.unit_queue_count} == queued,
                $sformatf("queued unit %0d count %0d, expected %0d count %0d", u_dut.unit_queue_number,
                          u_dut.unit_queue_count, queued[10:6], queued[5:0]));
        end
      end

      if (u_dut.u_front.conflict) begin
        conflicts++;
      end
    end
  end

  // Open count and the model's agree one edge after each update.
  always @(posedge clk_core) begin
    if (rst_core_n & u_dut.ready) begin
      if (u_dut.u_front.u_unit_table.open_count_q > 16) begin
        check(0, "more than 16 units open");
      end
      if (u_dut.u_front.u_unit_table.use_count_q > 21) begin
        check(0, "more than 21 numbers in use");
      end
    end
  end

  // SLICE RULES
  always @(posedge clk_core) begin
    for (int index = 0; index < 8; index++) begin
      if (rst_core_n & u_dut.fe_op_valid[index] & u_dut.int_op_valid[index]) begin
        check(0, $sformatf("front-end and internal operation on bank %0d in one cycle", index));
      end
    end
  end

  // ALLOCATION PORT DRIVER
  // Requests are presented after the falling edge and held until taken.
  logic [63:0] alloc_queue  [$];
  logic [63:0] lookup_queue [$];
  bit          alloc_taken;
  bit          lookup_taken;

  always @(posedge clk_core) begin
    alloc_taken  <= fe_alloc_valid & fe_alloc_ready;
    lookup_taken <= fe_lookup_valid & fe_lookup_ready;
  end

  always @(negedge clk_core) begin
    if (!fe_alloc_valid | alloc_taken) begin
      fe_alloc_valid = 1'b0;
      if (alloc_queue.size() > 0) begin
        fe_alloc_data  = alloc_queue.pop_front();
        fe_alloc_valid = 1'b1;
      end
    end
    if (!fe_lookup_valid | lookup_taken) begin
      fe_lookup_valid = 1'b0;
      if (lookup_queue.size() > 0) begin
        fe_lookup_data  = lookup_queue.pop_front();
        fe_lookup_valid = 1'b1;
      end
    end
  end

  function automatic logic [63:0] request(logic [1:0] kind, int unit, int offset, logic [35:0] lba);
    return {14'h2A5, kind, 1'b1, 5'(unit), 6'(offset), lba};
  endfunction

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain();
    while ((alloc_queue.size() > 0) | (lookup_queue.size() > 0) | fe_alloc_valid | fe_lookup_valid |
           (port_held.size() > 0) | (alloc_expected.size() > 0) | (lookup_expected.size() > 0)) begin
      @(posedge clk_core);
    end
    wait_core(2);
  endtask

  // One request, then its result.
  task automatic expect_alloc(logic [1:0] kind, int unit, int offset, logic [35:0] lba, logic [2:0] status,
                              string what);
    int seen;
    seen = alloc_results;
    alloc_queue.push_back(request(kind, unit, offset, lba));
    while (alloc_results == seen) begin
      @(posedge clk_core);
    end
    check(last_alloc_result[15:13] == status,
          $sformatf("%s: status %0d, expected %0d", what, last_alloc_result[15:13], status));
  endtask

  // LBA whose index is the given one: a tag with equal halves folds to zero.
  function automatic logic [35:0] lba_at(logic [9:0] index, int tag_half);
    logic [25:0] tag;
    tag = {6'd0, 10'(tag_half), 10'(tag_half)};
    return {tag, index};
  endfunction

  // Seal every open unit and commit every allocation, then wait for the walks to end.
  task automatic close_all();
    for (int unit = 0; unit < 32; unit++) begin
      if (model_open[unit]) begin
        alloc_queue.push_back(request(REQ_SEAL, unit, 0, 0));
      end
    end
    drain();
    for (int unit = 0; unit < 32; unit++) begin
      for (int offset = model_commits[unit]; offset < model_next[unit]; offset++) begin
        alloc_queue.push_back(request(REQ_COMMIT, unit, offset, 0));
      end
    end
    drain();
    wait_core(60);
  endtask

  // REGISTER PORT DRIVER
  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge clk_reg);
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req   <= 1'b0;
    reg_write <= 1'b0;
    reg_addr  <= 16'hDEAD;
    reg_wdata <= 32'hDEADBEEF;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
  endtask

  task automatic reg_read_check(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    reg_access(0, addr, 0, rdata);
    check(rdata == value, $sformatf("%s: read %08h, expected %08h", what, rdata, value));
  endtask

  task automatic reg_write_only(logic [15:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    reg_access(1, addr, value, rdata);
  endtask

  task automatic wait_ready();
    while (!fe_alloc_ready) begin
      @(posedge clk_core);
    end
  endtask

  // RANDOM TRAFFIC
  logic [35:0] hot_lbas [16];

  function automatic logic [35:0] random_lba();
    if (($urandom % 100) < 60) begin
      return hot_lbas[$urandom % 16];
    end
    return 36'({$urandom, $urandom});
  endfunction

  function automatic logic [63:0] random_request();
    int unit;
    unit = $urandom % 24;
    if (($urandom % 100) < 4) begin
      return request(2'($urandom), unit, $urandom % 64, random_lba());
    end
    if (model_in_use[unit] & (model_commits[unit] < model_next[unit]) & (($urandom % 100) < 50)) begin
      return request(REQ_COMMIT, unit, model_commits[unit], 0);
    end
    if (model_open[unit] & !model_pending[unit] & (($urandom % 100) < 6)) begin
      return request(REQ_SEAL, unit, 0, 0);
    end
    return request(REQ_ALLOC, unit, model_next[unit], random_lba());
  endfunction

  task automatic random_traffic(int cycles, int alloc_rate, int lookup_rate);
    repeat (cycles) begin
      @(negedge clk_core);
      if ((alloc_queue.size() == 0) & (($urandom % 100) < alloc_rate)) begin
        alloc_queue.push_back(random_request());
      end
      if ((lookup_queue.size() == 0) & (($urandom % 100) < lookup_rate)) begin
        lookup_queue.push_back({28'hABCDEF0, random_lba()});
      end
    end
  endtask

  // TESTS
  logic [31:0] value;
  int          queued_before;
  int          ready_low;
  bit          ack_early;

  initial begin
    strict_latency = 0;
    for (int index = 0; index < 16; index++) begin
      hot_lbas[index] = lba_at(10'(index % 4), index);
    end
    model_reset();

    // RESET
    wait_core(10);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    wait_core(2);
    check(!fe_alloc_ready & !fe_lookup_ready, "ports closed while the directory clears");
    wait_ready();
    check(fe_lookup_ready, "lookup port open with the allocation port");
    check(u_dut.u_slice0.init_done, "ports open only after the clear");

    // UNIT RULES
    strict_latency = 1;
    expect_alloc(REQ_ALLOC, 0, 1, lba_at(10'h101, 1), RESULT_BUSY, "free number at offset 1");
    expect_alloc(REQ_ALLOC, 0, 0, lba_at(10'h101, 1), RESULT_OK, "opening allocation");
    expect_alloc(REQ_ALLOC, 0, 0, lba_at(10'h102, 1), RESULT_ORDER, "offset already allocated");
    expect_alloc(REQ_ALLOC, 0, 2, lba_at(10'h102, 1), RESULT_ORDER, "offset skipped");
    expect_alloc(REQ_ALLOC, 0, 1, lba_at(10'h102, 1), RESULT_OK, "next offset");
    expect_alloc(REQ_COMMIT, 0, 0, 0, RESULT_OK, "first commit");
    expect_alloc(REQ_COMMIT, 0, 1, 0, RESULT_OK, "second commit");
    expect_alloc(REQ_COMMIT, 0, 2, 0, RESULT_ORDER, "commit beyond the allocations");
    expect_alloc(REQ_SEAL, 1, 0, 0, RESULT_ORDER, "seal of a free number");
    expect_alloc(REQ_COMMIT, 1, 0, 0, RESULT_ORDER, "commit of a free number");
    expect_alloc(2'd3, 0, 2, 0, RESULT_ORDER, "refused kind");
    check(u_dut.u_front.u_unit_table.open_count_q == 1, "one unit open");

    // BACK-TO-BACK REQUESTS OF ONE UNIT
    alloc_queue.push_back(request(REQ_ALLOC, 2, 0, lba_at(10'h110, 2)));
    alloc_queue.push_back(request(REQ_ALLOC, 2, 1, lba_at(10'h111, 2)));
    alloc_queue.push_back(request(REQ_SEAL, 2, 0, 0));
    alloc_queue.push_back(request(REQ_COMMIT, 2, 0, 0));
    drain();
    check(status_seen[RESULT_ORDER] >= 8, "allocation and seal behind a waiting allocation refused");
    expect_alloc(REQ_ALLOC, 2, 1, lba_at(10'h111, 2), RESULT_OK, "allocation after the result");
    expect_alloc(REQ_SEAL, 2, 0, 0, RESULT_OK, "seal of an open unit");
    expect_alloc(REQ_ALLOC, 2, 2, lba_at(10'h112, 2), RESULT_BUSY, "allocation to a sealed unit");
    queued_before = queue_seen;
    expect_alloc(REQ_COMMIT, 2, 0, 0, RESULT_OK, "commit of a sealed unit");
    expect_alloc(REQ_COMMIT, 2, 1, 0, RESULT_OK, "last commit of a sealed unit");
    wait_core(2);
    check(queue_seen == queued_before + 1, "sealed unit queued at its last commit");
    wait_core(60);
    expect_alloc(REQ_ALLOC, 2, 0, lba_at(10'h113, 2), RESULT_OK, "number reopened after its walk");

    // FULL SET
    for (int way = 0; way < 8; way++) begin
      expect_alloc(REQ_ALLOC, 3, way, lba_at(10'h3F0, 40 + way), RESULT_OK, "filling one set");
    end
    expect_alloc(REQ_ALLOC, 3, 8, lba_at(10'h3F0, 60), RESULT_FULL, "ninth allocation into one set");
    expect_alloc(REQ_ALLOC, 3, 8, lba_at(10'h3F1, 60), RESULT_OK, "retry at the same offset");

    // FULL UNIT
    for (int offset = 0; offset < 48; offset++) begin
      alloc_queue.push_back(request(REQ_ALLOC, 4, offset, lba_at(10'(offset), 100 + offset)));
      drain();
    end
    check(model_next[4] == 48, "48 allocations placed");
    expect_alloc(REQ_ALLOC, 4, 48, lba_at(10'h200, 7), RESULT_BUSY, "allocation to a full unit");
    expect_alloc(REQ_SEAL, 4, 0, 0, RESULT_ORDER, "seal of a full unit");
    queued_before = queue_seen;
    for (int offset = 0; offset < 48; offset++) begin
      alloc_queue.push_back(request(REQ_COMMIT, 4, offset, 0));
    end
    drain();
    check(queue_seen == queued_before + 1, "full unit queued at its 48th commit");

    // OPEN AND IN-USE LIMITS
    close_all();
    check(model_use_count == 0, "every number free again");
    for (int unit = 8; unit < 24; unit++) begin
      alloc_queue.push_back(request(REQ_ALLOC, unit, 0, lba_at(10'(unit), 200 + unit)));
    end
    drain();
    check(model_open_count == 16, "sixteen units open");
    expect_alloc(REQ_ALLOC, 24, 0, lba_at(10'h2A0, 5), RESULT_BUSY, "seventeenth opening");
    for (int unit = 8; unit < 13; unit++) begin
      alloc_queue.push_back(request(REQ_SEAL, unit, 0, 0));
    end
    for (int unit = 24; unit < 29; unit++) begin
      alloc_queue.push_back(request(REQ_ALLOC, unit, 0, lba_at(10'(unit), 300 + unit)));
    end
    alloc_queue.push_back(request(REQ_SEAL, 13, 0, 0));
    drain();
    check((model_use_count == 21) & (model_open_count == 15), "21 numbers in use, 15 open");
    expect_alloc(REQ_ALLOC, 29, 0, lba_at(10'h2A0, 5), RESULT_BUSY, "twenty-second number");
    for (int unit = 8; unit < 13; unit++) begin
      alloc_queue.push_back(request(REQ_COMMIT, unit, 0, 0));
    end
    drain();
    wait_core(60);
    expect_alloc(REQ_ALLOC, 29, 0, lba_at(10'h2A0, 5), RESULT_OK, "opening after frees");
    close_all();

    // SKID BUFFER
    // Allocation and lookup of one LBA in one cycle: the lookup sees the new slot, a cycle late.
    skid_lookup_index = lookup_results + 1;
    @(negedge clk_core);
    alloc_queue.push_back(request(REQ_ALLOC, 25, 0, lba_at(10'h155, 9)));
    lookup_queue.push_back({28'd0, lba_at(10'h155, 9)});
    lookup_queue.push_back({28'd0, lba_at(10'h156, 9)});
    strict_latency = 0;
    ready_low = 0;
    repeat (4) begin
      @(posedge clk_core);
      if (!fe_lookup_ready) begin
        ready_low++;
      end
    end
    drain();
    check(ready_low == 1, $sformatf("lookup ready low for %0d cycles after one conflict", ready_low));
    check(last_lookup_result == {1'b0, 2'b00, 13'd0}, "lookup of another set behind the conflict misses");
    check(skid_lookup_result == {1'b1, 2'b00, last_alloc_result[12:0]}, "lookup beside the allocation hits its slot");
    check(conflicts == 1, "one conflict");
    check(last_alloc_result[15:13] == RESULT_OK, "allocation beside the lookup placed");
    check(latency_max == 7, $sformatf("latency %0d after one conflict", latency_max));

    close_all();

    // RANDOM TRAFFIC WITH INTERNAL OPERATIONS
    u_dut.u_delivery.int_rate = 30;
    random_traffic(20000, 90, 90);
    drain();
    u_dut.u_delivery.int_rate = 0;
    wait_core(20);
    check(u_dut.u_slice0.collisions + u_dut.u_slice1.collisions + u_dut.u_slice2.collisions +
          u_dut.u_slice3.collisions == 0, "no bank takes two operations");
    check(u_dut.u_delivery.int_wait_max <= 16,
          $sformatf("internal operation waited %0d cycles", u_dut.u_delivery.int_wait_max));
    check(u_dut.u_delivery.int_taken > 100, "internal operations taken");
    check(u_dut.u_slice0.alloc_ops + u_dut.u_slice1.alloc_ops + u_dut.u_slice2.alloc_ops + u_dut.u_slice3.alloc_ops ==
          dispatched_results, "every placed or full allocation reached its slice");
    check(u_dut.u_slice0.lookup_ops + u_dut.u_slice1.lookup_ops + u_dut.u_slice2.lookup_ops + u_dut.u_slice3.lookup_ops ==
          lookup_results, "every lookup reached its slice");
    check(latency_max <= 8, "latency within 8");
    $display("random traffic: %0d conflicts, %0d results at 6 edges, %0d later, longest %0d",
             conflicts, latency_six, latency_longer, latency_max);
    $display("statuses: OK %0d FULL %0d BUSY %0d ORDER %0d, %0d units queued, %0d internal operations",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], queue_seen,
             u_dut.u_delivery.int_taken);
    check(status_seen[RESULT_FULL] > 0, "FULL results in random traffic");
    check(queue_seen > 20, "units completed in random traffic");

    // HEADROOM
    u_dut.u_delivery.headroom = 1'b0;
    wait_core(3);
    check(!fe_alloc_ready & fe_lookup_ready, "allocation port closed without write headroom");
    u_dut.u_delivery.headroom = 1'b1;
    wait_core(3);
    check(fe_alloc_ready, "allocation port open with headroom");

    // REGISTERS
    reg_read_check(16'h0000, 32'h4857_4300, "ID");
    reg_read_check(16'h0004, 32'h1, "CONTROL reset value");
    reg_write_only(16'h0004, 32'hFFFF_FFF0);
    reg_read_check(16'h0004, 32'h0, "CONTROL bit 0 written low");
    check(!u_dut.fetch_enable, "fetch enable follows CONTROL");
    reg_write_only(16'h0004, 32'h1);
    reg_write_only(16'h0008, 32'hFFFF_FFFF);
    reg_write_only(16'h000C, 32'h1234_5678);
    reg_read_check(16'h0008, 32'hFFFF_F000, "HMB_BASE_LO low bits read 0");
    reg_read_check(16'h000C, 32'h1234_5678, "HMB_BASE_HI");
    check(u_dut.hmb_base == {32'h1234_5678, 20'hFFFFF}, "base address bits 63:12");
    reg_read_check(16'h0010, {9'd0, 7'd5, 3'd0, 5'(model_open_count), 7'd0, 1'b1}, "STATUS");
    reg_read_check(16'h0034, 32'(status_seen[RESULT_ORDER]), "ORDER_RESULTS");
    reg_read_check(16'h0030, 32'(status_seen[RESULT_BUSY]), "BUSY_RESULTS");
    reg_read_check(16'h002C, 32'(status_seen[RESULT_FULL]), "FULL_RESULTS");
    reg_write_only(16'h0034, 32'h0);
    reg_read_check(16'h0034, 32'h0, "ORDER_RESULTS cleared by a write");
    reg_read_check(16'h0030, 32'(status_seen[RESULT_BUSY]), "BUSY_RESULTS kept");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      repeat (bit_index + 1) begin
        @(negedge clk_core);
        u_dut.u_delivery.events = 5'(1 << bit_index);
        @(negedge clk_core);
        u_dut.u_delivery.events = '0;
      end
    end
    reg_read_check(16'h0020, 32'd1, "CREDIT_UNEXPECTED");
    reg_read_check(16'h0024, 32'd2, "READ_UNEXPECTED");
    reg_read_check(16'h0028, 32'd3, "READ_ERRORS");
    reg_read_check(16'h0038, 32'd4, "DROPPED_SECTORS");
    reg_read_check(16'h003C, 32'd5, "SECTORS_SENT");
    u_dut.u_reg_file.counter_q[7] = 32'hFFFF_FFFE;
    repeat (3) begin
      @(negedge clk_core);
      u_dut.u_delivery.events = 5'b10000;
      @(negedge clk_core);
      u_dut.u_delivery.events = '0;
    end
    reg_read_check(16'h003C, 32'hFFFF_FFFF, "counter stops at its maximum");
    reg_read_check(16'h0040, 32'h0, "unmapped address above the counters");
    reg_read_check(16'h0014, 32'h0, "unmapped address in the gap");
    reg_read_check(16'h0002, 32'h0, "unaligned address");
    reg_write_only(16'h0040, 32'hFFFF_FFFF);
    reg_read_check(16'h0004, 32'h1, "write to an unmapped address ignored");

    // REGISTER RESET ALONE
    // Reset of clk_reg in the middle of a write: the write has reached the core side and lands.
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= 16'h000C;
    reg_wdata <= 32'hCAFE_0001;
    repeat (3) @(posedge clk_reg);
    reg_req   <= 1'b0;
    rst_reg_n <= 1'b0;
    repeat (2) @(posedge clk_reg);
    check(!reg_ack, "reg_ack low during the clk_reg reset");
    rst_reg_n <= 1'b1;
    repeat (2) @(posedge clk_reg);
    check(!reg_ack, "no stale acknowledge after the clk_reg reset");
    reg_read_check(16'h000C, 32'hCAFE_0001, "write that reached the core side landed");
    reg_read_check(16'h0000, 32'h4857_4300, "first access after the clk_reg reset");

    // CORE RESET IN MID-TRAFFIC
    u_dut.u_delivery.int_rate = 30;
    fork
      random_traffic(300, 90, 90);
      begin
        wait_core(150);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        @(posedge clk_core);
        #1;
        check(!fe_alloc_ready & !fe_lookup_ready, "readys low from the first edge of the core reset");
        check(!fe_alloc_result_valid & !fe_lookup_result_valid, "result valids low in the core reset");
      end
    join
    alloc_queue.delete();
    lookup_queue.delete();
    @(negedge clk_core);
    fe_alloc_valid  = 1'b0;
    fe_lookup_valid = 1'b0;
    u_dut.u_delivery.int_rate = 0;
    @(posedge clk_core);
    fork
      begin
        reg_access(0, 16'h0000, 0, value);
      end
      begin
        wait_core(12);
        check(!reg_ack, "reg_ack withheld in the core reset");
        rst_core_n = 1'b1;
        ack_early = 0;
        while (!u_dut.ready) begin
          @(posedge clk_core);
          ack_early = ack_early | reg_ack | fe_alloc_ready | fe_lookup_ready;
        end
        check(!ack_early, "reg_ack and readys withheld while the directory clears");
      end
    join
    check(value == 32'h4857_4300, "access held over the core reset completes");
    wait_ready();
    check(fe_lookup_ready & u_dut.ready, "ports open after the clear");
    reg_read_check(16'h0004, 32'h1, "CONTROL back at its reset value");
    reg_read_check(16'h002C, 32'h0, "counters cleared by the core reset");
    strict_latency = 1;
    latency_max = 0;
    expect_alloc(REQ_ALLOC, 0, 0, lba_at(10'h101, 1), RESULT_OK, "first allocation after the core reset");
    expect_alloc(REQ_ALLOC, 0, 1, lba_at(10'h101, 1), RESULT_OK, "second allocation after the core reset");

    // SUMMARY
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "front-end unit test failed");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $fatal(1, "time-out");
  end

endmodule
