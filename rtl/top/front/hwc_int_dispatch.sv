// Internal operation buffer: fetch issues, credits and releases into free slice banks.
module hwc_int_dispatch
  import hwc_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       ready,

  // FROM DELIVERY
  input  logic                       int_req_valid,
  output logic                       int_req_ready,
  input  logic [1:0]                 int_req_kind,
  input  logic [SLOT_BITS-1:0]       int_req_slot,

  // SLICE NORTH EDGES, SLICE S BANK B AT INDEX 2*S+B
  input  logic [SLICES*BANKS-1:0]    fe_claim,
  output logic [SLICES*BANKS-1:0]    int_op_valid,
  output logic [1:0]                 int_op_kind,
  output logic [SET_BITS-1:0]        int_op_set,
  output logic [WAY_BITS-1:0]        int_op_way,
  output logic                       int_starved      // front-end readys fall until the operation goes
);

  // Cycles an operation may wait behind front-end traffic before the ports close.
  localparam int WAIT_LIMIT = 7;

  logic                     held_q;
  logic [1:0]               kind_q;
  logic [SLOT_BITS-1:0]     slot_q;
  logic [2:0]               wait_q;
  logic [2:0]               target;
  logic                     go;
  logic                     take;
  logic                     clk_state;
  logic                     clk_operation;

  // SLOT FIELDS
  // slot = {slice, bank, set, way}, so its top three bits name the slice bank.
  assign target = slot_q[SLOT_BITS-1 -: 3];
  assign go     = held_q & !fe_claim[target];
  assign take   = int_req_valid & int_req_ready;

  assign int_req_ready = ready & !held_q;

  // BANK SELECT
  always_comb begin
    for (int index = 0; index < SLICES * BANKS; index++) begin
      int_op_valid[index] = go & (target == 3'(index));
    end
  end

  assign int_op_kind = kind_q;
  assign int_op_set  = slot_q[WAY_BITS +: SET_BITS];
  assign int_op_way  = slot_q[WAY_BITS-1:0];
  assign int_starved = wait_q == 3'(WAIT_LIMIT);

  // STATE
  hwc_clock_gate u_gate_state (
    .clk       (clk_core),
    .enable    (int_req_valid | held_q | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_state)
  );

  always_ff @(posedge clk_state) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      wait_q <= '0;
    end else begin
      held_q <= take | (held_q & !go);
      if (held_q & !go & !int_starved) begin
        wait_q <= wait_q + 1'b1;
      end
      if (go) begin
        wait_q <= '0;
      end
    end
  end

  // OPERATION
  hwc_clock_gate u_gate_operation (
    .clk       (clk_core),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (clk_operation)
  );

  always_ff @(posedge clk_operation) begin
    kind_q <= int_req_kind;
    slot_q <= int_req_slot;
  end

endmodule
