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


  localparam int BANK_PORTS = SLICES * BANKS;    // slice s bank b at index 2*s+b

  // RESETS AND READY
  logic                                rst_core_sync_n;
  logic                                rst_reg_sync_n;
  logic                                rst_front_n;
  logic [SLICES-1:0]                   rst_slice_n;
  logic                                rst_band_n;
  logic                                rst_front_ports_n;
  logic                                rst_link_ports_n;
  logic                                rst_stream_ports_n;
  logic [SLICES-1:0]                   init_done;
  logic                                ready;

  // SLICE SOUTH EDGES
  logic [BANK_PORTS-1:0]               fe_op_valid;
  logic [BANK_PORTS-1:0]               fe_op_lookup;
  logic [BANK_PORTS-1:0][SET_BITS-1:0] fe_op_set;
  logic [BANK_PORTS-1:0][TAG_BITS-1:0] fe_op_tag;
  logic [BANK_PORTS-1:0][10:0]         fe_op_context;
  logic [BANK_PORTS-1:0]               fe_result_valid;
  logic [BANK_PORTS-1:0][1:0]          fe_result_status;
  logic [BANK_PORTS-1:0][WAY_BITS-1:0] fe_result_way;
  logic [BANK_PORTS-1:0]               fe_claim;

  // SLICE NORTH EDGES
  logic [BANK_PORTS-1:0]               int_op_valid;
  logic [1:0]                          int_op_kind;
  logic [SET_BITS-1:0]                 int_op_set;
  logic [WAY_BITS-1:0]                 int_op_way;
  logic [BANK_PORTS-1:0]               int_result_valid;
  logic [BANK_PORTS-1:0][1:0]          int_result_kind;
  logic [BANK_PORTS-1:0][1:0]          int_result_status;
  logic [BANK_PORTS-1:0][SET_BITS-1:0] int_result_set;
  logic [BANK_PORTS-1:0][WAY_BITS-1:0] int_result_way;
  logic [BANK_PORTS-1:0]               alloc_done_valid;
  logic [BANK_PORTS-1:0][SET_BITS-1:0] alloc_done_set;
  logic [BANK_PORTS-1:0][WAY_BITS-1:0] alloc_done_way;
  logic [BANK_PORTS-1:0][10:0]         alloc_done_context;
  logic [BANK_PORTS-1:0]               drop_valid;
  logic [BANK_PORTS-1:0][SET_BITS-1:0] drop_set;
  logic [BANK_PORTS-1:0][WAY_BITS-1:0] drop_way;

  // INTERNAL OPERATIONS
  logic                                int_req_valid;
  logic                                int_req_ready;
  logic [1:0]                          int_req_kind;
  logic [SLOT_BITS-1:0]                int_req_slot;
  logic                                int_starved;

  // UNIT TABLE AND DELIVERY
  logic                                unit_queue_valid;
  logic [UNIT_BITS-1:0]                unit_queue_number;
  logic [OFFSET_BITS-1:0]              unit_queue_count;
  logic                                unit_free_valid;
  logic [UNIT_BITS-1:0]                unit_free_number;
  logic                                offset_write_headroom;

  // REGISTERS
  logic                                access_valid;
  logic                                access_write;
  logic [15:0]                         access_addr;
  logic [31:0]                         access_wdata;
  logic [31:0]                         access_rdata;
  logic [UNIT_BITS-1:0]                open_units;
  logic                                event_full;
  logic                                event_busy;
  logic                                event_order;
  logic                                count_credit_unexpected;
  logic                                count_read_unexpected;
  logic                                count_read_error;
  logic                                count_sector_dropped;
  logic                                count_sector_sent;
  logic [6:0]                          tags_in_use;
  logic                                fetch_enable;
  logic [51:0]                         hmb_base;

  // RESET SYNCHRONIZERS
  hwc_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  hwc_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_pin_n  (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_reg_sync_n)
  );

  // RESET DISTRIBUTION
  hwc_reset_tree u_reset_tree (
    .clk_core           (clk_core),
    .rst_sync_n         (rst_core_sync_n),
    .test_mode          (test_mode),
    .init_done          (init_done),
    .rst_front_n        (rst_front_n),
    .rst_slice_n        (rst_slice_n),
    .rst_band_n         (rst_band_n),
    .rst_front_ports_n  (rst_front_ports_n),
    .rst_link_ports_n   (rst_link_ports_n),
    .rst_stream_ports_n (rst_stream_ports_n),
    .ready              (ready)
  );

  // FRONT END, SOUTH STRIP
  hwc_front u_front (
    .clk_core               (clk_core),
    .rst_n                  (rst_front_n),
    .rst_ports_n            (rst_front_ports_n),
    .test_mode              (test_mode),
    .ready                  (ready),
    .fe_alloc_valid         (fe_alloc_valid),
    .fe_alloc_ready         (fe_alloc_ready),
    .fe_alloc_data          (fe_alloc_data),
    .fe_alloc_result_valid  (fe_alloc_result_valid),
    .fe_alloc_result_data   (fe_alloc_result_data),
    .fe_lookup_valid        (fe_lookup_valid),
    .fe_lookup_ready        (fe_lookup_ready),
    .fe_lookup_data         (fe_lookup_data),
    .fe_lookup_result_valid (fe_lookup_result_valid),
    .fe_lookup_result_data  (fe_lookup_result_data),
    .fe_op_valid            (fe_op_valid),
    .fe_op_lookup           (fe_op_lookup),
    .fe_op_set              (fe_op_set),
    .fe_op_tag              (fe_op_tag),
    .fe_op_context          (fe_op_context),
    .fe_result_valid        (fe_result_valid),
    .fe_result_status       (fe_result_status),
    .fe_result_way          (fe_result_way),
    .fe_claim               (fe_claim),
    .int_starved            (int_starved),
    .offset_write_headroom  (offset_write_headroom),
    .unit_queue_valid       (unit_queue_valid),
    .unit_queue_number      (unit_queue_number),
    .unit_queue_count       (unit_queue_count),
    .unit_free_valid        (unit_free_valid),
    .unit_free_number       (unit_free_number),
    .open_units             (open_units),
    .event_full             (event_full),
    .event_busy             (event_busy),
    .event_order            (event_order)
  );

  // INTERNAL OPERATIONS, NORTH BAND
  hwc_int_dispatch u_int_dispatch (
    .clk_core      (clk_core),
    .rst_n         (rst_band_n),
    .test_mode     (test_mode),
    .ready         (ready),
    .int_req_valid (int_req_valid),
    .int_req_ready (int_req_ready),
    .int_req_kind  (int_req_kind),
    .int_req_slot  (int_req_slot),
    .fe_claim      (fe_claim),
    .int_op_valid  (int_op_valid),
    .int_op_kind   (int_op_kind),
    .int_op_set    (int_op_set),
    .int_op_way    (int_op_way),
    .int_starved   (int_starved)
  );

  // SLICES

  hwc_slice u_slice0 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_slice_n[0]),
    .fe_op_valid        (fe_op_valid[0 +: BANKS]),
    .fe_op_lookup       (fe_op_lookup[0 +: BANKS]),
    .fe_op_set          (fe_op_set[0 +: BANKS]),
    .fe_op_tag          (fe_op_tag[0 +: BANKS]),
    .fe_op_context      (fe_op_context[0 +: BANKS]),
    .fe_result_valid    (fe_result_valid[0 +: BANKS]),
    .fe_result_status   (fe_result_status[0 +: BANKS]),
    .fe_result_way      (fe_result_way[0 +: BANKS]),
    .int_op_valid       (int_op_valid[0 +: BANKS]),
    .int_op_kind        ({BANKS{int_op_kind}}),
    .int_op_set         ({BANKS{int_op_set}}),
    .int_op_way         ({BANKS{int_op_way}}),
    .int_result_valid   (int_result_valid[0 +: BANKS]),
    .int_result_kind    (int_result_kind[0 +: BANKS]),
    .int_result_status  (int_result_status[0 +: BANKS]),
    .int_result_set     (int_result_set[0 +: BANKS]),
    .int_result_way     (int_result_way[0 +: BANKS]),
    .alloc_done_valid   (alloc_done_valid[0 +: BANKS]),
    .alloc_done_set     (alloc_done_set[0 +: BANKS]),
    .alloc_done_way     (alloc_done_way[0 +: BANKS]),
    .alloc_done_context (alloc_done_context[0 +: BANKS]),
    .drop_valid         (drop_valid[0 +: BANKS]),
    .drop_set           (drop_set[0 +: BANKS]),
    .drop_way           (drop_way[0 +: BANKS]),
    .init_done          (init_done[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[0 +: SLICE_SCAN_CHAINS])
  );

  hwc_slice u_slice1 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_slice_n[1]),
    .fe_op_valid        (fe_op_valid[2 +: BANKS]),
    .fe_op_lookup       (fe_op_lookup[2 +: BANKS]),
    .fe_op_set          (fe_op_set[2 +: BANKS]),
    .fe_op_tag          (fe_op_tag[2 +: BANKS]),
    .fe_op_context      (fe_op_context[2 +: BANKS]),
    .fe_result_valid    (fe_result_valid[2 +: BANKS]),
    .fe_result_status   (fe_result_status[2 +: BANKS]),
    .fe_result_way      (fe_result_way[2 +: BANKS]),
    .int_op_valid       (int_op_valid[2 +: BANKS]),
    .int_op_kind        ({BANKS{int_op_kind}}),
    .int_op_set         ({BANKS{int_op_set}}),
    .int_op_way         ({BANKS{int_op_way}}),
    .int_result_valid   (int_result_valid[2 +: BANKS]),
    .int_result_kind    (int_result_kind[2 +: BANKS]),
    .int_result_status  (int_result_status[2 +: BANKS]),
    .int_result_set     (int_result_set[2 +: BANKS]),
    .int_result_way     (int_result_way[2 +: BANKS]),
    .alloc_done_valid   (alloc_done_valid[2 +: BANKS]),
    .alloc_done_set     (alloc_done_set[2 +: BANKS]),
    .alloc_done_way     (alloc_done_way[2 +: BANKS]),
    .alloc_done_context (alloc_done_context[2 +: BANKS]),
    .drop_valid         (drop_valid[2 +: BANKS]),
    .drop_set           (drop_set[2 +: BANKS]),
    .drop_way           (drop_way[2 +: BANKS]),
    .init_done          (init_done[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[6 +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[6 +: SLICE_SCAN_CHAINS])
  );

  hwc_slice u_slice2 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_slice_n[2]),
    .fe_op_valid        (fe_op_valid[4 +: BANKS]),
    .fe_op_lookup       (fe_op_lookup[4 +: BANKS]),
    .fe_op_set          (fe_op_set[4 +: BANKS]),
    .fe_op_tag          (fe_op_tag[4 +: BANKS]),
    .fe_op_context      (fe_op_context[4 +: BANKS]),
    .fe_result_valid    (fe_result_valid[4 +: BANKS]),
    .fe_result_status   (fe_result_status[4 +: BANKS]),
    .fe_result_way      (fe_result_way[4 +: BANKS]),
    .int_op_valid       (int_op_valid[4 +: BANKS]),
    .int_op_kind        ({BANKS{int_op_kind}}),
    .int_op_set         ({BANKS{int_op_set}}),
    .int_op_way         ({BANKS{int_op_way}}),
    .int_result_valid   (int_result_valid[4 +: BANKS]),
    .int_result_kind    (int_result_kind[4 +: BANKS]),
    .int_result_status  (int_result_status[4 +: BANKS]),
    .int_result_set     (int_result_set[4 +: BANKS]),
    .int_result_way     (int_result_way[4 +: BANKS]),
    .alloc_done_valid   (alloc_done_valid[4 +: BANKS]),
    .alloc_done_set     (alloc_done_set[4 +: BANKS]),
    .alloc_done_way     (alloc_done_way[4 +: BANKS]),
    .alloc_done_context (alloc_done_context[4 +: BANKS]),
    .drop_valid         (drop_valid[4 +: BANKS]),
    .drop_set           (drop_set[4 +: BANKS]),
    .drop_way           (drop_way[4 +: BANKS]),
    .init_done          (init_done[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[12 +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[12 +: SLICE_SCAN_CHAINS])
  );

  hwc_slice u_slice3 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_slice_n[3]),
    .fe_op_valid        (fe_op_valid[6 +: BANKS]),
    .fe_op_lookup       (fe_op_lookup[6 +: BANKS]),
    .fe_op_set          (fe_op_set[6 +: BANKS]),
    .fe_op_tag          (fe_op_tag[6 +: BANKS]),
    .fe_op_context      (fe_op_context[6 +: BANKS]),
    .fe_result_valid    (fe_result_valid[6 +: BANKS]),
    .fe_result_status   (fe_result_status[6 +: BANKS]),
    .fe_result_way      (fe_result_way[6 +: BANKS]),
    .int_op_valid       (int_op_valid[6 +: BANKS]),
    .int_op_kind        ({BANKS{int_op_kind}}),
    .int_op_set         ({BANKS{int_op_set}}),
    .int_op_way         ({BANKS{int_op_way}}),
    .int_result_valid   (int_result_valid[6 +: BANKS]),
    .int_result_kind    (int_result_kind[6 +: BANKS]),
    .int_result_status  (int_result_status[6 +: BANKS]),
    .int_result_set     (int_result_set[6 +: BANKS]),
    .int_result_way     (int_result_way[6 +: BANKS]),
    .alloc_done_valid   (alloc_done_valid[6 +: BANKS]),
    .alloc_done_set     (alloc_done_set[6 +: BANKS]),
    .alloc_done_way     (alloc_done_way[6 +: BANKS]),
    .alloc_done_context (alloc_done_context[6 +: BANKS]),
    .drop_valid         (drop_valid[6 +: BANKS]),
    .drop_set           (drop_set[6 +: BANKS]),
    .drop_way           (drop_way[6 +: BANKS]),
    .init_done          (init_done[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[18 +: SLICE_SCAN_CHAINS]),
    .scan_out           (scan_out[18 +: SLICE_SCAN_CHAINS])
  );

  // FETCH, REORDER AND DELIVERY, NORTH BAND
  hwc_delivery u_delivery (
    .clk_core                (clk_core),
    .rst_n                   (rst_band_n),
    .test_mode               (test_mode),
    .ready                   (ready),
    .rst_link_ports_n        (rst_link_ports_n),
    .rst_stream_ports_n      (rst_stream_ports_n),
    .int_req_valid           (int_req_valid),
    .int_req_ready           (int_req_ready),
    .int_req_kind            (int_req_kind),
    .int_req_slot            (int_req_slot),
    .int_result_valid        (int_result_valid),
    .int_result_kind         (int_result_kind),
    .int_result_status       (int_result_status),
    .int_result_set          (int_result_set),
    .int_result_way          (int_result_way),
    .alloc_done_valid        (alloc_done_valid),
    .alloc_done_set          (alloc_done_set),
    .alloc_done_way          (alloc_done_way),
    .alloc_done_context      (alloc_done_context),
    .drop_valid              (drop_valid),
    .drop_set                (drop_set),
    .drop_way                (drop_way),
    .unit_queue_valid        (unit_queue_valid),
    .unit_queue_number       (unit_queue_number),
    .unit_queue_count        (unit_queue_count),
    .unit_free_valid         (unit_free_valid),
    .unit_free_number        (unit_free_number),
    .offset_write_headroom   (offset_write_headroom),
    .fetch_enable            (fetch_enable),
    .hmb_base                (hmb_base),
    .count_credit_unexpected (count_credit_unexpected),
    .count_read_unexpected   (count_read_unexpected),
    .count_read_error        (count_read_error),
    .count_sector_dropped    (count_sector_dropped),
    .count_sector_sent       (count_sector_sent),
    .tags_in_use             (tags_in_use),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_araddr              (axi_araddr),
    .axi_arid                (axi_arid),
    .axi_arlen               (axi_arlen),
    .axi_arsize              (axi_arsize),
    .axi_arburst             (axi_arburst),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .axi_rdata               (axi_rdata),
    .axi_rid                 (axi_rid),
    .axi_rresp               (axi_rresp),
    .axi_rlast               (axi_rlast),
    .seq_tvalid              (seq_tvalid),
    .seq_tready              (seq_tready),
    .seq_tdata               (seq_tdata),
    .seq_tuser               (seq_tuser),
    .seq_tlast               (seq_tlast),
    .seq_credit_valid        (seq_credit_valid),
    .seq_credit_ready        (seq_credit_ready),
    .seq_credit_slot         (seq_credit_slot)
  );

  // REGISTER PORT, NORTH BAND
  hwc_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_sync_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (rst_band_n),
    .ready        (ready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .test_mode    (test_mode)
  );

  hwc_reg_file u_reg_file (
    .clk_core                (clk_core),
    .rst_n                   (rst_band_n),
    .test_mode               (test_mode),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_addr             (access_addr),
    .access_wdata            (access_wdata),
    .access_rdata            (access_rdata),
    .ready                   (ready),
    .open_units              (open_units),
    .tags_in_use             (tags_in_use),
    .event_full              (event_full),
    .event_busy              (event_busy),
    .event_order             (event_order),
    .count_credit_unexpected (count_credit_unexpected),
    .count_read_unexpected   (count_read_unexpected),
    .count_read_error        (count_read_error),
    .count_sector_dropped    (count_sector_dropped),
    .count_sector_sent       (count_sector_sent),
    .fetch_enable            (fetch_enable),
    .hmb_base                (hmb_base)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis; until then their outputs are tied low.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
