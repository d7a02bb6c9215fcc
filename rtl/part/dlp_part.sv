// ----------------------------------------------------------------------------
// dlp_part.sv : Rolleston-DLP partition, 256 strips
// ----------------------------------------------------------------------------

module dlp_part
  import dlp_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_fe,
  input  logic                        rst_core_n,
  input  logic                        rst_fe_n,
  input  logic [1:0]                  part_id,

  input  logic [STRIPS_PER_PART-1:0]  hit,
  output logic                        fe_clk,

  input  logic                        nbr_lo_in,
  output logic [2:0]                  nbr_lo_out,
  input  logic [2:0]                  nbr_hi_in,
  output logic                        nbr_hi_out,

  input  logic                        xing_start,
  input  logic [6:0]                  xing_num,

  output logic                        cnt_valid,
  output logic [6:0]                  cnt_xing,
  output logic [4:0]                  cnt_count,
  output logic                        cnt_lost,
  output logic                        cnt_crc_valid,
  output logic [6:0]                  cnt_crc_xing,
  output logic [15:0]                 cnt_crc,

  input  logic                        rd_valid,
  input  logic [6:0]                  rd_xing,
  input  logic [1:0]                  rd_row,
  input  logic                        rd_last,
  input  logic                        rd_nodata,
  output logic                        rd_rvalid,
  output logic [63:0]                 rd_data,
  output logic [4:0]                  rd_count,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [3:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_PART_CHAINS-1:0] scan_in,
  output logic [SCAN_PART_CHAINS-1:0] scan_out
);

  logic                          xing_start_q;
  logic [6:0]                    xing_num_q;
  logic [1:0]                    part_id_q;

  logic [STRIPS_PER_PART-1:0]    mask;
  logic [STRIPS_PER_PART-1:0]    masked;

  logic                          count_strobe;
  logic [6:0]                    count_xing;
  logic [4:0]                    count_kept;
  logic [7:0]                    overflow_add;
  logic                          cluster_active;
  logic [1:0]                    cluster_phase;
  logic [6:0]                    cluster_xing;
  logic [FINDER_SLOTS-1:0]       cluster_valid;
  logic [FINDER_SLOTS-1:0][10:0] cluster_bits;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // part_id is tied at the top but still passes a register, like every other
  // input that arrives over the crossbar transport.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xing_start_q <= 1'b0;
      xing_num_q   <= '0;
      part_id_q    <= '0;
    end else begin
      xing_start_q <= xing_start;
      xing_num_q   <= xing_num;
      part_id_q    <= part_id;
    end
  end

  // ==========================================================================
  // Clock forwarding and scan
  // ==========================================================================

  dlp_clk_buf u_fe_clk_buf (
    .clk_in  (clk_fe),
    .clk_out (fe_clk)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Capture and masking
  // ==========================================================================

  dlp_part_front u_front (
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .hit        (hit),
    .mask       (mask),
    .mask_load  (xing_start_q),
    .masked     (masked),
    .nbr_lo_out (nbr_lo_out),
    .nbr_hi_out (nbr_hi_out)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  dlp_part_config u_config (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .overflow_add (overflow_add),
    .mask         (mask)
  );

  // ==========================================================================
  // Cluster finder
  // ==========================================================================

  dlp_part_finder u_finder (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .xing_start     (xing_start_q),
    .xing_num       (xing_num_q),
    .masked         (masked),
    .nbr_lo_in      (nbr_lo_in),
    .nbr_hi_in      (nbr_hi_in),
    .count_strobe   (count_strobe),
    .count_xing     (count_xing),
    .count_kept     (count_kept),
    .overflow_add   (overflow_add),
    .cluster_active (cluster_active),
    .cluster_phase  (cluster_phase),
    .cluster_xing   (cluster_xing),
    .cluster_valid  (cluster_valid),
    .cluster_bits   (cluster_bits)
  );

  // ==========================================================================
  // Cluster store
  // ==========================================================================

  dlp_part_store u_store (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .part_id       (part_id_q),
    .count_strobe  (count_strobe),
    .count_xing    (count_xing),
    .count_kept    (count_kept),
    .cluster_phase (cluster_phase),
    .cluster_slot  (cluster_xing[5:0]),
    .cluster_valid (cluster_valid),
    .cluster_bits  (cluster_bits),
    .cnt_valid     (cnt_valid),
    .cnt_xing      (cnt_xing),
    .cnt_count     (cnt_count),
    .cnt_lost      (cnt_lost),
    .rd_valid      (rd_valid),
    .rd_xing       (rd_xing),
    .rd_row        (rd_row),
    .rd_last       (rd_last),
    .rd_nodata     (rd_nodata),
    .rd_rvalid     (rd_rvalid),
    .rd_data       (rd_data),
    .rd_count      (rd_count)
  );

  // ==========================================================================
  // CRC contribution
  // ==========================================================================

  dlp_part_crc u_crc (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .part_id        (part_id_q),
    .cluster_active (cluster_active),
    .cluster_phase  (cluster_phase),
    .cluster_xing   (cluster_xing),
    .cluster_valid  (cluster_valid),
    .cluster_bits   (cluster_bits),
    .cnt_crc_valid  (cnt_crc_valid),
    .cnt_crc_xing   (cnt_crc_xing),
    .cnt_crc        (cnt_crc)
  );

endmodule
