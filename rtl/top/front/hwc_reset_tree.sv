// Core reset distribution and the ready state that opens the ports after the directory clear.
module hwc_reset_tree
  import hwc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_sync_n,       // from the core reset synchronizer
  input  logic              test_mode,
  input  logic [SLICES-1:0] init_done,

  output logic              rst_front_n,      // south strip
  output logic [SLICES-1:0] rst_slice_n,      // one per slice, beside its edge
  output logic              rst_band_n,       // north band
  output logic              rst_front_ports_n,  // beside the south pins
  output logic              rst_link_ports_n,   // beside the west pins
  output logic              rst_stream_ports_n, // beside the east pins
  output logic              ready
);

  logic              init_q;
  logic              armed_q;
  logic              ready_d;
  logic              armed_d;
  logic              init_all;
  logic              clk_ready;

  // RESET STAGE
  // One register per destination, placed beside it, so the synchronizer's output never drives a
  // wire across the die in one cycle. The port copies close the core ports on the edge at which
  // the copies take the reset, and the units behind them reset on the next. These copies are the
  // only registers that take the synchronizer's output, whose assertion follows the pin at any
  // time, and they have no clock gate, since a gate's enable would take it unregistered. Every
  // copy releases on the same edge.
  always_ff @(posedge clk_core) begin
    rst_front_n        <= rst_sync_n;
    rst_slice_n        <= {SLICES{rst_sync_n}};
    rst_band_n         <= rst_sync_n;
    rst_front_ports_n  <= rst_sync_n;
    rst_link_ports_n   <= rst_sync_n;
    rst_stream_ports_n <= rst_sync_n;
  end

  // READY
  // A slice whose own reset stages lag may still show init_done from before the reset, so the
  // ports open only after all four have been seen low and then high again.
  assign init_all = &init_done;
  assign armed_d  = armed_q | !init_all;
  assign ready_d  = armed_q & init_q;

  hwc_clock_gate u_gate_ready (
    .clk       (clk_core),
    .enable    ((init_all ^ init_q) | (armed_d ^ armed_q) | (ready_d ^ ready) | !rst_front_n),
    .test_mode (test_mode),
    .gated_clk (clk_ready)
  );

  always_ff @(posedge clk_ready) begin
    if (!rst_front_n) begin
      init_q  <= 1'b0;
      armed_q <= 1'b0;
      ready   <= 1'b0;
    end else begin
      init_q  <= init_all;
      armed_q <= armed_d;
      ready   <= ready_d;
    end
  end

endmodule
