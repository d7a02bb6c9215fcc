// ----------------------------------------------------------------------------
// dlp_part_store_env.sv : cluster store under the read port's rules
// ----------------------------------------------------------------------------

// The store as the top sees it. A request that would read a ring slot
// that is not busy, which the top never sends, is dropped before the store,
// and each data output is 0 while its valid is low, where it has no meaning.
// The store must carry dlp_part_store_probe.patch, which brings out its busy
// bits as they stand after the current edge.
module dlp_part_store_env
  import dlp_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [1:0]                    part_id,

  input  logic                          count_strobe,
  input  logic [6:0]                    count_xing,
  input  logic [4:0]                    count_kept,

  input  logic [1:0]                    cluster_phase,
  input  logic [5:0]                    cluster_slot,
  input  logic [FINDER_SLOTS-1:0]       cluster_valid,
  input  logic [FINDER_SLOTS-1:0][10:0] cluster_bits,

  output logic                          cnt_valid,
  output logic [6:0]                    cnt_xing,
  output logic [4:0]                    cnt_count,
  output logic                          cnt_lost,

  input  logic                          rd_valid,
  input  logic [6:0]                    rd_xing,
  input  logic [1:0]                    rd_row,
  input  logic                          rd_last,
  input  logic                          rd_nodata,
  output logic                          rd_rvalid,
  output logic [63:0]                   rd_data,
  output logic [4:0]                    rd_count
);

  logic [RING_SLOTS-1:0]      busy_next;
  logic                       allowed;

  logic                       store_cnt_valid;
  logic [6:0]                 store_cnt_xing;
  logic [4:0]                 store_cnt_count;
  logic                       store_cnt_lost;
  logic                       store_rd_rvalid;
  logic [63:0]                store_rd_data;
  logic [4:0]                 store_rd_count;

  // ==========================================================================
  // Read rule
  // ==========================================================================

  // The store takes the slot's count in the cycle after the request, so the
  // slot must be busy after this edge
  assign allowed = rd_nodata || busy_next[rd_xing[5:0]];

  // ==========================================================================
  // Store
  // ==========================================================================

  dlp_part_store u_store (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .part_id         (part_id),
    .count_strobe    (count_strobe),
    .count_xing      (count_xing),
    .count_kept      (count_kept),
    .cluster_phase   (cluster_phase),
    .cluster_slot    (cluster_slot),
    .cluster_valid   (cluster_valid),
    .cluster_bits    (cluster_bits),
    .cnt_valid       (store_cnt_valid),
    .cnt_xing        (store_cnt_xing),
    .cnt_count       (store_cnt_count),
    .cnt_lost        (store_cnt_lost),
    .rd_valid        (rd_valid && allowed),
    .rd_xing         (rd_xing),
    .rd_row          (rd_row),
    .rd_last         (rd_last),
    .rd_nodata       (rd_nodata),
    .rd_rvalid       (store_rd_rvalid),
    .rd_data         (store_rd_data),
    .rd_count        (store_rd_count),
    .probe_busy_next (busy_next)
  );

  // ==========================================================================
  // Data outputs with their valid
  // ==========================================================================

  assign cnt_valid = store_cnt_valid;
  assign cnt_xing  = store_cnt_valid ? store_cnt_xing : '0;
  assign cnt_count = store_cnt_valid ? store_cnt_count : '0;
  assign cnt_lost  = store_cnt_valid && store_cnt_lost;
  assign rd_rvalid = store_rd_rvalid;
  assign rd_data   = store_rd_rvalid ? store_rd_data : '0;
  assign rd_count  = store_rd_rvalid ? store_rd_count : '0;

endmodule
