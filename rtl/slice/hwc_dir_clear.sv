// Directory clear after reset: one row of both banks a cycle, then init_done.
module hwc_dir_clear
  import hwc_pkg::*;
(
  input  logic                clk,         // slice clock after the root gate
  input  logic                rst_n,
  input  logic                test_mode,
  output logic                clearing,
  output logic [SET_BITS-1:0] row,
  output logic                init_done
);

  logic clk_clear;

  hwc_clock_gate u_gate_clear (
    .clk       (clk),
    .enable    (~init_done | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_clear)
  );

  always_ff @(posedge clk_clear) begin
    if (!rst_n) begin
      row <= '0;
      init_done <= 1'b0;
    end else begin
      row <= row + 1'b1;
      if (row == SET_BITS'(CLEAR_CYCLES - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign clearing = ~init_done;

endmodule
