// Delay line that carries a request's context beside the slice pipeline.
module hwc_delay_line #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic                        clk_line;

  // LINE CLOCK
  hwc_clock_gate u_gate_line (
    .clk       (clk_core),
    .enable    (in_valid | (|valid_q) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_line)
  );

  // STAGES
  always_ff @(posedge clk_line) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk_line) begin
    data_q <= {data_q[DEPTH-2:0], in_data};
  end

  assign out_valid = valid_q[DEPTH-1];
  assign out_data  = data_q[DEPTH-1];

endmodule
