// Credit intake: pin registers and a small queue of program credits from the sequencers.
module hwc_credit_intake
  import hwc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          ready,

  // CREDIT PORT
  input  logic                          seq_credit_valid,
  output logic                          seq_credit_ready,
  input  logic [SLOT_BITS-1:0]          seq_credit_slot,

  // TO THE INTERNAL REQUEST ARBITER
  output logic                          credit_valid,
  output logic [SLOT_BITS-1:0]          credit_slot,
  input  logic                          credit_grant
);

  localparam int QUEUE_DEPTH = 4;

  logic clk_port;
  logic port_enable;
  logic clk_gated;
  logic gate_enable;

  // PORT REGISTER
  logic                                 port_valid;
  logic [SLOT_BITS-1:0]                 port_slot;

  // QUEUE
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] queue_slot;
  logic [1:0]                           queue_write;
  logic [1:0]                           queue_read;
  logic [2:0]                           queue_used;
  logic [2:0]                           occupancy_bound;
  logic                                 ready_next;

  // CLOCK GATES
  // The port register has a gate of its own, the only one that the pin's valid reaches, so that
  // its shallow tree leaves the pin its budget. The queue's gate sees registered terms only.
  assign port_enable = !rst_n || seq_credit_valid || port_valid;

  hwc_clock_gate u_port_gate (
    .clk       (clk_core),
    .enable    (port_enable),
    .test_mode (test_mode),
    .gated_clk (clk_port)
  );

  assign gate_enable = !rst_n || port_valid || queue_used != 3'd0 || ready != seq_credit_ready;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  // PORT REGISTER
  // The slot is taken with or without a transfer, since it counts only with port_valid.
  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= seq_credit_valid && seq_credit_ready;
    end
  end

  always_ff @(posedge clk_port) begin
    port_slot <= seq_credit_slot;
  end

  // READY
  // Ready is registered and computed without the pin's valid, so a credit is counted whenever
  // ready is high, taken or not. The port register and the queue then never hold more than the
  // queue's depth, and ready is low whenever they are full; a credit that did not come can hold
  // ready low for one cycle with one entry free.
  assign occupancy_bound = queue_used + 3'(port_valid) + 3'(seq_credit_ready) - 3'(credit_grant);
  assign ready_next = ready && occupancy_bound < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      seq_credit_ready <= 1'b0;
    end else begin
      seq_credit_ready <= ready_next;
    end
  end

  // QUEUE
  assign credit_valid = queue_used != 3'd0;
  assign credit_slot = queue_slot[queue_read];

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      if (port_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (credit_grant) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_used <= queue_used + 3'(port_valid) - 3'(credit_grant);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (port_valid) begin
      queue_slot[queue_write] <= port_slot;
    end
  end

`ifndef SYNTHESIS
  // The assertions below start once the reset has acted: a start from any state, such as a
  // gate-level run from all ones, is judged only after its reset.
  logic assertions_armed;
  initial assertions_armed = 1'b0;
  always @(posedge clk_core or negedge rst_n) if (!rst_n) assertions_armed <= 1'b1;

  // The queue never overflows.
  queue_within_depth: assert property (@(posedge clk_core)
    disable iff (rst_n !== 1'b1 || !assertions_armed)
    queue_used + 3'(port_valid) <= 3'(QUEUE_DEPTH));
`endif

endmodule
