// Offset table: the slot of every allocated offset, assembled into whole rows before each write.
module hwc_offset_table
  import hwc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // ALLOCATIONS PLACED, SLICE s BANK b AT INDEX 2*s+b
  input  logic [7:0]                    alloc_done_valid,
  input  logic [7:0][SET_BITS-1:0]      alloc_done_set,
  input  logic [7:0][WAY_BITS-1:0]      alloc_done_way,
  input  logic [7:0][10:0]              alloc_done_context,   // {unit, offset}

  // UNIT EVENTS
  input  logic                          queue_valid,          // unit complete, registered
  input  logic [UNIT_BITS-1:0]          queue_unit,
  input  logic [OFFSET_BITS-1:0]        queue_count,
  input  logic                          free_valid,           // unit walk ended
  input  logic [UNIT_BITS-1:0]          free_unit,
  output logic                          write_headroom,

  // ROW READS
  input  logic                          read_request,         // one pulse a row
  input  logic [UNIT_BITS-1:0]          read_unit,
  input  logic [3:0]                    read_row,
  output logic                          read_done,            // pulse, read_slots valid until the next read
  output logic [3:0][SLOT_BITS-1:0]     read_slots
);

  localparam int BLOCKS        = UNITS_IN_USE;
  localparam int ROWS_PER_UNIT = UNIT_SECTORS / 4;

  // An allocation that completes a row or a queued unit adds one entry. An
  // allocation reaches the table 7 edges after acceptance (slice output on
  // edge 5, intake on edge 6, input register on edge 7), and the headroom and
  // fe_alloc_ready are registered, so at most 9 requests are in flight when
  // the headroom falls. The queue drains one row a cycle because reads wait
  // for it, so 9 entries of headroom and two for the rows in the assembly path
  // are enough. The ready still falls above two queued rows.
  localparam int QUEUE_DEPTH    = 11;
  localparam int QUEUE_HEADROOM = 9;

  logic clk_gated;
  logic gate_enable;

  // ALLOCATION INTAKE, BY EACH SLICE'S NORTH EDGE
  logic [7:0]               intake_valid;
  logic [7:0][SET_BITS-1:0] intake_set;
  logic [7:0][WAY_BITS-1:0] intake_way;
  logic [7:0][10:0]         intake_context;

  // ALLOCATION INPUT REGISTER
  logic                     alloc_valid;
  logic [SLOT_BITS-1:0]     alloc_slot;
  logic [UNIT_BITS-1:0]     alloc_unit;
  logic [OFFSET_BITS-1:0]   alloc_offset;
  logic [SLOT_BITS-1:0]     alloc_slot_in;
  logic [10:0]              alloc_context_in;

  // UNIT TO BLOCK MAP
  logic [UNIT_NUMBERS-1:0]                map_valid;
  logic [UNIT_NUMBERS-1:0][4:0]           map_block;
  logic [BLOCKS-1:0]                      block_free;
  logic [4:0]                             first_free;
  logic [4:0]                             alloc_block;
  logic [4:0]                             queue_block;

  // ROW ASSEMBLY, FIRST THREE ENTRIES OF THE OPEN ROW
  logic [BLOCKS-1:0][2:0][SLOT_BITS-1:0]  assembly;
  logic [2:0][SLOT_BITS-1:0]              alloc_assembly;
  logic [2:0][SLOT_BITS-1:0]              queue_assembly;

  // WRITE QUEUE
  logic [QUEUE_DEPTH-1:0][7:0]            queue_address;
  logic [QUEUE_DEPTH-1:0][3:0][SLOT_BITS-1:0] queue_data;
  logic [3:0]                             queue_write;
  logic [3:0]                             queue_read;
  logic [3:0]                             queue_used;
  logic [3:0]                             queue_used_next;
  logic                                   push_row;
  logic                                   push_flush;
  logic [3:0]                             flush_position;
  logic [7:0]                             row_address;
  logic [7:0]                             flush_address;
  logic [3:0][SLOT_BITS-1:0]              row_data;
  logic [3:0][SLOT_BITS-1:0]              flush_data;
  logic [7:0]                             head_address;
  logic [3:0][SLOT_BITS-1:0]              head_data;
  logic                                   pop;

  // RAM PORT
  logic                     read_pending;
  logic [7:0]               read_address;
  logic                     read_issue;
  logic                     read_issued;
  logic                     ram_enable;
  logic                     ram_write;
  logic [7:0]               ram_address;
  logic [63:0]              ram_write_data;
  logic [63:0]              ram_read_data;

  function automatic logic [3:0] queue_step(input logic [3:0] position);
    queue_step = (position == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : position + 4'd1;
  endfunction

  function automatic logic [7:0] block_row(input logic [4:0] block, input logic [3:0] row);
    block_row = 8'(block) * 8'(ROWS_PER_UNIT) + 8'(row);
  endfunction

  // CLOCK GATE
  assign gate_enable = !rst_n || (|intake_valid) || alloc_valid || queue_valid || free_valid
                       || (queue_used != 4'd0) || read_request || read_pending || read_issued || read_done;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  // ALLOCATION INTAKE
  // The east slice's outputs cross about 600 um of the band, so each slice's
  // allocations are registered where they enter it, one group and gate per
  // slice. The table still has them before the unit can be queued: a commit
  // or seal that completes the unit follows the allocation's result (edge 6),
  // so the unit reaches the queue on edge 9 at the earliest.
  for (genvar s = 0; s < SLICES; s++) begin : g_intake
    logic                     clk_intake;
    logic [1:0]               valid;
    logic [1:0][SET_BITS-1:0] set;
    logic [1:0][WAY_BITS-1:0] way;
    logic [1:0][10:0]         position;       // {unit, offset}

    hwc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (!rst_n || (|alloc_done_valid[2*s +: 2]) || (|valid)),
      .test_mode (test_mode),
      .gated_clk (clk_intake)
    );

    always_ff @(posedge clk_intake) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= alloc_done_valid[2*s +: 2];
      end
    end

    // set, way and position count only with their valid bit
    always_ff @(posedge clk_intake) begin
      set <= alloc_done_set[2*s +: 2];
      way <= alloc_done_way[2*s +: 2];
      position <= alloc_done_context[2*s +: 2];
    end

    assign intake_valid[2*s +: 2] = valid;
    assign intake_set[2*s +: 2] = set;
    assign intake_way[2*s +: 2] = way;
    assign intake_context[2*s +: 2] = position;
  end

  // ALLOCATION MERGE
  // The allocation port takes one request a cycle and every slice answers
  // after the same latency, so at most one index is valid in a cycle.
  always_comb begin
    alloc_slot_in = '0;
    alloc_context_in = '0;
    for (int i = 0; i < 8; i++) begin
      alloc_slot_in = alloc_slot_in | ({3'(i), intake_set[i], intake_way[i]} & {SLOT_BITS{intake_valid[i]}});
      alloc_context_in = alloc_context_in | (intake_context[i] & {11{intake_valid[i]}});
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= |intake_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    alloc_slot <= alloc_slot_in;
    alloc_unit <= alloc_context_in[10:6];
    alloc_offset <= alloc_context_in[5:0];
  end

  // FIRST FREE BLOCK
  always_comb begin
    first_free = '0;
    for (int k = BLOCKS - 1; k >= 0; k--) begin
      if (block_free[k]) begin
        first_free = 5'(k);
      end
    end
  end

  assign alloc_block = (alloc_offset == '0) ? first_free : map_block[alloc_unit];
  assign queue_block = map_block[queue_unit];

  // BLOCK MAP
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      map_valid <= '0;
      block_free <= '1;
    end else begin
      if (free_valid && map_valid[free_unit]) begin
        map_valid[free_unit] <= 1'b0;
        block_free[map_block[free_unit]] <= 1'b1;
      end
      if (alloc_valid && alloc_offset == '0) begin
        map_valid[alloc_unit] <= 1'b1;
        block_free[first_free] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (alloc_valid && alloc_offset == '0) begin
      map_block[alloc_unit] <= first_free;
    end
  end

  // ROW ASSEMBLY
  always_ff @(posedge clk_gated) begin
    if (alloc_valid && alloc_offset[1:0] != 2'd3) begin
      assembly[alloc_block][alloc_offset[1:0]] <= alloc_slot;
    end
  end

  // BLOCK READS
  // Units in use map to blocks below BLOCKS, so a block number past the end takes the last
  // block. A plain index would read past the end, which the equivalence checker takes as x.
  always_comb begin
    alloc_assembly = assembly[BLOCKS-1];
    queue_assembly = assembly[BLOCKS-1];
    for (int k = 0; k < BLOCKS - 1; k++) begin
      if (alloc_block == 5'(k)) begin
        alloc_assembly = assembly[k];
      end
      if (queue_block == 5'(k)) begin
        queue_assembly = assembly[k];
      end
    end
  end

  // ROWS TO WRITE
  // A fourth entry completes its row. A queued unit whose count is not a
  // multiple of four writes its open row; entries past the count are never read.
  assign push_row = alloc_valid && alloc_offset[1:0] == 2'd3;
  assign row_address = block_row(alloc_block, alloc_offset[5:2]);
  assign row_data = {alloc_slot, alloc_assembly};

  assign push_flush = queue_valid && queue_count[1:0] != 2'd0;
  assign flush_address = block_row(queue_block, queue_count[5:2]);
  assign flush_data = {{SLOT_BITS{1'b0}}, queue_assembly};

  // WRITE QUEUE
  assign pop = queue_used != 4'd0;
  assign flush_position = push_row ? queue_step(queue_write) : queue_write;
  assign queue_used_next = queue_used + 4'(push_row) + 4'(push_flush) - 4'(pop);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
      write_headroom <= 1'b1;
    end else begin
      if (push_row && push_flush) begin
        queue_write <= queue_step(queue_step(queue_write));
      end else if (push_row || push_flush) begin
        queue_write <= queue_step(queue_write);
      end
      if (pop) begin
        queue_read <= queue_step(queue_read);
      end
      queue_used <= queue_used_next;
      write_headroom <= queue_used_next <= 4'(QUEUE_DEPTH - QUEUE_HEADROOM);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (push_row) begin
      queue_address[queue_write] <= row_address;
      queue_data[queue_write] <= row_data;
    end
    if (push_flush) begin
      queue_address[flush_position] <= flush_address;
      queue_data[flush_position] <= flush_data;
    end
  end

  // ROW READ
  // A read waits while rows are queued, so it always sees a queued unit's
  // last row, which enters the queue with the unit.
  assign read_issue = read_pending && !pop;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_issued <= read_issue;
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (read_request) begin
      read_address <= block_row(map_block[read_unit], read_row);
    end
  end

  // SRAM output registered
  always_ff @(posedge clk_gated) begin
    if (read_issued) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_slots[lane] <= ram_read_data[16*lane +: SLOT_BITS];
      end
    end
  end

  // QUEUE HEAD
  // The read position wraps before QUEUE_DEPTH, so the last entry stands in past the end,
  // where a plain index would give x.
  always_comb begin
    head_address = queue_address[QUEUE_DEPTH-1];
    head_data = queue_data[QUEUE_DEPTH-1];
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (queue_read == 4'(i)) begin
        head_address = queue_address[i];
        head_data = queue_data[i];
      end
    end
  end

  // OFFSET RAM
  assign ram_enable = pop || read_issue;
  assign ram_write = pop;
  assign ram_address = pop ? head_address : read_address;

  always_comb begin
    ram_write_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      ram_write_data[16*lane +: SLOT_BITS] = head_data[lane];
    end
  end

  hwc_offset_ram u_ram (
    .clk        (clk_gated),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

`ifndef SYNTHESIS
  // The assertions below start once the reset has acted: a start from any state, such as a
  // gate-level run from all ones, is judged only after its reset.
  logic assertions_armed;
  initial assertions_armed = 1'b0;
  always @(posedge clk_core or negedge rst_n) if (!rst_n) assertions_armed <= 1'b1;

  // The write queue never overflows.
  queue_within_depth: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    queue_used <= 4'(QUEUE_DEPTH));
`endif

endmodule
