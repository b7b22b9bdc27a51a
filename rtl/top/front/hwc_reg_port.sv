// Register port: four-phase handshake on clk_reg, carried out on clk_core.
module hwc_reg_port (
  // REGISTER CLOCK SIDE
  input  logic        clk_reg,
  input  logic        rst_reg_n,        // synchronous, from the clk_reg reset synchronizer
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE CLOCK SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,       // synchronous, from the core reset tree
  input  logic        ready,
  output logic        access_valid,     // one cycle per access
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,

  input  logic        test_mode
);

  // REGISTER CLOCK SIDE
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        armed_q;
  logic        ack_q;
  logic        ack_d;
  logic        clk_reg_in;
  logic        clk_reg_out;
  logic        clk_reg_data;

  // CORE CLOCK SIDE
  logic        req_sync;
  logic        sync_rst_n;
  logic        ack_core_q;
  logic [31:0] rdata_core_q;
  logic        clk_core_state;
  logic        clk_core_data;

  // PORT REGISTERS
  // The request and its fields are taken on both edges of reg_req. The core side reads the fields
  // only between its synchronized rise and its acknowledge, while they stand still.
  hwc_clock_gate u_gate_reg_in (
    .clk       (clk_reg),
    .enable    ((reg_req ^ req_q) | !rst_reg_n),
    .test_mode (test_mode),
    .gated_clk (clk_reg_in)
  );

  always_ff @(posedge clk_reg_in) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk_reg_in) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // CLOCK DOMAIN CROSSING
  // Both synchronizers are two flops. The fields (addr_q, wdata_q, write_q) cross to clk_core and
  // rdata_core_q crosses to clk_reg without synchronizers. Each is loaded on the edge that launches
  // its qualifying level and is taken at least two destination edges later, and it stands still
  // until the handshake moves on. That is safe while every crossing path, the two synchronizer
  // inputs included, is shorter than one clk_core period (0.833 ns), so constrain them with a
  // maximum delay of one clk_core period and no hold check. A core reset does not cut a level
  // short: the acknowledge of an access performed before it, and the request synchronizer that
  // holds it, stay out of the reset until the request falls.
  assign sync_rst_n = rst_core_n | ack_core_q;

  hwc_sync u_req_sync (
    .clk      (clk_core),
    .rst_n    (sync_rst_n),
    .async_in (req_q),
    .sync_out (req_sync)
  );

  hwc_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (ack_core_q),
    .sync_out (ack_sync)
  );

  // CORE SIDE
  // No access starts after the reset's first edge or while the directory is being cleared.
  assign access_valid = ready & rst_core_n & req_sync & !ack_core_q;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  hwc_clock_gate u_gate_core_state (
    .clk       (clk_core),
    .enable    (req_sync | ack_core_q | !rst_core_n),
    .test_mode (test_mode),
    .gated_clk (clk_core_state)
  );

  always_ff @(posedge clk_core_state) begin
    if (!rst_core_n && !req_sync) begin
      ack_core_q <= 1'b0;
    end else begin
      ack_core_q <= access_valid | (ack_core_q & req_sync);
    end
  end

  hwc_clock_gate u_gate_core_data (
    .clk       (clk_core),
    .enable    (access_valid),
    .test_mode (test_mode),
    .gated_clk (clk_core_data)
  );

  always_ff @(posedge clk_core_data) begin
    rdata_core_q <= access_rdata;
  end

  // ACKNOWLEDGE
  // After a reset of clk_reg alone the core side may still hold its acknowledge for a few cycles.
  // The ack is given only to a request that has seen the returning ack low, so a stale one is
  // never taken for the answer to a new request.
  assign ack_d = ack_sync & (ack_q | armed_q);

  hwc_clock_gate u_gate_reg_out (
    .clk       (clk_reg),
    .enable    (req_q | ack_sync | ack_q | armed_q | !rst_reg_n),
    .test_mode (test_mode),
    .gated_clk (clk_reg_out)
  );

  always_ff @(posedge clk_reg_out) begin
    if (!rst_reg_n) begin
      ack_q   <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      ack_q   <= ack_d;
      armed_q <= !ack_d & (armed_q | (req_q & !ack_sync));
    end
  end

  hwc_clock_gate u_gate_reg_data (
    .clk       (clk_reg),
    .enable    ((ack_d & !ack_q) | !rst_reg_n),
    .test_mode (test_mode),
    .gated_clk (clk_reg_data)
  );

  always_ff @(posedge clk_reg_data) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_core_q;
    end
  end

  assign reg_ack = ack_q;

endmodule
