// Fetch and delivery: offset table, fetch scheduler, reorder tracker and buffer, stream output and credits.
module hwc_delivery
  import hwc_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      ready,
  input  logic                      rst_link_ports_n,     // reset copies beside the west and east pins
  input  logic                      rst_stream_ports_n,

  // INTERNAL OPERATIONS TO THE DISPATCH
  output logic                      int_req_valid,
  input  logic                      int_req_ready,
  output logic [1:0]                int_req_kind,
  output logic [12:0]               int_req_slot,

  // SLICE NORTH OUTPUTS, SLICE s BANK b AT INDEX 2*s+b
  input  logic [7:0]                int_result_valid,
  input  logic [7:0][1:0]           int_result_kind,
  input  logic [7:0][1:0]           int_result_status,
  input  logic [7:0][6:0]           int_result_set,
  input  logic [7:0][2:0]           int_result_way,
  input  logic [7:0]                alloc_done_valid,
  input  logic [7:0][6:0]           alloc_done_set,
  input  logic [7:0][2:0]           alloc_done_way,
  input  logic [7:0][10:0]          alloc_done_context,
  input  logic [7:0]                drop_valid,
  input  logic [7:0][6:0]           drop_set,
  input  logic [7:0][2:0]           drop_way,

  // UNIT TABLE
  input  logic                      unit_queue_valid,
  input  logic [4:0]                unit_queue_number,
  input  logic [5:0]                unit_queue_count,
  output logic                      unit_free_valid,
  output logic [4:0]                unit_free_number,
  output logic                      offset_write_headroom,

  // REGISTERS
  input  logic                      fetch_enable,
  input  logic [51:0]               hmb_base,
  output logic                      count_credit_unexpected,
  output logic                      count_read_unexpected,
  output logic                      count_read_error,
  output logic                      count_sector_dropped,
  output logic                      count_sector_sent,
  output logic [6:0]                tags_in_use,

  // AXI4 READ MASTER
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

  // STREAM AND CREDITS
  output logic                      seq_tvalid,
  input  logic                      seq_tready,
  output logic [255:0]              seq_tdata,
  output logic [25:0]               seq_tuser,
  output logic                      seq_tlast,
  input  logic                      seq_credit_valid,
  output logic                      seq_credit_ready,
  input  logic [12:0]               seq_credit_slot
);

  // OUTPUT QUEUE DEPTH
  // Credit round trip from the read control through the band, in edges
  // after the read control spends a credit:
  //   1 beat issue register, 2 SRAM address, 3 register after the bank mux,
  //   4 mid-band register, 5 written into the queue, 6 beat leaves the queue
  //   into the output stage, 7 credit registered at the queue and counted
  //   at the read control.
  // The credit is spent again in the cycle after edge 7, so seven entries
  // carry one beat a cycle. A beat leaves the queue on edge 6 whenever the
  // pin register or its skid entry is free, without waiting for seq_tready,
  // so seq_tready adds no edge to the loop; the skid entry takes
  // the one beat that leaves while the pin register's beat waits, and needs
  // no credit. The credit crosses the band as one wire with no stage,
  // because a single bit needs none over 600 um at this period.
  localparam int OUTPUT_QUEUE_DEPTH = 7;

  // The read length, size and burst are the same for every read.
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // SCHEDULER AND OFFSET TABLE
  logic                             queue_valid;
  logic [UNIT_BITS-1:0]             queue_unit;
  logic [OFFSET_BITS-1:0]           queue_count;
  logic                             read_request;
  logic [UNIT_BITS-1:0]             read_unit;
  logic [3:0]                       read_row;
  logic                             read_done;
  logic [3:0][SLOT_BITS-1:0]        read_slots;

  // PORT RESET
  // The pin-facing units stay in reset until the directory clear has ended.
  logic                             port_rst_n;
  logic                             arvalid_q;
  logic                             rready_q;
  logic                             tvalid_q;
  logic                             credit_ready_q;

  // ARBITER
  logic                             fetch_valid;
  logic [SLOT_BITS-1:0]             fetch_slot;
  logic                             fetch_grant;
  logic                             credit_valid;
  logic [SLOT_BITS-1:0]             credit_slot;
  logic                             credit_grant;
  logic                             release_possible;
  logic                             release_valid;
  logic [SLOT_BITS-1:0]             release_slot;
  logic                             release_ready;

  // TAGS AND DROPS
  logic [7:0]                       drop_arrival_valid;
  logic [7:0][SET_BITS-1:0]         drop_arrival_set;
  logic [7:0][WAY_BITS-1:0]         drop_arrival_way;
  logic                             take_window;
  logic                             tag_available;
  logic [TAG_ID_BITS-1:0]           tag_next;
  logic                             take_valid;
  logic                             take_void;
  logic                             take_dropped;
  logic [2:0]                       take_read;
  logic [SLOT_BITS-1:0]             take_slot;
  logic                             drop_search_valid;
  logic [SLOT_BITS-1:0]             drop_search_slot;
  logic                             drop_tag_hit;
  logic                             unit_delivered;
  logic [UNIT_BITS-1:0]             delivery_unit;

  // REORDER BUFFER
  logic                             port_valid;
  logic                             write_valid;
  logic [1:0]                       write_bank;
  logic [7:0]                       write_row;
  logic [3:0][1:0]                  buffer_valid;
  logic [3:0][1:0][7:0]             buffer_row;
  logic                             beat_valid;
  logic                             beat_read;
  logic [1:0]                       beat_bank;
  logic [7:0]                       beat_row;
  logic [TUSER_BITS-1:0]            beat_user;
  logic                             beat_last;
  logic                             mux_valid;
  logic [BEAT_BITS-1:0]             mux_data;
  logic [TUSER_BITS-1:0]            mux_user;
  logic                             mux_last;
  logic                             credit_return;

  assign port_rst_n = rst_n & ready;

  // PORT OUTPUTS
  // The port registers reset one edge after the reset copies fall, so the copies beside the pins
  // close the ports at the edge at which the copies take the reset.
  assign axi_arvalid      = arvalid_q & rst_link_ports_n;
  assign axi_rready       = rready_q & rst_link_ports_n;
  assign seq_tvalid       = tvalid_q & rst_stream_ports_n;
  assign seq_credit_ready = credit_ready_q & rst_stream_ports_n;

  hwc_offset_table u_offset_table (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .alloc_done_valid   (alloc_done_valid),
    .alloc_done_set     (alloc_done_set),
    .alloc_done_way     (alloc_done_way),
    .alloc_done_context (alloc_done_context),
    .queue_valid        (queue_valid),
    .queue_unit         (queue_unit),
    .queue_count        (queue_count),
    .free_valid         (unit_free_valid),
    .free_unit          (unit_free_number),
    .write_headroom     (offset_write_headroom),
    .read_request       (read_request),
    .read_unit          (read_unit),
    .read_row           (read_row),
    .read_done          (read_done),
    .read_slots         (read_slots)
  );

  hwc_fetch_scheduler u_scheduler (
    .clk_core                (clk_core),
    .rst_n                   (port_rst_n),
    .test_mode               (test_mode),
    .unit_queue_valid        (unit_queue_valid),
    .unit_queue_number       (unit_queue_number),
    .unit_queue_count        (unit_queue_count),
    .queue_valid             (queue_valid),
    .queue_unit              (queue_unit),
    .queue_count             (queue_count),
    .read_request            (read_request),
    .read_unit               (read_unit),
    .read_row                (read_row),
    .read_done               (read_done),
    .read_slots              (read_slots),
    .fetch_enable            (fetch_enable),
    .hmb_base                (hmb_base),
    .count_credit_unexpected (count_credit_unexpected),
    .fetch_valid             (fetch_valid),
    .fetch_slot              (fetch_slot),
    .fetch_grant             (fetch_grant),
    .int_result_valid        (int_result_valid),
    .int_result_kind         (int_result_kind),
    .int_result_status       (int_result_status),
    .drop_valid              (drop_search_valid),
    .drop_slot               (drop_search_slot),
    .drop_tag_hit            (drop_tag_hit),
    .take_window             (take_window),
    .tag_available           (tag_available),
    .tag_next                (tag_next),
    .take_valid              (take_valid),
    .take_void               (take_void),
    .take_dropped            (take_dropped),
    .take_read               (take_read),
    .take_slot               (take_slot),
    .axi_arvalid             (arvalid_q),
    .axi_arready             (axi_arready),
    .axi_araddr              (axi_araddr),
    .axi_arid                (axi_arid),
    .unit_delivered          (unit_delivered),
    .delivery_unit           (delivery_unit)
  );

  hwc_int_arbiter u_arbiter (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .fetch_valid      (fetch_valid),
    .fetch_slot       (fetch_slot),
    .fetch_grant      (fetch_grant),
    .credit_valid     (credit_valid),
    .credit_slot      (credit_slot),
    .credit_grant     (credit_grant),
    .release_possible (release_possible),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .release_ready    (release_ready),
    .int_req_valid    (int_req_valid),
    .int_req_ready    (int_req_ready),
    .int_req_kind     (int_req_kind),
    .int_req_slot     (int_req_slot)
  );

  hwc_credit_intake u_credit_intake (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ready            (ready),
    .seq_credit_valid (seq_credit_valid),
    .seq_credit_ready (credit_ready_q),
    .seq_credit_slot  (seq_credit_slot),
    .credit_valid     (credit_valid),
    .credit_slot      (credit_slot),
    .credit_grant     (credit_grant)
  );

  // Drops cross the band to the tracker in the west, so they are registered
  // first by the north edge. A drop may meet the start of delivery in either
  // order, so the extra cycle changes no outcome that the interface fixes.
  hwc_drop_intake u_drop_intake (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .drop_valid    (drop_valid),
    .drop_set      (drop_set),
    .drop_way      (drop_way),
    .arrival_valid (drop_arrival_valid),
    .arrival_set   (drop_arrival_set),
    .arrival_way   (drop_arrival_way)
  );

  hwc_reorder_tracker #(
    .CREDITS (OUTPUT_QUEUE_DEPTH)
  ) u_tracker (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .take_window           (take_window),
    .tag_available         (tag_available),
    .tag_next              (tag_next),
    .take_valid            (take_valid),
    .take_void             (take_void),
    .take_dropped          (take_dropped),
    .take_read             (take_read),
    .take_slot             (take_slot),
    .address_waiting       (arvalid_q),
    .address_tag           (axi_arid),
    .tags_in_use           (tags_in_use),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (rready_q),
    .axi_rid               (axi_rid),
    .axi_rresp             (axi_rresp),
    .port_valid            (port_valid),
    .write_valid           (write_valid),
    .write_bank            (write_bank),
    .write_row             (write_row),
    .count_read_unexpected (count_read_unexpected),
    .count_read_error      (count_read_error),
    .drop_in_valid         (drop_arrival_valid),
    .drop_in_set           (drop_arrival_set),
    .drop_in_way           (drop_arrival_way),
    .drop_valid            (drop_search_valid),
    .drop_slot             (drop_search_slot),
    .drop_tag_hit          (drop_tag_hit),
    .release_possible      (release_possible),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .release_ready         (release_ready),
    .count_sector_dropped  (count_sector_dropped),
    .buffer_valid          (buffer_valid),
    .buffer_row            (buffer_row),
    .beat_valid            (beat_valid),
    .beat_read             (beat_read),
    .beat_bank             (beat_bank),
    .beat_row              (beat_row),
    .beat_user             (beat_user),
    .beat_last             (beat_last),
    .credit_return         (credit_return),
    .delivery_unit         (delivery_unit),
    .unit_delivered        (unit_delivered)
  );

  hwc_reorder_buffer u_reorder_buffer (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ready        (ready),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (rready_q),
    .axi_rdata    (axi_rdata),
    .port_valid   (port_valid),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .buffer_valid (buffer_valid),
    .buffer_row   (buffer_row),
    .beat_valid   (beat_valid),
    .beat_read    (beat_read),
    .beat_bank    (beat_bank),
    .beat_row     (beat_row),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .out_valid    (mux_valid),
    .out_data     (mux_data),
    .out_user     (mux_user),
    .out_last     (mux_last)
  );

  hwc_stream_output #(
    .QUEUE_DEPTH (OUTPUT_QUEUE_DEPTH)
  ) u_stream_output (
    .clk_core          (clk_core),
    .rst_n             (port_rst_n),
    .test_mode         (test_mode),
    .in_valid          (mux_valid),
    .in_data           (mux_data),
    .in_user           (mux_user),
    .in_last           (mux_last),
    .seq_tvalid        (tvalid_q),
    .seq_tready        (seq_tready),
    .seq_tdata         (seq_tdata),
    .seq_tuser         (seq_tuser),
    .seq_tlast         (seq_tlast),
    .credit_return     (credit_return),
    .unit_free_valid   (unit_free_valid),
    .unit_free_number  (unit_free_number),
    .count_sector_sent (count_sector_sent)
  );

endmodule
