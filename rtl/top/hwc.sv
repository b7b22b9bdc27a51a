// Write coalescer top: request distribution, fetch, reorder and delivery around four slices.
module hwc
  import hwc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_reg,
  input  logic                      rst_reg_n,

  // FRONT END, SOUTH
  input  logic                      fe_alloc_valid,
  output logic                      fe_alloc_ready,
  input  logic [63:0]               fe_alloc_data,
  output logic                      fe_alloc_result_valid,
  output logic [31:0]               fe_alloc_result_data,
  input  logic                      fe_lookup_valid,
  output logic                      fe_lookup_ready,
  input  logic [63:0]               fe_lookup_data,
  output logic                      fe_lookup_result_valid,
  output logic [15:0]               fe_lookup_result_data,

  // AXI4 READ MASTER, WEST
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [63:0]               axi_araddr,
  output logic [5:0]                axi_arid,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [255:0]              axi_rdata,
  input  logic [5:0]                axi_rid,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // STREAM AND CREDITS, EAST
  output logic                      seq_tvalid,
  input  logic                      seq_tready,
  output logic [255:0]              seq_tdata,
  output logic [25:0]               seq_tuser,
  output logic                      seq_tlast,
  input  logic                      seq_credit_valid,
  output logic                      seq_credit_ready,
  input  logic [12:0]               seq_credit_slot,

  // REGISTER PORT, NORTH
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

endmodule
