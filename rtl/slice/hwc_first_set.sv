// Index of the lowest or highest set bit, as a balanced tree of pairwise choices.
module hwc_first_set #(
  parameter int WIDTH = 128,
  parameter bit HIGHEST = 1'b0,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [INDEX_BITS-1:0] index,     // meaningful while any is set
  output logic                  any
);

  localparam int LEVELS = INDEX_BITS;
  localparam int LEAVES = 1 << LEVELS;

  // LEAVES
  logic [LEAVES-1:0] leaf_present;

  assign leaf_present = LEAVES'(bits);

  // PAIRWISE LEVELS
  // The preferred half of a pair wins, and the upper half adds its level's index bit.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]            present;
    logic [NODES-1:0][level-1:0] position;

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (level == 1) begin : g_leaf_pair
        assign present[i] = leaf_present[2*i] | leaf_present[2*i+1];
        assign position[i] = HIGHEST ? leaf_present[2*i+1] : ~leaf_present[2*i];
      end else begin : g_pair
        assign present[i] = g_level[level-1].present[2*i] | g_level[level-1].present[2*i+1];
        if (HIGHEST) begin : g_upper_wins
          assign position[i] = g_level[level-1].present[2*i+1] ?
                               {1'b1, g_level[level-1].position[2*i+1]} :
                               {1'b0, g_level[level-1].position[2*i]};
        end else begin : g_lower_wins
          assign position[i] = g_level[level-1].present[2*i] ?
                               {1'b0, g_level[level-1].position[2*i]} :
                               {1'b1, g_level[level-1].position[2*i+1]};
        end
      end
    end
  end

  assign index = g_level[LEVELS].position[0];
  assign any = g_level[LEVELS].present[0];

endmodule
