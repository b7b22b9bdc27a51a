// Fetch scheduler: walks complete units in queue order, issues fetches and the reads of staged slots.
module hwc_fetch_scheduler
  import hwc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // UNIT TABLE
  input  logic                          unit_queue_valid,
  input  logic [UNIT_BITS-1:0]          unit_queue_number,
  input  logic [OFFSET_BITS-1:0]        unit_queue_count,
  output logic                          queue_valid,          // registered copy for the offset table
  output logic [UNIT_BITS-1:0]          queue_unit,
  output logic [OFFSET_BITS-1:0]        queue_count,

  // OFFSET TABLE
  output logic                          read_request,
  output logic [UNIT_BITS-1:0]          read_unit,
  output logic [3:0]                    read_row,
  input  logic                          read_done,
  input  logic [3:0][SLOT_BITS-1:0]     read_slots,

  // REGISTERS
  input  logic                          fetch_enable,
  input  logic [51:0]                   hmb_base,
  output logic                          count_credit_unexpected,

  // FETCH ISSUE
  output logic                          fetch_valid,
  output logic [SLOT_BITS-1:0]          fetch_slot,
  input  logic                          fetch_grant,

  // INTERNAL RESULTS
  input  logic [7:0]                    int_result_valid,
  input  logic [7:0][1:0]               int_result_kind,
  input  logic [7:0][1:0]               int_result_status,

  // DROPS
  input  logic                          drop_valid,           // registered drop under search
  input  logic [SLOT_BITS-1:0]          drop_slot,
  input  logic                          drop_tag_hit,         // the drop matched a sector among the tags

  // TAGS
  output logic                          take_window,          // the walk may take a tag this cycle
  input  logic                          tag_available,
  input  logic [TAG_ID_BITS-1:0]        tag_next,
  output logic                          take_valid,
  output logic                          take_void,
  output logic                          take_dropped,
  output logic [2:0]                    take_read,
  output logic [SLOT_BITS-1:0]          take_slot,

  // AXI4 READ ADDRESS
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [63:0]                   axi_araddr,
  output logic [TAG_ID_BITS-1:0]        axi_arid,

  // DELIVERY ORDER
  input  logic                          unit_delivered,       // last sector of the delivery unit sent
  output logic [UNIT_BITS-1:0]          delivery_unit
);

  // Units in use never exceed UNITS_IN_USE, and a queued unit stays in use
  // until its walk ends, so the queue never holds more.
  localparam int QUEUE_DEPTH = UNITS_IN_USE;

  typedef enum logic [2:0] {
    WALK_UNIT,      // wait for a queued unit
    WALK_OFFSET,    // start the next offset
    WALK_ROW,       // wait for the table row
    WALK_FETCH,     // fetch issue waits for the dispatch and a tracker entry
    WALK_RESULT,    // wait for the fetch result
    WALK_READS,     // issue the sector's eight reads
    WALK_VOID       // take one tag for a void sector
  } walk_state_t;

  logic clk_gated;
  logic gate_enable;

  // UNIT QUEUE
  // Each position carries a lap bit above its index, so that a full queue differs from an empty one.
  logic [QUEUE_DEPTH-1:0][UNIT_BITS-1:0]    queue_units;
  logic [QUEUE_DEPTH-1:0][OFFSET_BITS-1:0]  queue_counts;
  logic [5:0]                               queue_tail;
  logic [5:0]                               queue_walk;
  logic [5:0]                               queue_delivery;
  logic [UNIT_BITS-1:0]                     walk_queue_unit;
  logic [OFFSET_BITS-1:0]                   walk_queue_count;

  // WALK
  walk_state_t              state;
  logic [UNIT_BITS-1:0]     walk_unit;
  logic [OFFSET_BITS-1:0]   walk_count;
  logic [OFFSET_BITS-1:0]   walk_offset;
  logic [2:0]               walk_read;
  logic [SLOT_BITS-1:0]     walk_slot;
  logic                     walk_dropped;
  logic                     walk_drop_match;
  logic                     walk_drop_hit;
  logic                     walk_drop_stop;
  logic                     take_read_tag;
  logic                     take_void_tag;
  logic                     offset_done;
  logic [51:0]              base;             // copy of the base register
  logic [51:0]              sector_base;      // host address of the sector under walk, bits 63:12

  // INTERNAL RESULT REGISTER
  logic [7:0]               result_valid;
  logic [7:0][1:0]          result_kind;
  logic [7:0][1:0]          result_status;
  logic                     fetch_result_valid;
  logic                     fetch_result_staged;
  logic                     credit_not_found;

  // TRACKER RESERVATION PER SLICE
  logic [SLICES-1:0][7:0]   reserved;
  logic [SLICES-1:0][1:0]   returned;
  logic [1:0]               fetch_slice;

  function automatic logic [5:0] queue_step(input logic [5:0] position);
    queue_step = (position[4:0] == 5'(QUEUE_DEPTH - 1)) ? {!position[5], 5'd0} : position + 6'd1;
  endfunction

  // CLOCK GATE
  // Units not yet delivered keep the clock, which covers the delivery's pop.
  assign gate_enable = !rst_n || unit_queue_valid || queue_valid || state != WALK_UNIT
                       || queue_delivery != queue_tail || axi_arvalid
                       || (|int_result_valid) || (|result_valid) || count_credit_unexpected;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  // UNIT QUEUE INPUT REGISTER
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= unit_queue_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    queue_unit <= unit_queue_number;
    queue_count <= unit_queue_count;
  end

  // UNIT QUEUE
  // The walk and the delivery read the queue at their own positions. An
  // entry is reused only after its unit's last sector has left delivery.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_delivery <= '0;
    end else begin
      if (queue_valid) begin
        queue_tail <= queue_step(queue_tail);
      end
      if (unit_delivered) begin
        queue_delivery <= queue_step(queue_delivery);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (queue_valid) begin
      queue_units[queue_tail[4:0]] <= queue_unit;
      queue_counts[queue_tail[4:0]] <= queue_count;
    end
  end

  // QUEUE READS
  // The positions wrap before QUEUE_DEPTH, so the last entry stands in past the end, where a
  // plain index would give x.
  always_comb begin
    delivery_unit = queue_units[QUEUE_DEPTH-1];
    walk_queue_unit = queue_units[QUEUE_DEPTH-1];
    walk_queue_count = queue_counts[QUEUE_DEPTH-1];
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (queue_delivery[4:0] == 5'(i)) begin
        delivery_unit = queue_units[i];
      end
      if (queue_walk[4:0] == 5'(i)) begin
        walk_queue_unit = queue_units[i];
        walk_queue_count = queue_counts[i];
      end
    end
  end

  // INTERNAL RESULT REGISTER
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= int_result_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    result_kind <= int_result_kind;
    result_status <= int_result_status;
  end

  // Only one fetch is outstanding, so at most one fetch result is valid.
  always_comb begin
    fetch_result_valid = 1'b0;
    fetch_result_staged = 1'b0;
    credit_not_found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      fetch_result_valid = fetch_result_valid || (result_valid[i] && result_kind[i] == INT_FETCH);
      fetch_result_staged = fetch_result_staged || (result_valid[i] && result_kind[i] == INT_FETCH && result_status[i] == INT_DONE_STAGED);
      credit_not_found = credit_not_found || (result_valid[i] && result_kind[i] == INT_CREDIT && result_status[i] == INT_NOT_FOUND);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      count_credit_unexpected <= 1'b0;
    end else begin
      count_credit_unexpected <= credit_not_found;
    end
  end

  // TRACKER RESERVATION
  // An entry is reserved when the fetch issue is granted and returned by a
  // fetch that finds no staged slot or by a credit or release that frees one.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      returned[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (result_valid[2*s+b]
            && ((result_kind[2*s+b] == INT_FETCH && result_status[2*s+b] != INT_DONE_STAGED)
                || (result_kind[2*s+b] != INT_FETCH && result_status[2*s+b] == INT_DONE_FREED))) begin
          returned[s] = returned[s] + 2'd1;
        end
      end
    end
  end

  assign fetch_slice = walk_slot[SLOT_BITS-1 -: 2];

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        reserved[s] <= reserved[s] + 8'(fetch_grant && fetch_slice == 2'(s)) - 8'(returned[s]);
      end
    end
  end

  // FETCH ISSUE
  assign fetch_valid = state == WALK_FETCH && reserved[fetch_slice] < 8'(TRACKER_ENTRIES);
  assign fetch_slot = walk_slot;

  // DROPS MET BY THE WALK
  // A drop of the sector under fetch, or of one staged but with no tag yet,
  // turns it into one void tag marked dropped. Once its first tag is out the
  // tracker finds the drop, and the walk only stops issuing its reads.
  // The tracker's search result comes late in the cycle, so the walk takes
  // no tag while a drop names its slot and stops in the next cycle.
  assign walk_drop_match = drop_valid && drop_slot == walk_slot;
  assign walk_drop_hit = walk_drop_match && (state == WALK_RESULT || (state == WALK_READS && walk_read == 3'd0));

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      walk_drop_stop <= 1'b0;
    end else begin
      walk_drop_stop <= walk_drop_match && drop_tag_hit && state == WALK_READS && walk_read != 3'd0;
    end
  end

  // TAG TAKE
  assign take_window = state == WALK_READS || state == WALK_VOID;
  assign take_read_tag = state == WALK_READS && tag_available && !axi_arvalid && !walk_drop_match && !walk_drop_stop;
  assign take_void_tag = state == WALK_VOID && tag_available;
  assign take_valid = take_read_tag || take_void_tag;
  assign take_void = state == WALK_VOID;
  assign take_dropped = walk_dropped;
  assign take_read = walk_read;
  assign take_slot = walk_slot;

  assign offset_done = take_void_tag || (take_read_tag && walk_read == 3'd7) || walk_drop_stop;

  // WALK
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      state <= WALK_UNIT;
      queue_walk <= '0;
      read_request <= 1'b0;
    end else begin
      read_request <= 1'b0;
      unique case (state)
        WALK_UNIT: begin
          if (queue_walk != queue_tail) begin
            state <= WALK_OFFSET;
          end
        end
        WALK_OFFSET: begin
          if (fetch_enable) begin
            if (walk_offset >= walk_count) begin
              state <= WALK_VOID;
            end else if (walk_offset[1:0] == 2'd0) begin
              read_request <= 1'b1;
              state <= WALK_ROW;
            end else begin
              state <= WALK_FETCH;
            end
          end
        end
        WALK_ROW: begin
          if (read_done) begin
            state <= WALK_FETCH;
          end
        end
        WALK_FETCH: begin
          if (fetch_grant) begin
            state <= WALK_RESULT;
          end
        end
        WALK_RESULT: begin
          if (fetch_result_valid) begin
            if (fetch_result_staged && !walk_dropped && !walk_drop_hit) begin
              state <= WALK_READS;
            end else begin
              state <= WALK_VOID;
            end
          end
        end
        WALK_READS: begin
          if (walk_drop_hit) begin
            state <= WALK_VOID;
          end
        end
        default: begin
        end
      endcase
      if (offset_done) begin
        if (walk_offset == 6'(UNIT_SECTORS - 1)) begin
          queue_walk <= queue_step(queue_walk);
          state <= WALK_UNIT;
        end else begin
          state <= WALK_OFFSET;
        end
      end
    end
  end

  // WALK POSITION
  always_ff @(posedge clk_gated) begin
    if (state == WALK_UNIT) begin
      walk_unit <= walk_queue_unit;
      walk_count <= walk_queue_count;
      walk_offset <= '0;
    end else if (offset_done) begin
      walk_offset <= walk_offset + 6'd1;
    end
  end

  // SECTOR UNDER WALK
  always_ff @(posedge clk_gated) begin
    if (state == WALK_OFFSET) begin
      walk_slot <= '0;
      walk_read <= '0;
      walk_dropped <= 1'b0;
    end
    if (state == WALK_ROW && read_done) begin
      walk_slot <= read_slots[0];
    end
    if (state == WALK_OFFSET && walk_offset[1:0] != 2'd0 && walk_offset < walk_count) begin
      walk_slot <= read_slots[walk_offset[1:0]];
    end
    if (walk_drop_hit) begin
      walk_dropped <= 1'b1;
    end
    if (state == WALK_RESULT && fetch_result_valid && !fetch_result_staged) begin
      walk_dropped <= 1'b0;
    end
    if (take_read_tag) begin
      walk_read <= walk_read + 3'd1;
    end
  end

  assign read_unit = walk_unit;
  assign read_row = walk_offset[5:2];

  // AXI4 READ ADDRESS REGISTER
  // A read is loaded only into an empty register, which keeps axi_arready off
  // the tag take; eight reads in 16 cycles are far ahead of the sector's 128 beats.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else begin
      if (take_read_tag) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  // SECTOR BASE
  // The base register is copied while the fetch issue waits and the sum is taken while the fetch
  // result is awaited, so all eight reads of a sector use the base in force at its fetch grant.
  always_ff @(posedge clk_gated) begin
    if (state == WALK_FETCH) begin
      base <= hmb_base;
    end
    if (state == WALK_RESULT) begin
      sector_base <= base + 52'(walk_slot);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take_read_tag) begin
      axi_araddr[63:9] <= {sector_base, walk_read};
      axi_arid <= tag_next;
    end
  end

  assign axi_araddr[8:0] = '0;

`ifndef SYNTHESIS
  logic assertions_armed;
  initial assertions_armed = 1'b0;
  always @(posedge clk_core) if (!rst_n) assertions_armed <= 1'b1;

  // INVARIANTS
  // A unit is queued only while its number is free, so a full queue never takes another.
  queue_never_overfills: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    queue_valid |-> !(queue_tail[4:0] == queue_delivery[4:0] && queue_tail[5] != queue_delivery[5]));
`endif

endmodule
