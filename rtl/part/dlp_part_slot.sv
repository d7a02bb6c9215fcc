// ----------------------------------------------------------------------------
// dlp_part_slot.sv : one finder slot, picks the start of one rank
// ----------------------------------------------------------------------------

module dlp_part_slot
  import dlp_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                                    clk_core,
  input  logic                                    rst_core_n,
  input  logic                                    select_active,
  input  logic [1:0]                              select_phase,
  input  logic [STRIPS_PER_PART/16:0][4:0]        offsets,
  input  logic [STRIPS_PER_PART/16-1:0][2:0]      lower_count,
  input  logic [STRIPS_PER_PART+3:0]              extended,
  output logic                                    cluster_valid,
  output logic [10:0]                             cluster_bits
);

  localparam int GROUPS = STRIPS_PER_PART / 16;
  localparam int WINDOW = 20;

  logic [4:0]              select_rank;
  logic [GROUPS-1:0]       group_hit;
  logic [WINDOW-1:0]       pick_window;
  logic [2:0]              group_local [GROUPS];
  logic [2:0]              pick_local;
  logic [3:0]              pick_index;
  logic [2:0]              pick_lower;

  logic                    group_valid;
  logic [WINDOW-1:0]       group_window;
  logic [2:0]              local_rank;
  logic [3:0]              group_index;
  logic [2:0]              lower_starts;

  logic [15:0]             starts;
  logic [2:0]              upper_rank;
  logic [1:0]              starts_upto [4][16];
  logic [1:0]              starts_below [16];
  logic [2:0]              half_rank [16];
  logic [15:0]             match;
  logic [3:0]              position;
  logic [2:0]              pattern;

  // ==========================================================================
  // Group pick
  // ==========================================================================

  // The rank wanted in this cycle: c * FINDER_SLOTS + SLOT
  assign select_rank = 5'(select_phase) * 5'(FINDER_SLOTS) + 5'(SLOT);

  // Offsets never fall, so at most one group holds the rank. The rank within
  // the group is taken for every group, beside the compares, and a group
  // holds at most eight starts, so three bits are enough.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_hit[group]   = (offsets[group] <= select_rank) && (select_rank < offsets[group+1]);
      group_local[group] = 3'(select_rank - offsets[group]);
    end
  end

  // One-hot select of the group's strips, from its lower neighbour strip up
  // to the third strip above it
  always_comb begin
    pick_window = '0;
    pick_local  = '0;
    pick_index  = '0;
    pick_lower  = '0;
    for (int group = 0; group < GROUPS; group++) begin
      pick_window = pick_window | ({WINDOW{group_hit[group]}} & extended[16*group +: WINDOW]);
      pick_local  = pick_local | ({3{group_hit[group]}} & group_local[group]);
      pick_index  = pick_index | ({4{group_hit[group]}} & 4'(group));
      pick_lower  = pick_lower | ({3{group_hit[group]}} & lower_count[group]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_valid  <= 1'b0;
      group_window <= '0;
      local_rank   <= '0;
      group_index  <= '0;
      lower_starts <= '0;
    end else begin
      group_valid  <= select_active && (|group_hit);
      group_window <= pick_window;
      local_rank   <= pick_local;
      group_index  <= pick_index;
      lower_starts <= pick_lower;
    end
  end

  // ==========================================================================
  // Strip pick
  // ==========================================================================

  always_comb begin
    for (int strip = 0; strip < 16; strip++) begin
      starts[strip] = group_window[strip+1] && !group_window[strip];
    end
  end

  // The group is searched as two halves of eight strips side by side. Each
  // half holds at most four starts, so a start has at most three below it
  // in its half. Where the rank lies in the other half, the rank sought in
  // this one is out of reach and nothing matches.
  assign upper_rank = local_rank - lower_starts;

  always_comb begin
    for (int strip = 0; strip < 16; strip++) begin
      starts_upto[0][strip] = 2'(starts[strip]);
    end
    for (int level = 0; level < 3; level++) begin
      for (int strip = 0; strip < 16; strip++) begin
        if ((strip & (1 << level)) != 0) begin
          starts_upto[level+1][strip] = starts_upto[level][strip]
                                        + starts_upto[level][((strip >> level) << level) - 1];
        end else begin
          starts_upto[level+1][strip] = starts_upto[level][strip];
        end
      end
    end
    for (int strip = 0; strip < 16; strip++) begin
      if (strip % 8 == 0) begin
        starts_below[strip] = '0;
      end else begin
        starts_below[strip] = starts_upto[3][strip-1];
      end
      half_rank[strip] = (strip < 8) ? local_rank : upper_rank;
    end
  end

  always_comb begin
    position = '0;
    pattern  = '0;
    for (int strip = 0; strip < 16; strip++) begin
      match[strip] = starts[strip] && (3'(starts_below[strip]) == half_rank[strip]);
      position = position | ({4{match[strip]}} & 4'(strip));
      pattern  = pattern | ({3{match[strip]}} & group_window[strip+4 -: 3]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cluster_valid <= 1'b0;
      cluster_bits  <= '0;
    end else begin
      cluster_valid <= group_valid;
      cluster_bits  <= {group_index, position, pattern};
    end
  end

endmodule
