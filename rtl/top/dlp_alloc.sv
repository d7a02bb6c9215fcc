// ----------------------------------------------------------------------------
// dlp_alloc.sv : lane allocator and lane backlog counters
// ----------------------------------------------------------------------------

module dlp_alloc
  import dlp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,

  input  logic [NUM_PARTS-1:0]          cnt_valid,
  input  logic [NUM_PARTS-1:0][6:0]     cnt_xing,
  input  logic [NUM_PARTS-1:0][4:0]     cnt_count,
  input  logic [NUM_PARTS-1:0]          cnt_lost,

  input  logic [NUM_LANES-1:0]          word_sent,

  output logic [2:0]                    assign_lane,
  output logic [NUM_LANES-1:0]          assign_select,
  output logic [6:0]                    assign_xing,
  output logic                          assign_trunc,
  output logic [NUM_PARTS-1:0][4:0]     assign_counts,
  output logic [NUM_PARTS-1:0][2:0]     assign_rows,
  output logic [4:0]                    assign_total,
  output logic [15:0]                   assign_word0,
  output logic [15:0]                   assign_seed,
  output logic                          assign_short,
  output logic                          assign_idle,

  output logic [NUM_PARTS-1:0]          release_valid,
  output logic [6:0]                    release_xing,

  output logic                          inc_packets,
  output logic                          inc_truncated,
  output logic                          inc_lost,
  output logic [NUM_LANES-1:0][7:0]     lane_backlog,
  input  logic [NUM_LANES-1:0]          lane_enable,
  input  logic [NUM_LANES-1:0]          queue_near_full
);

  logic [NUM_LANES-1:0][7:0] backlog;
  logic [NUM_LANES-1:0][7:0] effective;

  logic                      a_valid;
  logic [6:0]                a_xing;
  logic [NUM_PARTS-1:0][4:0] a_counts;
  logic [6:0]                a_sum;
  logic                      a_lost;

  logic                      b_valid;
  logic [6:0]                b_xing;
  logic [NUM_PARTS-1:0][4:0] b_counts;
  logic [6:0]                b_sum;
  logic                      b_lost;
  logic [1:0][7:0]           b_quad_value;
  logic [1:0][2:0]           b_quad_lane;

  logic                      c_valid;
  logic [6:0]                c_xing;
  logic [NUM_PARTS-1:0][4:0] c_counts;
  logic                      c_lost;
  logic                      c_trunc;
  logic [2:0]                c_lane;
  logic [NUM_LANES-1:0]      c_select;
  logic [6:0]                c_length;
  logic [15:0]               c_word0;
  logic                      c_idle;

  logic                      assign_valid;
  logic                      assign_lost;
  logic                      assign_clk;

  // ==========================================================================
  // Step A: sum of counts
  // ==========================================================================

  // The four partitions run in step, so partition 0 carries the strobe and
  // the crossing number for all of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid  <= 1'b0;
      a_xing   <= '0;
      a_counts <= '0;
      a_sum    <= '0;
      a_lost   <= 1'b0;
    end else begin
      a_valid  <= cnt_valid[0];
      a_xing   <= cnt_xing[0];
      a_counts <= cnt_count;
      a_sum    <= 7'(cnt_count[0]) + 7'(cnt_count[1]) + 7'(cnt_count[2]) + 7'(cnt_count[3]);
      a_lost   <= |cnt_lost;
    end
  end

  // ==========================================================================
  // Step B: backlog sample, pairs and quads
  // ==========================================================================

  // A lane out of service compares as 0xFF and one whose writer queue is
  // nearly full as 0xFE, so either is passed over while a lane below the
  // backlog limit remains, and a packet given to a nearly full lane is
  // truncated and takes no queue entry
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      effective[lane][7:1] = backlog[lane][7:1] | {7{~lane_enable[lane] | queue_near_full[lane]}};
      effective[lane][0]   = ~lane_enable[lane] | (backlog[lane][0] & ~queue_near_full[lane]);
    end
  end

  // The previous crossing's update is registered one cycle before this step.
  // Within each group of four lanes all six comparisons run side by side, so
  // the least lane of the group is known after one comparator and a select.
  logic [1:0][7:0] quad_value_next;
  logic [1:0][2:0] quad_lane_next;

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      logic [3:0] least;
      for (int i = 0; i < 4; i++) begin
        least[i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j < i) begin
            least[i] = least[i] & (effective[4*quad+i] < effective[4*quad+j]);
          end else if (j > i) begin
            least[i] = least[i] & (effective[4*quad+i] <= effective[4*quad+j]);
          end
        end
      end
      quad_value_next[quad] = '0;
      quad_lane_next[quad]  = '0;
      for (int i = 0; i < 4; i++) begin
        if (least[i]) begin
          quad_value_next[quad] = quad_value_next[quad] | effective[4*quad+i];
          quad_lane_next[quad]  = quad_lane_next[quad] | 3'(4*quad+i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid      <= 1'b0;
      b_xing       <= '0;
      b_counts     <= '0;
      b_sum        <= '0;
      b_lost       <= 1'b0;
      b_quad_value <= '0;
      b_quad_lane  <= '0;
    end else begin
      b_valid      <= a_valid;
      b_xing       <= a_xing;
      b_counts     <= a_counts;
      b_sum        <= a_sum;
      b_lost       <= a_lost;
      b_quad_value <= quad_value_next;
      b_quad_lane  <= quad_lane_next;
    end
  end

  // ==========================================================================
  // Step C: least backlog lane, truncation, packet length
  // ==========================================================================

  logic [7:0] least_value;
  logic [2:0] least_lane;
  logic       trunc_next;

  always_comb begin
    if (b_quad_value[1] < b_quad_value[0]) begin
      least_value = b_quad_value[1];
      least_lane  = b_quad_lane[1];
    end else begin
      least_value = b_quad_value[0];
      least_lane  = b_quad_lane[0];
    end
    trunc_next = b_lost | (least_value >= 8'(BACKLOG_LIMIT));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid  <= 1'b0;
      c_xing   <= '0;
      c_counts <= '0;
      c_lost   <= 1'b0;
      c_trunc  <= 1'b0;
      c_lane   <= '0;
      c_select <= '0;
      c_length <= '0;
      c_word0  <= '0;
      c_idle   <= 1'b0;
    end else begin
      c_valid  <= b_valid;
      c_xing   <= b_xing;
      c_counts <= b_counts;
      c_lost   <= b_lost;
      c_trunc  <= trunc_next;
      c_lane   <= least_lane;
      c_select <= b_valid ? NUM_LANES'(1) << least_lane : '0;
      c_length <= trunc_next ? 7'd2 : b_sum + 7'd2;
      c_word0  <= {1'b1, trunc_next, b_xing, b_sum};
      c_idle   <= least_value == 8'd0;
    end
  end

  // ==========================================================================
  // Step D: backlog update and assignment
  // ==========================================================================

  // One adder per lane: the packet length, less one for a word sent
  function automatic logic [7:0] backlog_step(input logic add, input logic [6:0] length, input logic sent);
    logic [7:0] step;
    if (add) begin
      step = sent ? 8'(length) - 8'd1 : 8'(length);
    end else begin
      step = sent ? 8'hFF : 8'h00;
    end
    return step;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        backlog[lane] <= backlog[lane] + backlog_step(c_select[lane], c_length, word_sent[lane]);
      end
    end
  end

  // Rows per partition and in all, for the lane writer
  logic [NUM_PARTS-1:0][2:0] rows_next;
  logic [4:0]                total_next;

  always_comb begin
    total_next = '0;
    for (int part = 0; part < NUM_PARTS; part++) begin
      rows_next[part] = 3'((c_counts[part] + 5'd3) >> 2);
      total_next      = total_next + 5'(rows_next[part]);
    end
  end

  // Fields hold until the next assignment, so the CRC combination can
  // take them when the partitions' contributions arrive. The seed is the CRC
  // register after word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_valid  <= 1'b0;
      assign_select <= '0;
    end else begin
      assign_valid  <= c_valid;
      assign_select <= c_select;
    end
  end

  dlp_clk_gate u_gate_assign (
    .clk         (clk),
    .enable      (c_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (assign_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge assign_clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_lane   <= '0;
      assign_xing   <= '0;
      assign_trunc  <= 1'b0;
      assign_lost   <= 1'b0;
      assign_counts <= '0;
      assign_rows   <= '0;
      assign_total  <= '0;
      assign_word0  <= '0;
      assign_seed   <= '0;
      assign_short  <= 1'b0;
      assign_idle   <= 1'b0;
    end else begin
      assign_lane   <= c_lane;
      assign_xing   <= c_xing;
      assign_trunc  <= c_trunc;
      assign_lost   <= c_lost;
      assign_counts <= c_counts;
      assign_rows   <= rows_next;
      assign_total  <= total_next;
      assign_word0  <= c_word0;
      assign_seed   <= crc16_word(16'hFFFF, c_word0);
      assign_short  <= c_length == 7'd2;
      assign_idle   <= c_idle;
    end
  end

  // A partition with no cluster in the packet, or every partition of a
  // truncated packet, is released here at once, so a packet of two words
  // never waits in a lane writer's queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_xing  <= '0;
    end else begin
      for (int part = 0; part < NUM_PARTS; part++) begin
        release_valid[part] <= c_valid && (c_trunc || c_counts[part] == 5'd0);
      end
      release_xing <= c_xing;
    end
  end

  assign inc_packets   = assign_valid;
  assign inc_truncated = assign_valid & assign_trunc;
  assign inc_lost      = assign_valid & assign_lost;
  assign lane_backlog  = backlog;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The backlog sample in step B depends on the previous update being
  // registered, which needs the strobes four cycles apart
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!cnt_valid[0] || (!a_valid && !b_valid && !c_valid))
        else $error("dlp_alloc: crossings closer than four cycles");
      assert (!cnt_valid[0] || (cnt_valid == {NUM_PARTS{1'b1}} && cnt_xing == {NUM_PARTS{cnt_xing[0]}}))
        else $error("dlp_alloc: partitions out of step");
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        assert (!word_sent[lane] || backlog[lane] != 8'd0)
          else $error("dlp_alloc: lane %0d sent a word it was never given", lane);
        assert (backlog[lane] <= 8'(BACKLOG_BOUND))
          else $error("dlp_alloc: lane %0d backlog %0d", lane, backlog[lane]);
      end
    end
  end

endmodule
