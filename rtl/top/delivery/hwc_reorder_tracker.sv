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
  logic clk_port;

  // TAG DESCRIPTORS
  typedef struct packed {
    logic [SLOT_BITS-1:0]           slot;
    logic [2:0]                     read;
    logic                           void_sector;
    logic                           dropped;
    logic                           pending;          // read beats still to come
    logic [3:0]                     count;            // beats received
    logic                           error;
    logic [3:0]                     error_beat;
  } descriptor_t;

  descriptor_t [TAGS-1:0]           descriptor;
  descriptor_t [TAGS-1:0]           descriptor_next;
  logic [TAGS-1:0]                  tag_droppable;    // first tag of a whole sector not yet started

  // HEAD DESCRIPTOR, A COPY OF THE HEAD TAG'S
  descriptor_t                      head_entry;
  descriptor_t                      head_stay;
  descriptor_t                      head_advance;
  descriptor_t                      following_entry;
  logic                             drop_at_head;
  logic                             drop_at_following;

  // RING
  logic [6:0]                       head;
  logic [6:0]                       tail;
  logic [TAG_ID_BITS-1:0]           head_tag;
  logic [TAG_ID_BITS-1:0]           head_following;   // head tag plus one, kept as a register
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

  // CLOCK GATES
  // Only the port register's own gate sees the pin's valid; the tracker's gate opens on the
  // registered beat.
  hwc_clock_gate u_port_gate (
    .clk       (clk_core),
    .enable    (axi_rvalid || port_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_port)
  );

  assign gate_enable = !rst_n || take_window || ring_nonempty || port_valid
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
  // ID and response are taken with or without a transfer, since they count only with port_valid.
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk_port) begin
    port_id <= axi_rid;
    port_error <= axi_rresp[1];
  end

  // BEAT INTAKE
  // A beat is expected only for a tag whose read address the link has taken
  // and whose 16 beats have not all arrived.
  assign intake_expected = port_valid && descriptor[port_id].pending && !(address_waiting && address_tag == port_id);
  assign intake_beat = descriptor[port_id].count;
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
      drop_hits[t] = drop_valid && tag_droppable[t] && descriptor[t].slot == drop_slot;
    end
  end

  assign drop_tag_hit = |drop_hits;

  // READ CONTROL
  // The head tag is either the first tag of a void or dropped sector (one
  // void beat, then wait for its reads), a later tag of a dropped sector
  // (wait for its reads, send nothing) or a tag of a whole sector. Its
  // fields come from the head descriptor register, so no tag mux lies
  // between the head pointer and the issue decision.
  assign head_first = head_entry.read == 3'd0;
  assign head_void = head_first && (head_entry.void_sector || head_entry.dropped);
  assign head_discard = !head_first && skip;
  assign head_received = !head_entry.pending || head_entry.count > beat;
  assign read_bank = beat[1:0];
  assign read_row = {head_tag, beat[3:2]};
  assign head_buffered = (buffer_valid[read_bank][0] && buffer_row[read_bank][0] == read_row)
                         || (buffer_valid[read_bank][1] && buffer_row[read_bank][1] == read_row);

  // A sector's first beat waits while a drop is searched, so the drop either
  // finds the sector unstarted or finds it no longer droppable.
  assign emit_void = ring_nonempty && head_void && !emitted && credits != 4'd0
                     && (!head_entry.dropped || release_ready);
  assign issue_read = ring_nonempty && !head_void && !head_discard && head_received && !head_buffered
                      && credits != 4'd0 && !(head_first && beat == 4'd0 && drop_valid);
  assign free_tag = (ring_nonempty && head_void && (emitted || emit_void) && !head_entry.pending)
                    || (ring_nonempty && head_discard && !head_entry.pending)
                    || (issue_read && beat == 4'd15);

  assign sector_start = issue_read && head_first && beat == 4'd0;
  assign sector_end = emit_void || (issue_read && head_entry.read == 3'd7 && beat == 4'd15);
  assign beat_error = (sticky_error && !sector_start)
                      || (head_entry.error && beat >= head_entry.error_beat);
  assign unit_delivered = sector_end && offset == 6'(UNIT_SECTORS - 1);

  // RELEASE OF A DROPPED SECTOR, WITH ITS VOID BEAT
  assign release_possible = ring_nonempty && head_entry.dropped;
  assign release_valid = emit_void && head_entry.dropped;
  assign release_slot = head_entry.slot;

  // CONTROL REGISTERS
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      head <= '0;
      head_following <= 6'd1;
      tail <= '0;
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
        tag_droppable[tail_tag] <= !take_void && take_read == 3'd0;
        tail <= tail + 7'd1;
      end

      // intake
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
        head_following <= head_following + 6'd1;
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

  // DESCRIPTOR UPDATE
  // One function gives the next value of a tag's descriptor, for the tags
  // themselves and for the head descriptor register.
  function automatic descriptor_t descriptor_update(input descriptor_t current, input logic take_here,
                                                    input logic intake_here, input logic drop_here);
    descriptor_update = current;
    if (take_here) begin
      descriptor_update.slot = take_slot;
      descriptor_update.read = take_read;
      descriptor_update.void_sector = take_void;
      descriptor_update.dropped = take_dropped;
      descriptor_update.pending = !take_void;
      descriptor_update.count = '0;
      descriptor_update.error = 1'b0;
    end
    if (intake_here) begin
      descriptor_update.count = intake_beat + 4'd1;
      if (intake_beat == 4'd15) begin
        descriptor_update.pending = 1'b0;
      end
      if (port_error && !current.error) begin
        descriptor_update.error = 1'b1;
        descriptor_update.error_beat = intake_beat;
      end
    end
    if (drop_here) begin
      descriptor_update.dropped = 1'b1;
    end
  endfunction

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      descriptor_next[t] = descriptor_update(descriptor[t], take_valid && tail_tag == 6'(t),
                                             intake_expected && port_id == 6'(t), drop_hits[t]);
    end
  end

  // Only the pending bits need a reset, because a beat with an ID that is
  // not outstanding must find its tag idle.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        descriptor[t].pending <= 1'b0;
      end
    end else begin
      descriptor <= descriptor_next;
    end
  end

  // HEAD DESCRIPTOR REGISTER
  // It holds the head tag's descriptor, or loads the following tag's when
  // the head moves on. Updates of this cycle are applied after the tag mux,
  // by comparing registered tag numbers, so the drop search and the tag take
  // reach the register through no 64-way mux.
  assign following_entry = descriptor[head_following];
  assign drop_at_head = drop_valid && tag_droppable[head_tag] && head_entry.slot == drop_slot;
  assign drop_at_following = drop_valid && tag_droppable[head_following] && following_entry.slot == drop_slot;

  // always_comb, because the function reads the take and intake fields
  always_comb begin
    head_stay = descriptor_update(head_entry, take_valid && tail_tag == head_tag,
                                  intake_expected && port_id == head_tag, drop_at_head);
    head_advance = descriptor_update(following_entry, take_valid && tail_tag == head_following,
                                     intake_expected && port_id == head_following, drop_at_following);
  end

  always_ff @(posedge clk_gated) begin
    if (free_tag) begin
      head_entry <= head_advance;
    end else begin
      head_entry <= head_stay;
    end
  end

  // BEAT ISSUE REGISTER
  always_ff @(posedge clk_gated) begin
    if (emit_void || issue_read) begin
      beat_bank <= read_bank;
      beat_row <= read_row;
      beat_user <= {head_entry.slot, issue_read && beat_error, emit_void, delivery_unit, offset};
      beat_last <= sector_end;
    end
  end

endmodule
