// Drop intake: registers each slice's drop messages where they enter the band.
module hwc_drop_intake
  import hwc_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // SLICE NORTH OUTPUTS, SLICE s BANK b AT INDEX 2*s+b
  input  logic [7:0]                    drop_valid,
  input  logic [7:0][SET_BITS-1:0]      drop_set,
  input  logic [7:0][WAY_BITS-1:0]      drop_way,

  // TO THE DROP SEARCH
  output logic [7:0]                    arrival_valid,
  output logic [7:0][SET_BITS-1:0]      arrival_set,
  output logic [7:0][WAY_BITS-1:0]      arrival_way
);

  // Each slice has its own gate and registers, so that each group can sit
  // where that slice's wires enter and the gate enable stays local.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                               clk_gated;
    logic                               gate_enable;
    logic [1:0]                         valid;
    logic [1:0][SET_BITS-1:0]           set;
    logic [1:0][WAY_BITS-1:0]           way;

    // CLOCK GATE
    assign gate_enable = !rst_n || (|drop_valid[2*s +: 2]) || (|valid);

    hwc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (gate_enable),
      .test_mode (test_mode),
      .gated_clk (clk_gated)
    );

    // ARRIVAL REGISTERS
    always_ff @(posedge clk_gated) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= drop_valid[2*s +: 2];
      end
    end

    // set and way count only with their valid bit
    always_ff @(posedge clk_gated) begin
      set <= drop_set[2*s +: 2];
      way <= drop_way[2*s +: 2];
    end

    assign arrival_valid[2*s +: 2] = valid;
    assign arrival_set[2*s +: 2] = set;
    assign arrival_way[2*s +: 2] = way;
  end

endmodule
