// Internal request arbiter: fetch issues, credits and releases in turn onto the dispatch port.
module hwc_int_arbiter
  import hwc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // REQUESTERS
  input  logic                          fetch_valid,
  input  logic [SLOT_BITS-1:0]          fetch_slot,
  output logic                          fetch_grant,
  input  logic                          credit_valid,
  input  logic [SLOT_BITS-1:0]          credit_slot,
  output logic                          credit_grant,
  input  logic                          release_possible,
  input  logic                          release_valid,
  input  logic [SLOT_BITS-1:0]          release_slot,
  output logic                          release_ready,

  // DISPATCH PORT
  output logic                          int_req_valid,
  input  logic                          int_req_ready,
  output logic [1:0]                    int_req_kind,
  output logic [SLOT_BITS-1:0]          int_req_slot
);

  logic clk_gated;
  logic gate_enable;

  // RELEASE REGISTER
  // A dropped sector's void beat waits for this register, so releases need
  // no deeper queue and never wait behind credits.
  logic                                 release_held;
  logic [SLOT_BITS-1:0]                 release_held_slot;
  logic                                 release_grant;

  // ROUND ROBIN
  logic [1:0]                           last_kind;
  logic                                 load;
  logic                                 pick_fetch;
  logic                                 pick_credit;
  logic                                 pick_release;

  // CLOCK GATE
  assign gate_enable = !rst_n || fetch_valid || credit_valid || release_possible || release_held || int_req_valid;

  hwc_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_gated)
  );

  // RELEASE REGISTER
  assign release_ready = !release_held;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      release_held <= 1'b0;
    end else begin
      if (release_valid) begin
        release_held <= 1'b1;
      end else if (release_grant) begin
        release_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (release_valid) begin
      release_held_slot <= release_slot;
    end
  end

  // ROUND ROBIN
  // The kind granted last goes to the back, so each waiting requester is
  // granted within three loads of the port register.
  assign load = !int_req_valid || int_req_ready;

  always_comb begin
    pick_fetch = 1'b0;
    pick_credit = 1'b0;
    pick_release = 1'b0;
    unique case (last_kind)
      INT_FETCH: begin
        pick_credit = credit_valid;
        pick_release = !credit_valid && release_held;
        pick_fetch = !credit_valid && !release_held && fetch_valid;
      end
      INT_CREDIT: begin
        pick_release = release_held;
        pick_fetch = !release_held && fetch_valid;
        pick_credit = !release_held && !fetch_valid && credit_valid;
      end
      default: begin
        pick_fetch = fetch_valid;
        pick_credit = !fetch_valid && credit_valid;
        pick_release = !fetch_valid && !credit_valid && release_held;
      end
    endcase
  end

  assign fetch_grant = load && pick_fetch;
  assign credit_grant = load && pick_credit;
  assign release_grant = load && pick_release;

  // DISPATCH PORT REGISTER
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      int_req_valid <= 1'b0;
      last_kind <= INT_RELEASE;
    end else begin
      if (load) begin
        int_req_valid <= pick_fetch || pick_credit || pick_release;
      end
      if (fetch_grant) begin
        last_kind <= INT_FETCH;
      end else if (credit_grant) begin
        last_kind <= INT_CREDIT;
      end else if (release_grant) begin
        last_kind <= INT_RELEASE;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (fetch_grant) begin
      int_req_kind <= INT_FETCH;
      int_req_slot <= fetch_slot;
    end else if (credit_grant) begin
      int_req_kind <= INT_CREDIT;
      int_req_slot <= credit_slot;
    end else if (release_grant) begin
      int_req_kind <= INT_RELEASE;
      int_req_slot <= release_held_slot;
    end
  end

endmodule
