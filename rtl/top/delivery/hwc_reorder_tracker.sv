// Reorder tracker: 64 tags in ring order, read beat intake, drops and the read control of the stream.
module hwc_reorder_tracker
  import hwc_pkg::*;
#(
  parameter int CREDITS = 7                                   // output queue entries
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // TAG TAKE
  input  logic                          take_window,
  output logic                          tag_available,
  output logic [TAG_ID_BITS-1:0]        tag_next,
  input  logic                          take_valid,
  input  logic                          take_void,
  input  logic                          take_dropped,
  input  logic [2:0]                    take_read,            // read number within the sector
  input  logic [SLOT_BITS-1:0]          take_slot,
  input  logic                          address_waiting,      // read address not yet taken by the link
  input  logic [TAG_ID_BITS-1:0]        address_tag,
  output logic [6:0]                    tags_in_use,

  // READ DATA PORT
  input  logic                          axi_rvalid,
  input  logic                          axi_rready,
  input  logic [TAG_ID_BITS-1:0]        axi_rid,
  input  logic [1:0]                    axi_rresp,
  output logic                          port_valid,           // a beat in the port register
  output logic                          write_valid,
  output logic [1:0]                    write_bank,
  output logic [7:0]                    write_row,
  output logic                          count_read_unexpected,
  output logic                          count_read_error,

  // DROPS, SLICE s BANK b AT INDEX 2*s+b
  input  logic [7:0]                    drop_in_valid,
  input  logic [7:0][SET_BITS-1:0]      drop_in_set,
  input  logic [7:0][WAY_BITS-1:0]      drop_in_way,
  output logic                          drop_valid,
  output logic [SLOT_BITS-1:0]          drop_slot,
  output logic                          drop_tag_hit,

  // RELEASES
  output logic                          release_possible,     // head tag is a dropped sector's first
  output logic                          release_valid,
  output logic [SLOT_BITS-1:0]          release_slot,
  input  logic                          release_ready,
  output logic                          count_sector_dropped,

  // WRITE BUFFERS
  input  logic [3:0][1:0]               buffer_valid,
  input  logic [3:0][1:0][7:0]          buffer_row,

  // BEAT ISSUE
  output logic                          beat_valid,
  output logic                          beat_read,
  output logic [1:0]                    beat_bank,
  output logic [7:0]                    beat_row,
  output logic [TUSER_BITS-1:0]         beat_user,
  output logic                          beat_last,
  input  logic                          credit_return,

  // DELIVERY ORDER
  input  logic [UNIT_BITS-1:0]          delivery_unit,
  output logic                          unit_delivered
);

  logic clk_gated;
  logic gate_enable;

  // TAG DESCRIPTORS
  logic [TAGS-1:0][SLOT_BITS-1:0]   tag_slot;
  logic [TAGS-1:0][2:0]             tag_read;
  logic [TAGS-1:0]                  tag_void;
  logic [TAGS-1:0]                  tag_dropped;
  logic [TAGS-1:0]                  tag_droppable;    // first tag of a whole sector not yet started
  logic [TAGS-1:0]                  tag_pending;      // read beats still to come
  logic [TAGS-1:0][3:0]             tag_count;        // beats received
  logic [TAGS-1:0]                  tag_error;
  logic [TAGS-1:0][3:0]             tag_error_beat;

  // RING
  logic [6:0]                       head;
  logic [6:0]                       tail;
  logic [TAG_ID_BITS-1:0]           head_tag;
  logic [TAG_ID_BITS-1:0]           tail_tag;
  logic [6:0]                       ring_used;
  logic                             ring_nonempty;

  // READ DATA PORT REGISTER
  logic [TAG_ID_BITS-1:0]           port_id;
  logic                             port_error;       // SLVERR or DECERR
  logic                             intake_expected;
  logic [3:0]                       intake_beat;

  // DROP SEARCH
  logic [SLOT_BITS-1:0]             drop_slot_in;
  logic [TAGS-1:0]                  drop_hits;

  // READ CONTROL
  logic [3:0]                       beat;
  logic                             emitted;          // void beat of the head tag sent
  logic                             skip;             // later tags of a void sector
  logic                             sticky_error;
  logic [3:0]                       credits;
  logic [OFFSET_BITS-1:0]           offset;
  logic                             head_first;
  logic                             head_void;
  logic                             head_discard;
  logic                             head_received;
  logic                             head_buffered;
  logic [1:0]                       read_bank;
  logic [7:0]                       read_row;
  logic                             emit_void;
  logic                             issue_read;
  logic                             free_tag;
  logic                             sector_start;
  logic                             sector_end;
  logic                             beat_error;

  // CLOCK GATE
  assign gate_enable = !rst_n || take_window || ring_nonempty || (axi_rvalid && axi_rready) || port_valid
                       || (|drop_in_valid) || drop_valid || beat_valid || credit_return
                       || count_read_unexpected || count_read_error || count_sector_dropped;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  // RING
  assign head_tag = head[TAG_ID_BITS-1:0];
  assign tail_tag = tail[TAG_ID_BITS-1:0];
  assign ring_used = tail - head;
  assign ring_nonempty = head != tail;
  assign tag_available = ring_used != 7'(TAGS);
  assign tag_next = tail_tag;

  // READ DATA PORT REGISTER
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (axi_rvalid && axi_rready) begin
      port_id <= axi_rid;
      port_error <= axi_rresp[1];
    end
  end

  // BEAT INTAKE
  // A beat is expected only for a tag whose read address the link has taken
  // and whose 16 beats have not all arrived.
  assign intake_expected = port_valid && tag_pending[port_id] && !(address_waiting && address_tag == port_id);
  assign intake_beat = tag_count[port_id];
  assign write_valid = intake_expected;
  assign write_bank = intake_beat[1:0];
  assign write_row = {port_id, intake_beat[3:2]};

  // DROP INPUT REGISTER
  // Drops come from allocations, one a cycle at most, so at most one index is valid.
  always_comb begin
    drop_slot_in = '0;
    for (int i = 0; i < 8; i++) begin
      drop_slot_in = drop_slot_in | ({3'(i), drop_in_set[i], drop_in_way[i]} & {SLOT_BITS{drop_in_valid[i]}});
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= |drop_in_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    drop_slot <= drop_slot_in;
  end

  // DROP SEARCH
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      drop_hits[t] = drop_valid && tag_droppable[t] && tag_slot[t] == drop_slot;
    end
  end

  assign drop_tag_hit = |drop_hits;

  // READ CONTROL
  // The head tag is either the first tag of a void or dropped sector (one
  // void beat, then wait for its reads), a later tag of a dropped sector
  // (wait for its reads, send nothing) or a tag of a whole sector.
  assign head_first = tag_read[head_tag] == 3'd0;
  assign head_void = head_first && (tag_void[head_tag] || tag_dropped[head_tag]);
  assign head_discard = !head_first && skip;
  assign head_received = !tag_pending[head_tag] || tag_count[head_tag] > beat;
  assign read_bank = beat[1:0];
  assign read_row = {head_tag, beat[3:2]};
  assign head_buffered = (buffer_valid[read_bank][0] && buffer_row[read_bank][0] == read_row)
                         || (buffer_valid[read_bank][1] && buffer_row[read_bank][1] == read_row);

  // A sector's first beat waits while a drop is searched, so the drop either
  // finds the sector unstarted or finds it no longer droppable.
  assign emit_void = ring_nonempty && head_void && !emitted && credits != 4'd0
                     && (!tag_dropped[head_tag] || release_ready);
  assign issue_read = ring_nonempty && !head_void && !head_discard && head_received && !head_buffered
                      && credits != 4'd0 && !(head_first && beat == 4'd0 && drop_valid);
  assign free_tag = (ring_nonempty && head_void && (emitted || emit_void) && !tag_pending[head_tag])
                    || (ring_nonempty && head_discard && !tag_pending[head_tag])
                    || (issue_read && beat == 4'd15);

  assign sector_start = issue_read && head_first && beat == 4'd0;
  assign sector_end = emit_void || (issue_read && tag_read[head_tag] == 3'd7 && beat == 4'd15);
  assign beat_error = (sticky_error && !sector_start)
                      || (tag_error[head_tag] && beat >= tag_error_beat[head_tag]);
  assign unit_delivered = sector_end && offset == 6'(UNIT_SECTORS - 1);

  // RELEASE OF A DROPPED SECTOR, WITH ITS VOID BEAT
  assign release_possible = ring_nonempty && tag_dropped[head_tag];
  assign release_valid = emit_void && tag_dropped[head_tag];
  assign release_slot = tag_slot[head_tag];

  // CONTROL REGISTERS
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      tag_pending <= '0;
      tag_droppable <= '0;
      beat <= '0;
      emitted <= 1'b0;
      skip <= 1'b0;
      sticky_error <= 1'b0;
      credits <= 4'(CREDITS);
      offset <= '0;
      beat_valid <= 1'b0;
      beat_read <= 1'b0;
      count_read_unexpected <= 1'b0;
      count_read_error <= 1'b0;
      count_sector_dropped <= 1'b0;
      tags_in_use <= '0;
    end else begin
      tags_in_use <= ring_used;

      // take
      if (take_valid) begin
        tag_pending[tail_tag] <= !take_void;
        tag_droppable[tail_tag] <= !take_void && take_read == 3'd0;
        tail <= tail + 7'd1;
      end

      // intake
      if (intake_expected && intake_beat == 4'd15) begin
        tag_pending[port_id] <= 1'b0;
      end
      count_read_unexpected <= port_valid && !intake_expected;
      count_read_error <= intake_expected && port_error;

      // drop
      for (int t = 0; t < TAGS; t++) begin
        if (drop_hits[t]) begin
          tag_droppable[t] <= 1'b0;
        end
      end
      count_sector_dropped <= release_valid;

      // read control
      if (sector_start) begin
        tag_droppable[head_tag] <= 1'b0;
      end
      if (issue_read) begin
        beat <= beat + 4'd1;
        sticky_error <= beat_error;
      end
      if (free_tag) begin
        head <= head + 7'd1;
        emitted <= 1'b0;
        if (head_first) begin
          skip <= head_void;
        end
      end else if (emit_void) begin
        emitted <= 1'b1;
      end
      if (sector_end) begin
        offset <= (offset == 6'(UNIT_SECTORS - 1)) ? '0 : offset + 6'd1;
      end
      credits <= credits - 4'(emit_void || issue_read) + 4'(credit_return);
      beat_valid <= emit_void || issue_read;
      beat_read <= issue_read;
    end
  end

  // DESCRIPTOR FIELDS
  always_ff @(posedge clk_gated) begin
    if (take_valid) begin
      tag_slot[tail_tag] <= take_slot;
      tag_read[tail_tag] <= take_read;
      tag_void[tail_tag] <= take_void;
      tag_dropped[tail_tag] <= take_dropped;
      tag_count[tail_tag] <= '0;
      tag_error[tail_tag] <= 1'b0;
    end
    if (intake_expected) begin
      tag_count[port_id] <= intake_beat + 4'd1;
      if (port_error && !tag_error[port_id]) begin
        tag_error[port_id] <= 1'b1;
        tag_error_beat[port_id] <= intake_beat;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (drop_hits[t]) begin
        tag_dropped[t] <= 1'b1;
      end
    end
  end

  // BEAT ISSUE REGISTER
  always_ff @(posedge clk_gated) begin
    if (emit_void || issue_read) begin
      beat_bank <= read_bank;
      beat_row <= read_row;
      beat_user <= {tag_slot[head_tag], issue_read && beat_error, emit_void, delivery_unit, offset};
      beat_last <= sector_end;
    end
  end

endmodule
