// Victim choice: the free way of highest rank, found from decoded ranks.
module hwc_victim
  import hwc_pkg::*;
(
  input  logic [WAYS-1:0]             free,      // candidate ways, all zero unless allocating
  input  logic [WAYS-1:0][WAYS-2:0]   rank,      // thermometer codes, a permutation over the set
  output logic [WAYS-1:0]             victim,    // one-hot, zero when no way is free
  output logic [WAYS-1:0]             lower,     // ranks below the victim's
  output logic                        any_free
);

  logic [WAYS-1:0][WAYS-2:0] rank_of;            // [way][rank], one-hot below the top rank
  logic [WAYS-2:0]           free_above;         // a free way ranks above this rank

  // RANK DECODE
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      rank_of[w][0] = ~rank[w][0];
      for (int r = 1; r < WAYS - 1; r++) begin
        rank_of[w][r] = rank[w][r-1] & ~rank[w][r];
      end
    end
  end

  // FREE WAYS ABOVE EACH RANK
  always_comb begin
    for (int r = 0; r < WAYS - 1; r++) begin
      free_above[r] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        free_above[r] = free_above[r] | (free[w] & rank[w][r]);
      end
    end
  end

  assign any_free = |free;

  // VICTIM AND SHIFTED WAYS
  // No free way ranks above the top rank, so the decode stops below it.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lower[w] = |(rank_of[w] & free_above);
      victim[w] = free[w] & ~lower[w];
    end
  end

endmodule
