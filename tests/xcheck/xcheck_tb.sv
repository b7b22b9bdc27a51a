// Four-state check: from unknown state, no control output is X or Z once reset has acted.
module xcheck_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real REG_PERIOD = 3.333;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 400;
  localparam int INIT_LIMIT = 400;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;                // power-on reset, as the specification asks
  logic rst_reg_n = 1'b0;

  logic         fe_alloc_valid = 1'b0;
  logic         fe_alloc_ready;
  logic [63:0]  fe_alloc_data = 'x;
  logic         fe_alloc_result_valid;
  logic [31:0]  fe_alloc_result_data;
  logic         fe_lookup_valid = 1'b0;
  logic         fe_lookup_ready;
  logic [63:0]  fe_lookup_data = 'x;
  logic         fe_lookup_result_valid;
  logic [15:0]  fe_lookup_result_data;

  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [63:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = 'x;
  logic [5:0]   axi_rid = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 'x;

  logic         seq_tvalid;
  logic         seq_tready = 1'b1;
  logic [255:0] seq_tdata;
  logic [25:0]  seq_tuser;
  logic         seq_tlast;
  logic         seq_credit_valid = 1'b0;
  logic         seq_credit_ready;
  logic [12:0]  seq_credit_slot = 'x;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 'x;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  hwc dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // OUTPUT CHECKS
  // Armed at the first edge of each clock after its reset's assertion, the edge at which the
  // specification has reset act.
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  int core_checks = 0;
  int reg_checks = 0;
  int errors = 0;

  task automatic report(string name, logic [31:0] value);
    if (errors < 20) begin
      $display("FAIL %0.3f ns: %s is %b", $realtime, name, value);
    end
    errors++;
  endtask

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(fe_alloc_ready)) report("fe_alloc_ready", 32'(fe_alloc_ready));
      if ($isunknown(fe_lookup_ready)) report("fe_lookup_ready", 32'(fe_lookup_ready));
      if ($isunknown(fe_alloc_result_valid)) report("fe_alloc_result_valid", 32'(fe_alloc_result_valid));
      if ($isunknown(fe_lookup_result_valid)) report("fe_lookup_result_valid", 32'(fe_lookup_result_valid));
      if ($isunknown(axi_arvalid)) report("axi_arvalid", 32'(axi_arvalid));
      if ($isunknown(axi_rready)) report("axi_rready", 32'(axi_rready));
      if ($isunknown(seq_tvalid)) report("seq_tvalid", 32'(seq_tvalid));
      if ($isunknown(seq_tlast)) report("seq_tlast", 32'(seq_tlast));
      if ($isunknown(seq_credit_ready)) report("seq_credit_ready", 32'(seq_credit_ready));
      if (fe_alloc_result_valid === 1'b1 && $isunknown(fe_alloc_result_data[15:13]))
        report("fe_alloc_result_data status", 32'(fe_alloc_result_data[15:13]));
      if (fe_lookup_result_valid === 1'b1 && $isunknown(fe_lookup_result_data[15]))
        report("fe_lookup_result_data hit", 32'(fe_lookup_result_data[15]));
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack", 32'(reg_ack));
    end
  end

  // AXI READ RESPONDER
  // Each accepted read gets arlen + 1 beats of known data, in order.
  int read_ids [$];
  int read_lengths [$];
  int beat = 0;
  int reads = 0;

  always @(posedge clk_core) begin
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_ids.push_back(int'(axi_arid));
      read_lengths.push_back(int'(axi_arlen) + 1);
      reads++;
    end
  end

  always @(negedge clk_core) begin
    if (axi_rvalid && axi_rready === 1'b1) begin
      beat++;
      if (beat == read_lengths[0]) begin
        void'(read_ids.pop_front());
        void'(read_lengths.pop_front());
        beat = 0;
      end
    end
    if (read_ids.size() != 0) begin
      axi_rvalid = 1'b1;
      axi_rid = 6'(read_ids[0]);
      axi_rdata = {8{32'(beat) ^ 32'h5a5a_0000}};
      axi_rresp = 2'b00;
      axi_rlast = (beat == read_lengths[0] - 1);
    end else begin
      axi_rvalid = 1'b0;
      axi_rid = 'x;
      axi_rdata = 'x;
      axi_rresp = 'x;
      axi_rlast = 'x;
    end
  end

  // STREAM CREDITS
  // Each whole sector's slot comes back as a credit after the walk.
  int credits [$];
  int sectors = 0;

  always @(posedge clk_core) begin
    if (seq_tvalid === 1'b1 && seq_tready && seq_tlast === 1'b1) begin
      sectors++;
      if (seq_tuser[11] === 1'b0) credits.push_back(int'(seq_tuser[25:13]));
    end
  end

  // REQUESTS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic allocate(logic [1:0] kind, logic [4:0] unit, logic [5:0] offset, logic [35:0] lba);
    @(negedge clk_core);
    fe_alloc_valid = 1'b1;
    fe_alloc_data = {14'd0, kind, 1'b0, unit, offset, lba};
    do @(posedge clk_core); while (fe_alloc_ready !== 1'b1);
    @(negedge clk_core);
    fe_alloc_valid = 1'b0;
    fe_alloc_data = 'x;
    core_cycles(10);
  endtask

  task automatic lookup(logic [35:0] lba);
    @(negedge clk_core);
    fe_lookup_valid = 1'b1;
    fe_lookup_data = {28'd0, lba};
    do @(posedge clk_core); while (fe_lookup_ready !== 1'b1);
    @(negedge clk_core);
    fe_lookup_valid = 1'b0;
    fe_lookup_data = 'x;
    core_cycles(10);
  endtask

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  task automatic credit(logic [12:0] slot);
    @(negedge clk_core);
    seq_credit_valid = 1'b1;
    seq_credit_slot = slot;
    do @(posedge clk_core); while (seq_credit_ready !== 1'b1);
    @(negedge clk_core);
    seq_credit_valid = 1'b0;
    seq_credit_slot = 'x;
  endtask

  // SEQUENCE
  initial begin
    int waited;
    core_cycles(4);

    // RESET
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    @(posedge clk_core) core_armed = 1'b1;
    @(posedge clk_reg) reg_armed = 1'b1;
    repeat (3) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    core_cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;

    // IDLE
    waited = 0;
    while (fe_alloc_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (fe_alloc_ready !== 1'b1) report("fe_alloc_ready never high", 32'(fe_alloc_ready));
    $display("directory cleared %0d cycles after release", waited);
    core_cycles(IDLE_CYCLES);

    // REQUESTS
    register_access(1'b0, 16'h0000, 'x);
    register_access(1'b1, 16'h0008, 32'h0010_0000);
    register_access(1'b0, 16'h0010, 'x);
    allocate(2'd0, 5'd1, 6'd0, 36'h0_1234_5678);
    lookup(36'h0_1234_5678);
    allocate(2'd0, 5'd1, 6'd1, 36'h0_0abc_def0);
    lookup(36'h0_7777_0000);
    allocate(2'd1, 5'd1, 6'd0, 'x);
    allocate(2'd1, 5'd1, 6'd1, 'x);
    allocate(2'd2, 5'd1, 6'd0, 'x);
    core_cycles(TAIL_CYCLES);
    while (credits.size() != 0) credit(13'(credits.pop_front()));
    core_cycles(100);
    register_access(1'b0, 16'h003c, 'x);

    // SUMMARY
    $display("checked %0d core and %0d register cycles; %0d reads, %0d sectors sent",
             core_checks, reg_checks, reads, sectors);
    if (errors != 0 || core_checks < IDLE_CYCLES) begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
      $error("unknown control outputs");
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 20000);
    $display("XCHECK FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
