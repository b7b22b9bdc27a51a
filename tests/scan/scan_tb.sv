// Shifts a known stream through every scan chain of a stitched netlist and checks each output.
module scan_tb;

  // chains.svh: CHAINS, MAX_LENGTH, CHAIN_LENGTH, CHAIN_INVERT
  `include "chains.svh"

  // STREAM
  // Per chain: a walking one, a walking zero, alternating bits, then a sequence seeded by the
  // chain, so that no other delay or neighbouring chain gives the same output.
  localparam int WALK = 24;
  localparam int ALTERNATE = 32;
  localparam int SEQUENCE = 64;
  localparam int PATTERN = 2 * WALK + ALTERNATE + SEQUENCE;
  localparam int CYCLES = MAX_LENGTH + PATTERN + 8;
  localparam int PERIOD = 10;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  bit stream [CHAINS][CYCLES];

  function automatic void build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h9e37 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK) begin
          stream[chain][cycle] = (cycle == 3 + chain % 8);
        end else if (cycle < 2 * WALK) begin
          stream[chain][cycle] = (cycle != WALK + 3 + chain % 8);
        end else if (cycle < 2 * WALK + ALTERNATE) begin
          stream[chain][cycle] = cycle[0] ^ chain[0];
        end else if (cycle < PATTERN) begin
          stream[chain][cycle] = state[0];
          state = {1'b0, state[15:1]} ^ (state[0] ? 16'hb400 : 16'h0000);
        end else begin
          stream[chain][cycle] = cycle[0] & cycle[2];
        end
      end
    end
  endfunction

  // SHIFT AND CHECK
  // After a cycle's edge, a chain's output holds the stream bit from length - 1 cycles before.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int failed;
    build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - CHAIN_LENGTH[chain] + 1;
        if (source < 0) continue;
        expected = stream[chain][source] ^ CHAIN_INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("FAIL chain %0d cycle %0d: out %b, expected stream bit %0d = %b",
                     chain, cycle, scan_out[chain], source, expected);
          end
          errors[chain]++;
        end
      end
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverting %0d: %0d bits checked, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < PATTERN) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
