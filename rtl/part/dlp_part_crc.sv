// ----------------------------------------------------------------------------
// dlp_part_crc.sv : CRC contribution of the kept clusters
// ----------------------------------------------------------------------------

module dlp_part_crc
  import dlp_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          scan_en,
  input  logic [1:0]                    part_id,
  input  logic                          cluster_active,
  input  logic [1:0]                    cluster_phase,
  input  logic [6:0]                    cluster_xing,
  input  logic [FINDER_SLOTS-1:0]       cluster_valid,
  input  logic [FINDER_SLOTS-1:0][10:0] cluster_bits,
  output logic                          cnt_crc_valid,
  output logic [6:0]                    cnt_crc_xing,
  output logic [15:0]                   cnt_crc
);

  localparam int VECTOR_BITS = 16 + 16 * FINDER_SLOTS;

  typedef logic [VECTOR_BITS-1:0] vector_t;

  logic [15:0] crc_start;
  vector_t     crc_vector;
  logic [15:0] crc_after [FINDER_SLOTS+1];
  logic [15:0] crc_next;
  logic        crc_final;
  logic        crc_clk;
  logic        crc_xing_clk;

  // Register value after `count` words when only input bit `index` is set
  function automatic logic [15:0] unit_response(input int count, input int index);
    vector_t     unit;
    logic [15:0] value;
    unit  = vector_t'(1) << index;
    value = unit[15:0];
    for (int word = 0; word < count; word++) begin
      value = crc16_word(value, unit[16+16*word +: 16]);
    end
    return value;
  endfunction

  // Inputs that feed one result bit after `count` words
  function automatic vector_t result_row(input int count, input logic [3:0] result_bit);
    vector_t     row;
    logic [15:0] response;
    for (int index = 0; index < VECTOR_BITS; index++) begin
      response   = unit_response(count, index);
      row[index] = response[result_bit];
    end
    return row;
  endfunction

  // ==========================================================================
  // Update
  // ==========================================================================

  // Each crossing starts again from zero
  assign crc_start = (cluster_phase == 2'd0) ? 16'd0 : cnt_crc;

  always_comb begin
    crc_vector[15:0] = crc_start;
    for (int slot = 0; slot < FINDER_SLOTS; slot++) begin
      crc_vector[16+16*slot +: 16] = {part_id, cluster_bits[slot], cluster_xing[2:0]};
    end
  end

  // The CRC is linear, so each result bit after one to FINDER_SLOTS words is
  // a flat parity of the inputs. This keeps the update to one XOR tree deep
  // instead of a chain of word steps.
  assign crc_after[0] = crc_start;

  for (genvar count = 1; count <= FINDER_SLOTS; count++) begin : g_count
    for (genvar result_bit = 0; result_bit < 16; result_bit++) begin : g_bit
      localparam vector_t ROW = result_row(count, 4'(result_bit));
      assign crc_after[count][result_bit] = ^(crc_vector & ROW);
    end
  end

  // Valid slots always form a prefix
  always_comb begin
    crc_next = crc_after[0];
    for (int slot = 0; slot < FINDER_SLOTS; slot++) begin
      if (cluster_valid[slot]) begin
        crc_next = crc_after[slot+1];
      end
    end
  end

  assign crc_final = cluster_active && (cluster_phase == 2'd3);

  // ==========================================================================
  // Contribution
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cnt_crc_valid <= 1'b0;
    end else begin
      cnt_crc_valid <= crc_final;
    end
  end

  // The running register is the output itself. It holds the crossing's final
  // value in the cycle in which cnt_crc_valid is high.
  dlp_clk_gate u_gate_crc (
    .clk         (clk_core),
    .enable      (cluster_active || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge crc_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cnt_crc <= '0;
    end else begin
      cnt_crc <= crc_next;
    end
  end

  dlp_clk_gate u_gate_crc_xing (
    .clk         (clk_core),
    .enable      (crc_final || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (crc_xing_clk)
  );

  always_ff @(posedge crc_xing_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cnt_crc_xing <= '0;
    end else begin
      cnt_crc_xing <= cluster_xing;
    end
  end

endmodule
