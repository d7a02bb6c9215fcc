// ----------------------------------------------------------------------------
// dlp_lane_order.sv : lane order by rank for read arbitration
// ----------------------------------------------------------------------------

module dlp_lane_order
  import dlp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_LANES-1:0][8:0]           rank,
  output logic [NUM_LANES-1:0][NUM_LANES-1:0] ahead
);

  localparam int PAIRS = NUM_LANES * (NUM_LANES - 1) / 2;

  function automatic int pair_index(input int low, input int high);
    return low * NUM_LANES - low * (low + 1) / 2 + (high - low - 1);
  endfunction

  // ==========================================================================
  // Pairwise comparison
  // ==========================================================================

  // Lane k is ahead of lane j when its rank is lower, or equal and k is the
  // lower index. Only the upper half is registered, since the lower
  // half is its complement. The four arbiters share the register, so each
  // needs no more than an AND-OR per lane in its own cycle.
  logic [PAIRS-1:0] lower_wins;
  logic [PAIRS-1:0] lower_wins_next;

  always_comb begin
    for (int low = 0; low < NUM_LANES; low++) begin
      for (int high = low + 1; high < NUM_LANES; high++) begin
        lower_wins_next[pair_index(low, high)] = rank[low] <= rank[high];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_wins <= '0;
    end else begin
      lower_wins <= lower_wins_next;
    end
  end

  always_comb begin
    ahead = '0;
    for (int low = 0; low < NUM_LANES; low++) begin
      for (int high = low + 1; high < NUM_LANES; high++) begin
        ahead[low][high] = lower_wins[pair_index(low, high)];
        ahead[high][low] = ~lower_wins[pair_index(low, high)];
      end
    end
  end

endmodule
