// ----------------------------------------------------------------------------
// dlp_part_finder.sv : cluster start detection, ranking and selection
// ----------------------------------------------------------------------------

module dlp_part_finder
  import dlp_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              scan_en,
  input  logic                              xing_start,
  input  logic [6:0]                        xing_num,
  input  logic [STRIPS_PER_PART-1:0]        masked,
  input  logic                              nbr_lo_in,
  input  logic [2:0]                        nbr_hi_in,
  output logic                              count_strobe,
  output logic [6:0]                        count_xing,
  output logic [4:0]                        count_kept,
  output logic [7:0]                        overflow_add,
  output logic                              cluster_active,
  output logic [1:0]                        cluster_phase,
  output logic [6:0]                        cluster_xing,
  output logic [FINDER_SLOTS-1:0]           cluster_valid,
  output logic [FINDER_SLOTS-1:0][10:0]     cluster_bits
);

  localparam int GROUPS = STRIPS_PER_PART / 16;

  logic                               detect_strobe;
  logic                               rank_strobe;
  logic [6:0]                         detect_xing;

  logic                               first_start;
  logic [STRIPS_PER_PART-1:0]         starts;
  logic [GROUPS-1:0][3:0]             start_count;
  logic [4:0]                         pair_low [GROUPS/4];
  logic [4:0]                         pair_high [GROUPS/4];
  logic                               first_start_q;
  logic [GROUPS/4-1:0][3:0]           quad_prefix0;
  logic [GROUPS/4-1:0][4:0]           quad_prefix1;
  logic [GROUPS/4-1:0][4:0]           quad_prefix2;
  logic [GROUPS/4-1:0][5:0]           quad_prefix3;

  logic [7:0]                         quad_local [GROUPS];
  logic [7:0]                         octet_local [GROUPS];
  logic [7:0]                         inclusive [GROUPS];
  logic [7:0]                         total;
  logic [4:0]                         capped_total;
  logic [GROUPS-1:0][4:0]             group_end;
  logic [GROUPS:0][4:0]               offsets;
  logic [STRIPS_PER_PART+3:0]         extended;
  logic [GROUPS-1:0][2:0]             lower_count;

  logic                               select_active;
  logic [1:0]                         select_phase;
  logic                               group_active;
  logic [1:0]                         group_phase;
  logic [6:0]                         group_xing;

  logic                               detect_clk;
  logic                               prefix_clk;
  logic                               rank_clk;

  // Population count of 16 starts, at most 8 since a start follows a gap
  function automatic logic [3:0] count_group(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
    end
    return octet[0] + octet[1];
  endfunction

  // ==========================================================================
  // Crossing sequence
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      detect_strobe <= 1'b0;
      rank_strobe   <= 1'b0;
      count_strobe  <= 1'b0;
    end else begin
      detect_strobe <= xing_start;
      rank_strobe   <= detect_strobe;
      count_strobe  <= rank_strobe;
    end
  end

  dlp_clk_gate u_gate_detect_xing (
    .clk         (clk_core),
    .enable      (xing_start || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge detect_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      detect_xing <= '0;
    end else begin
      detect_xing <= xing_num;
    end
  end

  // count_xing loads with the rank registers, on their gated clock
  always_ff @(posedge rank_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_xing <= '0;
    end else begin
      count_xing <= detect_xing;
    end
  end

  // ==========================================================================
  // Start detection and group counts
  // ==========================================================================

  // The start at strip 0 depends on the lower neighbour, whose strip arrives
  // late over the channel. It is kept apart and joins the offsets as a carry
  // in cycle 2, so the counts here do not wait for it.
  assign first_start = masked[0] && !nbr_lo_in;
  assign starts      = masked & ~{masked[STRIPS_PER_PART-2:0], 1'b1};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      start_count[group] = count_group(starts[16*group +: 16]);
    end
  end

  // The first two prefix levels, within each quad of groups, are taken here
  // to shorten the rank stage.
  always_comb begin
    for (int quad = 0; quad < GROUPS/4; quad++) begin
      pair_low[quad]  = 5'(start_count[4*quad]) + 5'(start_count[4*quad+1]);
      pair_high[quad] = 5'(start_count[4*quad+2]) + 5'(start_count[4*quad+3]);
    end
  end

  dlp_clk_gate u_gate_prefix (
    .clk         (clk_core),
    .enable      (detect_strobe || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      first_start_q <= 1'b0;
      quad_prefix0  <= '0;
      quad_prefix1  <= '0;
      quad_prefix2  <= '0;
      quad_prefix3  <= '0;
    end else begin
      first_start_q <= first_start;
      for (int quad = 0; quad < GROUPS/4; quad++) begin
        quad_prefix0[quad] <= start_count[4*quad];
        quad_prefix1[quad] <= pair_low[quad];
        quad_prefix2[quad] <= pair_low[quad] + 5'(start_count[4*quad+2]);
        quad_prefix3[quad] <= 6'(pair_low[quad]) + 6'(pair_high[quad]);
      end
    end
  end

  // ==========================================================================
  // Rank offsets
  // ==========================================================================

  // Starts up to and including each group, from the quad level on. The start
  // at strip 0 enters as a carry in the first add of each chain. The offsets
  // are capped at 16, since no rank above 15 is ever selected.
  always_comb begin
    for (int quad = 0; quad < GROUPS/4; quad++) begin
      quad_local[4*quad]   = 8'(quad_prefix0[quad]);
      quad_local[4*quad+1] = 8'(quad_prefix1[quad]);
      quad_local[4*quad+2] = 8'(quad_prefix2[quad]);
      quad_local[4*quad+3] = 8'(quad_prefix3[quad]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group < 4) begin
        octet_local[group] = quad_local[group] + 8'(first_start_q);
      end else if (group < 8) begin
        octet_local[group] = quad_local[group] + quad_local[3] + 8'(first_start_q);
      end else if (group < 12) begin
        octet_local[group] = quad_local[group];
      end else begin
        octet_local[group] = quad_local[group] + quad_local[11];
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group < 8) begin
        inclusive[group] = octet_local[group];
      end else begin
        inclusive[group] = octet_local[group] + octet_local[7];
      end
    end
  end

  // The selection copy of the masked strips holds crossing N through cycle 6,
  // while the masking register already takes crossing N+1.
  dlp_clk_gate u_gate_rank (
    .clk         (clk_core),
    .enable      (rank_strobe || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      total     <= '0;
      group_end <= '0;
      extended  <= '0;
    end else begin
      total    <= inclusive[GROUPS-1];
      extended <= {nbr_hi_in, masked, nbr_lo_in};
      for (int group = 0; group < GROUPS; group++) begin
        group_end[group] <= (inclusive[group] > 8'd16) ? 5'd16 : inclusive[group][4:0];
      end
    end
  end

  assign offsets = {group_end, 5'd0};

  // Starts in the lower half of each group, shared by the slots
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      lower_count[group] = '0;
      for (int strip = 0; strip < 8; strip++) begin
        lower_count[group] = lower_count[group]
                             + 3'(extended[16*group+strip+1] && !extended[16*group+strip]);
      end
    end
  end

  // ==========================================================================
  // Count and overflow
  // ==========================================================================

  assign capped_total = offsets[GROUPS];
  assign count_kept   = (capped_total > 5'(MAX_CLUSTERS)) ? 5'(MAX_CLUSTERS) : capped_total;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_add <= '0;
    end else if (count_strobe && total > 8'(MAX_CLUSTERS)) begin
      overflow_add <= total - 8'(MAX_CLUSTERS);
    end else begin
      overflow_add <= '0;
    end
  end

  // ==========================================================================
  // Selection phases
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_active <= 1'b0;
      select_phase  <= '0;
    end else if (rank_strobe) begin
      select_active <= 1'b1;
      select_phase  <= '0;
    end else if (select_active) begin
      select_active <= (select_phase != 2'd3);
      select_phase  <= select_phase + 2'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_active   <= 1'b0;
      group_phase    <= '0;
      group_xing     <= '0;
      cluster_active <= 1'b0;
      cluster_phase  <= '0;
      cluster_xing   <= '0;
    end else begin
      group_active   <= select_active;
      group_phase    <= select_phase;
      group_xing     <= count_xing;
      cluster_active <= group_active;
      cluster_phase  <= group_phase;
      cluster_xing   <= group_xing;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  for (genvar slot = 0; slot < FINDER_SLOTS; slot++) begin : g_slot
    dlp_part_slot #(
      .SLOT (slot)
    ) u_slot (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_n),
      .select_active (select_active),
      .select_phase  (select_phase),
      .offsets       (offsets),
      .lower_count   (lower_count),
      .extended      (extended),
      .cluster_valid (cluster_valid[slot]),
      .cluster_bits  (cluster_bits[slot])
    );
  end

endmodule
