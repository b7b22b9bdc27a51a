// Stream output: mid-band stage, output queue, and pin register with a skid entry for the sequencer stream.
module hwc_stream_output
  import hwc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 7
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // FROM THE BANK MUX STAGE
  input  logic                          in_valid,
  input  logic [BEAT_BITS-1:0]          in_data,
  input  logic [TUSER_BITS-1:0]         in_user,
  input  logic                          in_last,

  // STREAM
  output logic                          seq_tvalid,
  input  logic                          seq_tready,
  output logic [BEAT_BITS-1:0]          seq_tdata,
  output logic [TUSER_BITS-1:0]         seq_tuser,
  output logic                          seq_tlast,

  // CREDITS TO THE READ CONTROL
  output logic                          credit_return,

  // EVENTS
  output logic                          unit_free_valid,
  output logic [UNIT_BITS-1:0]          unit_free_number,
  output logic                          count_sector_sent
);

  localparam int ENTRY_BITS = BEAT_BITS + TUSER_BITS + 1;

  logic clk_gated;
  logic gate_enable;
  logic clk_middle;
  logic clk_skid;
  logic pins_enable;
  logic clk_sideband;

  // MID-BAND STAGE
  logic                                 middle_valid;
  logic [ENTRY_BITS-1:0]                middle_entry;

  // OUTPUT QUEUE
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]               queue_clk;
  logic [2:0]                           queue_write;
  logic [2:0]                           queue_read;
  logic [3:0]                           queue_used;
  logic [ENTRY_BITS-1:0]                head_entry;
  logic                                 load;

  // OUTPUT STAGE, PIN REGISTER AND SKID ENTRY
  logic                                 skid_valid;
  logic [ENTRY_BITS-1:0]                skid_entry;
  logic [ENTRY_BITS-1:0]                stage_entry;
  logic                                 advance;
  logic                                 refill;           // a beat is ready for the pin register
  logic                                 taken;
  logic                                 pins_unit_end;    // last beat of a unit's last sector

  function automatic logic [2:0] queue_step(input logic [2:0] position);
    queue_step = (position == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : position + 3'd1;
  endfunction

  // CLOCK GATES
  // seq_tready reaches only the pin register's gates; every other gate opens on registered terms.
  assign gate_enable = !rst_n || in_valid || middle_valid || queue_used != 4'd0 || seq_tvalid
                       || credit_return || unit_free_valid || count_sector_sent;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  hwc_clock_gate u_middle_gate (
    .clk       (clk_core),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (clk_middle)
  );

  hwc_clock_gate u_skid_gate (
    .clk       (clk_core),
    .enable    (load && seq_tvalid),
    .test_mode (test_mode),
    .gated_clk (clk_skid)
  );

  // MID-BAND STAGE
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_middle) begin
    middle_entry <= {in_last, in_user, in_data};
  end

  // OUTPUT QUEUE
  // The read control holds one credit per entry, so a beat from the
  // mid-band stage always finds room.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    hwc_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (middle_valid && queue_write == 3'(e)),
      .test_mode (test_mode),
      .gated_clk (queue_clk[e])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge queue_clk[e]) begin
      entry <= middle_entry;
    end

    assign queue_entry[e] = entry;
  end

  // The read position wraps before QUEUE_DEPTH, so the last entry stands in past the end,
  // where a plain index would give x.
  always_comb begin
    head_entry = queue_entry[QUEUE_DEPTH-1];
    for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
      if (queue_read == 3'(e)) begin
        head_entry = queue_entry[e];
      end
    end
  end

  // OUTPUT STAGE
  // The queue side does not see seq_tready: a beat leaves the queue whenever the pin register
  // or the skid entry is free, and the skid entry takes it if the pin register's beat is not
  // taken on that edge. seq_tready itself only advances the pin register and the valid bits,
  // so one beat a cycle flows while it stays high.
  assign load = !(seq_tvalid && skid_valid) && queue_used != 4'd0;
  assign advance = !seq_tvalid || seq_tready;
  assign refill = skid_valid || load;
  assign taken = seq_tvalid && seq_tready;
  assign stage_entry = skid_valid ? skid_entry : head_entry;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
      seq_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      credit_return <= 1'b0;
      unit_free_valid <= 1'b0;
      count_sector_sent <= 1'b0;
    end else begin
      if (middle_valid) begin
        queue_write <= queue_step(queue_write);
      end
      if (load) begin
        queue_read <= queue_step(queue_read);
      end
      queue_used <= queue_used + 4'(middle_valid) - 4'(load);
      if (advance) begin
        seq_tvalid <= skid_valid || load;
      end
      skid_valid <= !advance && (skid_valid || load);
      credit_return <= load;
      unit_free_valid <= taken && pins_unit_end;
      count_sector_sent <= taken && seq_tlast;
    end
  end

  // The number counts only beside unit_free_valid, which follows the beat's take.
  always_ff @(posedge clk_gated) begin
    unit_free_number <= seq_tuser[OFFSET_BITS +: UNIT_BITS];
  end

  always_ff @(posedge clk_skid) begin
    skid_entry <= head_entry;
  end

  // PIN REGISTER
  // seq_tready drives the enables of nine gates, one per group of about 32 flops, and no
  // select of the 284 flops: each gate then sits one buffer above its flops and the pin needs
  // no fan-out tree inside its budget.
  assign pins_enable = (advance && refill) || !rst_n;

  hwc_clock_gate u_sideband_gate (
    .clk       (clk_core),
    .enable    (pins_enable),
    .test_mode (test_mode),
    .gated_clk (clk_sideband)
  );

  always_ff @(posedge clk_sideband) begin
    if (!rst_n) begin
      seq_tuser <= '0;
      seq_tlast <= 1'b0;
    end else begin
      seq_tuser <= stage_entry[BEAT_BITS +: TUSER_BITS];
      seq_tlast <= stage_entry[ENTRY_BITS-1];
    end
  end

  always_ff @(posedge clk_sideband) begin
    pins_unit_end <= stage_entry[ENTRY_BITS-1]
                     && stage_entry[BEAT_BITS +: OFFSET_BITS] == 6'(UNIT_SECTORS - 1);
  end

  for (genvar g = 0; g < BEAT_BITS / 32; g++) begin : g_pins
    logic        clk_pins;
    logic [31:0] data;

    hwc_clock_gate u_pins_gate (
      .clk       (clk_core),
      .enable    (pins_enable),
      .test_mode (test_mode),
      .gated_clk (clk_pins)
    );

    always_ff @(posedge clk_pins) begin
      data <= stage_entry[32*g +: 32];
    end

    assign seq_tdata[32*g +: 32] = data;
  end

`ifndef SYNTHESIS
  // The assertions below start once the reset has acted: a start from any state, such as a
  // gate-level run from all ones, is judged only after its reset.
  logic assertions_armed;
  initial assertions_armed = 1'b0;
  always @(posedge clk_core or negedge rst_n) if (!rst_n) assertions_armed <= 1'b1;

  // The output stage holds two beats at most, and the queue never overflows.
  skid_only_behind_pins: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    skid_valid |-> seq_tvalid);
  queue_within_depth: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    queue_used <= 4'(QUEUE_DEPTH));
`endif

endmodule
