// ----------------------------------------------------------------------------
// dlp_crc_combine.sv : packet CRC from word 0 and partition contributions
// ----------------------------------------------------------------------------

module dlp_crc_combine
  import dlp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic [NUM_PARTS-1:0]        crc_valid,
  input  logic [NUM_PARTS-1:0][6:0]   crc_xing,
  input  logic [NUM_PARTS-1:0][15:0]  crc_value,

  input  logic [6:0]                  assign_xing,
  input  logic [2:0]                  assign_lane,
  input  logic                        assign_trunc,
  input  logic [NUM_PARTS-1:0][4:0]   assign_counts,
  input  logic [15:0]                 assign_seed,

  output logic                        done_valid,
  output logic [2:0]                  done_lane,
  output logic [15:0]                 done_crc
);

  // ==========================================================================
  // CRC matrices
  // ==========================================================================

  typedef logic [15:0][15:0] crc_matrix_t;

  // Rows of the state matrix raised to each power from 0 to 16 words. The
  // table is filled to 32 entries so that every count selects a defined
  // value, and counts above 16 never occur.
  function automatic logic [31:0][15:0][15:0] advance_table();
    logic [31:0][15:0][15:0] rows;
    logic [15:0]             column;
    rows = '0;
    for (int words = 0; words <= 16; words++) begin
      for (int j = 0; j < 16; j++) begin
        column = 16'd1 << j;
        for (int step = 0; step < words; step++) begin
          column = crc16_word(column, 16'h0000);
        end
        for (int i = 0; i < 16; i++) begin
          rows[words][i][j] = column[i];
        end
      end
    end
    return rows;
  endfunction

  function automatic logic [15:0] apply_rows(input crc_matrix_t rows, input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  localparam logic [31:0][15:0][15:0] ADVANCE = advance_table();

  // Counts after partition 0 are kept one-hot, so each matrix bit is an OR
  // of a few register bits rather than a decode of the count
  function automatic crc_matrix_t select_rows(input logic [16:0] one_hot);
    crc_matrix_t rows;
    rows = '0;
    for (int words = 0; words <= 16; words++) begin
      if (one_hot[words]) begin
        rows = rows | ADVANCE[words];
      end
    end
    return rows;
  endfunction

  // ==========================================================================
  // Sequence, one partition per cycle
  // ==========================================================================

  // The step of partition 0 runs in the cycle the contributions arrive, one
  // cycle after the last row is written, on the allocator's fields, which
  // hold until the next crossing's assignment four cycles later. It has its
  // own matrix so that no operand waits for the start strobe.
  logic [1:0]                       steps_left;
  logic [15:0]                      crc;
  logic [NUM_PARTS-1:1][15:0]       contribution;
  logic [NUM_PARTS-1:1][16:0]       words;
  logic                             body;
  logic [2:0]                       lane;

  logic [15:0]                      first_step;
  logic [15:0]                      next_step;
  logic                             step_clk;
  logic                             done_clk;

  assign first_step = apply_rows(ADVANCE[assign_counts[0]], assign_seed) ^ crc_value[0];
  assign next_step  = apply_rows(select_rows(words[1]), crc) ^ contribution[1];

  dlp_clk_gate u_gate_step (
    .clk         (clk),
    .enable      (crc_valid[0] || steps_left != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left   <= '0;
      crc          <= '0;
      contribution <= '0;
      words        <= '0;
      body         <= 1'b0;
      lane         <= '0;
    end else if (crc_valid[0]) begin
      steps_left   <= 2'd3;
      crc          <= first_step;
      contribution <= crc_value[NUM_PARTS-1:1];
      for (int part = 1; part < NUM_PARTS; part++) begin
        words[part] <= 17'd1 << assign_counts[part];
      end
      body         <= !assign_trunc && assign_counts != '0;
      lane         <= assign_lane;
    end else begin
      steps_left   <= steps_left - 2'd1;
      crc          <= next_step;
      contribution <= {16'h0000, contribution[NUM_PARTS-1:2]};
      words        <= {17'd0, words[NUM_PARTS-1:2]};
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // A packet without cluster words carries the seed, which its writer
  // takes from the allocator, so only packets with a body are delivered.
  // The result holds until the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= steps_left == 2'd1 && body;
    end
  end

  dlp_clk_gate u_gate_done (
    .clk         (clk),
    .enable      (steps_left == 2'd1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_lane <= '0;
      done_crc  <= '0;
    end else begin
      done_lane <= lane;
      done_crc  <= next_step;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && crc_valid[0]) begin
      assert (steps_left == 2'd0)
        else $error("dlp_crc_combine: contributions arrived during a combination");
      assert (crc_valid == {NUM_PARTS{1'b1}} && crc_xing == {NUM_PARTS{assign_xing}})
        else $error("dlp_crc_combine: contributions %h for crossing %0d", crc_xing, assign_xing);
      for (int part = 0; part < NUM_PARTS; part++) begin
        assert (assign_counts[part] <= 5'd16)
          else $error("dlp_crc_combine: partition %0d count %0d above 16", part, assign_counts[part]);
      end
    end
  end

endmodule
