// Register file: identity, control, host region base, status and event counters.
module hwc_reg_file
  import hwc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // ACCESS
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [15:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic [31:0]            access_rdata,

  // STATUS
  input  logic                   ready,
  input  logic [UNIT_BITS-1:0]   open_units,
  input  logic [6:0]             tags_in_use,

  // EVENTS
  input  logic                   event_full,
  input  logic                   event_busy,
  input  logic                   event_order,
  input  logic                   count_credit_unexpected,
  input  logic                   count_read_unexpected,
  input  logic                   count_read_error,
  input  logic                   count_sector_dropped,
  input  logic                   count_sector_sent,

  // CONTROLS
  output logic                   fetch_enable,
  output logic [51:0]            hmb_base
);

  // MAP
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_BASE_LO = 16'h0008;
  localparam logic [15:0] ADDR_BASE_HI = 16'h000C;
  localparam logic [15:0] ADDR_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_COUNTER = 16'h0020;  // eight counters, 4 bytes apart
  localparam logic [31:0] ID_VALUE     = 32'h4857_4300;
  localparam int          COUNTERS     = 8;

  logic [COUNTERS-1:0]         event_in;
  logic [COUNTERS-1:0]         event_q;
  logic [COUNTERS-1:0][31:0]   counter_q;
  logic [COUNTERS-1:0]         clear;
  logic                        write_control;
  logic                        write_base_lo;
  logic                        write_base_hi;
  logic                        counter_hit;
  logic [2:0]                  counter_index;
  logic                        clk_config;
  logic                        clk_event;
  logic                        clk_counter;

  // DECODE
  assign write_control = access_valid & access_write & (access_addr == ADDR_CONTROL);
  assign write_base_lo = access_valid & access_write & (access_addr == ADDR_BASE_LO);
  assign write_base_hi = access_valid & access_write & (access_addr == ADDR_BASE_HI);
  assign counter_hit   = (access_addr[15:5] == ADDR_COUNTER[15:5]) & (access_addr[1:0] == 2'b00);
  assign counter_index = access_addr[4:2];

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = access_valid & access_write & counter_hit & (counter_index == 3'(index));
    end
  end

  // CONTROL AND BASE
  hwc_clock_gate u_gate_config (
    .clk       (clk_core),
    .enable    (write_control | write_base_lo | write_base_hi | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!rst_n) begin
      fetch_enable <= 1'b1;
      hmb_base     <= '0;
    end else begin
      if (write_control) begin
        fetch_enable <= access_wdata[0];
      end
      if (write_base_lo) begin
        hmb_base[19:0] <= access_wdata[31:12];
      end
      if (write_base_hi) begin
        hmb_base[51:20] <= access_wdata;
      end
    end
  end

  // EVENTS
  // Events are registered on arrival, because the front-end ones come from the south strip.
  assign event_in = {count_sector_sent, count_sector_dropped, event_order, event_busy,
                     event_full, count_read_error, count_read_unexpected, count_credit_unexpected};

  hwc_clock_gate u_gate_event (
    .clk       (clk_core),
    .enable    ((|event_in) | (|event_q) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_event)
  );

  always_ff @(posedge clk_event) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // COUNTERS
  // A clearing write wins over an event in the same cycle.
  hwc_clock_gate u_gate_counter (
    .clk       (clk_core),
    .enable    ((|event_q) | (|clear) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_counter)
  );

  always_ff @(posedge clk_counter) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n | clear[index]) begin
        counter_q[index] <= '0;
      end else if (event_q[index] & !(&counter_q[index])) begin
        counter_q[index] <= counter_q[index] + 1'b1;
      end
    end
  end

  // READ
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID: begin
        access_rdata = ID_VALUE;
      end
      ADDR_CONTROL: begin
        access_rdata = {31'd0, fetch_enable};
      end
      ADDR_BASE_LO: begin
        access_rdata = {hmb_base[19:0], 12'd0};
      end
      ADDR_BASE_HI: begin
        access_rdata = hmb_base[51:20];
      end
      ADDR_STATUS: begin
        access_rdata = {9'd0, tags_in_use, 3'd0, open_units, 7'd0, ready};
      end
      default: begin
        if (counter_hit) begin
          access_rdata = counter_q[counter_index];
        end
      end
    endcase
  end

endmodule
