// ----------------------------------------------------------------------------
// dlp_top.sv : Rolleston-DLP top level
// ----------------------------------------------------------------------------

module dlp_top
  import dlp_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  input  logic [NUM_STRIPS-1:0]     hit,
  output logic [NUM_PARTS-1:0]      fe_clk,

  output logic [16*NUM_LANES-1:0]   lane_data,
  output logic [NUM_LANES-1:0]      lane_valid,
  output logic [NUM_LANES-1:0]      lane_clk,

  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  input  logic                      scan_en,
  input  logic                      test_mode,
  // The top's own chains are stitched in the layout, so their inputs are
  // open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Clocks and resets
  logic                               clk_core_root;
  logic                               clk_fe_root;
  logic                               clk_link_root;
  logic                               pclk_root;
  logic [NUM_PARTS-1:0]               rst_core_part_n;
  logic [NUM_PARTS-1:0]               rst_fe_part_n;
  logic [NUM_PARTS-1:0]               rst_core_band_n;
  logic [NUM_PARTS-1:0]               rst_link_band_n;
  logic                               rst_pclk_n;
  logic                               xing_pre;
  logic [6:0]                         xing_num;
  logic                               link_phase;

  // Partition pins. Partition 0's lower and partition 3's upper neighbour
  // outputs have no neighbour to go to.
  logic [NUM_PARTS-1:0]               part_xing_start;
  logic [NUM_PARTS-1:0][6:0]          part_xing_num;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0][2:0]          part_nbr_lo_out;
  logic [NUM_PARTS-1:0]               part_nbr_hi_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0]               part_cnt_valid;
  logic [NUM_PARTS-1:0][6:0]          part_cnt_xing;
  logic [NUM_PARTS-1:0][4:0]          part_cnt_count;
  logic [NUM_PARTS-1:0]               part_cnt_lost;
  logic [NUM_PARTS-1:0]               part_cnt_crc_valid;
  logic [NUM_PARTS-1:0][6:0]          part_cnt_crc_xing;
  logic [NUM_PARTS-1:0][15:0]         part_cnt_crc;
  logic [NUM_PARTS-1:0]               part_rd_valid;
  logic [NUM_PARTS-1:0][6:0]          part_rd_xing;
  logic [NUM_PARTS-1:0][1:0]          part_rd_row;
  logic [NUM_PARTS-1:0]               part_rd_last;
  logic [NUM_PARTS-1:0]               part_rd_nodata;
  logic [NUM_PARTS-1:0]               part_rd_rvalid;
  logic [NUM_PARTS-1:0][63:0]         part_rd_data;
  logic [NUM_PARTS-1:0][4:0]          part_rd_count;
  logic [NUM_PARTS-1:0]               part_cfg_valid;
  logic [NUM_PARTS-1:0]               part_cfg_write;
  logic [NUM_PARTS-1:0][3:0]          part_cfg_addr;
  logic [NUM_PARTS-1:0][31:0]         part_cfg_wdata;
  logic [NUM_PARTS-1:0]               part_cfg_rvalid;
  logic [NUM_PARTS-1:0][31:0]         part_cfg_rdata;

  // Receive side of the transport
  logic [NUM_PARTS-1:0]               cnt_valid;
  logic [NUM_PARTS-1:0][6:0]          cnt_xing;
  logic [NUM_PARTS-1:0][4:0]          cnt_count;
  logic [NUM_PARTS-1:0]               cnt_lost;
  logic [NUM_PARTS-1:0]               crc_valid;
  logic [NUM_PARTS-1:0][6:0]          crc_xing;
  logic [NUM_PARTS-1:0][15:0]         crc_value;
  logic [NUM_PARTS-1:0]               rx_rvalid;
  logic [NUM_PARTS-1:0][63:0]         rx_data;
  logic [NUM_PARTS-1:0][4:0]          rx_count;

  // Configuration bus
  logic [NUM_PARTS-1:0]               cfg_valid;
  logic                               cfg_write;
  logic [3:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [NUM_PARTS-1:0]               cfg_rvalid;
  logic [NUM_PARTS-1:0][31:0]         cfg_rdata;

  // Allocator and CRC
  logic [2:0]                         assign_lane;
  logic [NUM_LANES-1:0]               assign_select;
  logic [6:0]                         assign_xing;
  logic                               assign_trunc;
  logic [NUM_PARTS-1:0][4:0]          assign_counts;
  logic [NUM_PARTS-1:0][2:0]          assign_rows;
  logic [4:0]                         assign_total;
  logic [15:0]                        assign_word0;
  logic [15:0]                        assign_seed;
  logic                               assign_short;
  logic                               assign_idle;
  logic [NUM_PARTS-1:0]               release_valid;
  logic [6:0]                         release_xing;
  logic                               inc_packets;
  logic                               inc_truncated;
  logic                               inc_lost;
  logic [NUM_LANES-1:0][7:0]          lane_backlog;
  logic [NUM_LANES-1:0]               lane_enable;
  logic [NUM_LANES-1:0]               queue_near_full;
  logic                               done_valid;
  logic [2:0]                         done_lane;
  logic [15:0]                        done_crc;

  // Crossbar, indexed [partition][lane]
  logic [NUM_PARTS-1:0][NUM_LANES-1:0]       request_valid;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0][6:0]  request_xing;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0][1:0]  request_row;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0]       request_last;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0][1:0]  request_slot;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0]       request_idle;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0]       grant;
  logic [NUM_PARTS-1:0][NUM_LANES-1:0]       resp_valid;
  logic [NUM_PARTS-1:0][1:0]                 resp_slot;
  logic [NUM_PARTS-1:0][1:0]                 resp_row;
  logic [NUM_PARTS-1:0][63:0]                resp_data;
  logic [NUM_PARTS-1:0][4:0]                 resp_count;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]       ahead;

  // Lanes
  logic [NUM_LANES-1:0]               write_valid;
  logic [NUM_LANES-1:0][7:0]          write_addr;
  logic [NUM_LANES-1:0][15:0]         write_data;
  logic [NUM_LANES-1:0][7:0]          publish_pointer;
  logic [NUM_LANES-1:0][7:0]          read_pointer;
  logic [NUM_LANES-1:0]               read_enable;
  logic [NUM_LANES-1:0][7:0]          read_addr;
  logic [NUM_LANES-1:0][15:0]         read_data;
  logic [NUM_LANES-1:0][8:0]          rank;
  logic [NUM_LANES-1:0]               word_sent;

  // ==========================================================================
  // Clocks, resets and APB
  // ==========================================================================

  dlp_crg u_crg (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_core_root (clk_core_root),
    .clk_fe_root   (clk_fe_root),
    .clk_link_root (clk_link_root),
    .pclk_root     (pclk_root),
    .rst_core_part_n (rst_core_part_n),
    .rst_fe_part_n   (rst_fe_part_n),
    .rst_core_band_n (rst_core_band_n),
    .rst_link_band_n (rst_link_band_n),
    .rst_pclk_n    (rst_pclk_n),
    .xing_pre      (xing_pre),
    .xing_num      (xing_num),
    .link_phase    (link_phase)
  );

  dlp_apb u_apb (
    .pclk_root     (pclk_root),
    .rst_pclk_n    (rst_pclk_n),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk_core_root (clk_core_root),
    .rst_core_n    (rst_core_band_n[0]),
    .inc_packets   (inc_packets),
    .inc_truncated (inc_truncated),
    .inc_lost      (inc_lost),
    .lane_backlog  (lane_backlog),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .lane_enable   (lane_enable)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  dlp_part u_part0 (
    .clk_core      (clk_core_root),
    .clk_fe        (clk_fe_root),
    .rst_core_n    (rst_core_part_n[0]),
    .rst_fe_n      (rst_fe_part_n[0]),
    .part_id       (2'd0),
    .hit           (hit[255:0]),
    .fe_clk        (fe_clk[0]),
    .nbr_lo_in     (1'b0),
    .nbr_lo_out    (part_nbr_lo_out[0]),
    .nbr_hi_in     (part_nbr_lo_out[1]),
    .nbr_hi_out    (part_nbr_hi_out[0]),
    .xing_start    (part_xing_start[0]),
    .xing_num      (part_xing_num[0]),
    .cnt_valid     (part_cnt_valid[0]),
    .cnt_xing      (part_cnt_xing[0]),
    .cnt_count     (part_cnt_count[0]),
    .cnt_lost      (part_cnt_lost[0]),
    .cnt_crc_valid (part_cnt_crc_valid[0]),
    .cnt_crc_xing  (part_cnt_crc_xing[0]),
    .cnt_crc       (part_cnt_crc[0]),
    .rd_valid      (part_rd_valid[0]),
    .rd_xing       (part_rd_xing[0]),
    .rd_row        (part_rd_row[0]),
    .rd_last       (part_rd_last[0]),
    .rd_nodata     (part_rd_nodata[0]),
    .rd_rvalid     (part_rd_rvalid[0]),
    .rd_data       (part_rd_data[0]),
    .rd_count      (part_rd_count[0]),
    .cfg_valid     (part_cfg_valid[0]),
    .cfg_write     (part_cfg_write[0]),
    .cfg_addr      (part_cfg_addr[0]),
    .cfg_wdata     (part_cfg_wdata[0]),
    .cfg_rvalid    (part_cfg_rvalid[0]),
    .cfg_rdata     (part_cfg_rdata[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 0 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 0 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  dlp_part u_part1 (
    .clk_core      (clk_core_root),
    .clk_fe        (clk_fe_root),
    .rst_core_n    (rst_core_part_n[1]),
    .rst_fe_n      (rst_fe_part_n[1]),
    .part_id       (2'd1),
    .hit           (hit[511:256]),
    .fe_clk        (fe_clk[1]),
    .nbr_lo_in     (part_nbr_hi_out[0]),
    .nbr_lo_out    (part_nbr_lo_out[1]),
    .nbr_hi_in     (part_nbr_lo_out[2]),
    .nbr_hi_out    (part_nbr_hi_out[1]),
    .xing_start    (part_xing_start[1]),
    .xing_num      (part_xing_num[1]),
    .cnt_valid     (part_cnt_valid[1]),
    .cnt_xing      (part_cnt_xing[1]),
    .cnt_count     (part_cnt_count[1]),
    .cnt_lost      (part_cnt_lost[1]),
    .cnt_crc_valid (part_cnt_crc_valid[1]),
    .cnt_crc_xing  (part_cnt_crc_xing[1]),
    .cnt_crc       (part_cnt_crc[1]),
    .rd_valid      (part_rd_valid[1]),
    .rd_xing       (part_rd_xing[1]),
    .rd_row        (part_rd_row[1]),
    .rd_last       (part_rd_last[1]),
    .rd_nodata     (part_rd_nodata[1]),
    .rd_rvalid     (part_rd_rvalid[1]),
    .rd_data       (part_rd_data[1]),
    .rd_count      (part_rd_count[1]),
    .cfg_valid     (part_cfg_valid[1]),
    .cfg_write     (part_cfg_write[1]),
    .cfg_addr      (part_cfg_addr[1]),
    .cfg_wdata     (part_cfg_wdata[1]),
    .cfg_rvalid    (part_cfg_rvalid[1]),
    .cfg_rdata     (part_cfg_rdata[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 1 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 1 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  dlp_part u_part2 (
    .clk_core      (clk_core_root),
    .clk_fe        (clk_fe_root),
    .rst_core_n    (rst_core_part_n[2]),
    .rst_fe_n      (rst_fe_part_n[2]),
    .part_id       (2'd2),
    .hit           (hit[767:512]),
    .fe_clk        (fe_clk[2]),
    .nbr_lo_in     (part_nbr_hi_out[1]),
    .nbr_lo_out    (part_nbr_lo_out[2]),
    .nbr_hi_in     (part_nbr_lo_out[3]),
    .nbr_hi_out    (part_nbr_hi_out[2]),
    .xing_start    (part_xing_start[2]),
    .xing_num      (part_xing_num[2]),
    .cnt_valid     (part_cnt_valid[2]),
    .cnt_xing      (part_cnt_xing[2]),
    .cnt_count     (part_cnt_count[2]),
    .cnt_lost      (part_cnt_lost[2]),
    .cnt_crc_valid (part_cnt_crc_valid[2]),
    .cnt_crc_xing  (part_cnt_crc_xing[2]),
    .cnt_crc       (part_cnt_crc[2]),
    .rd_valid      (part_rd_valid[2]),
    .rd_xing       (part_rd_xing[2]),
    .rd_row        (part_rd_row[2]),
    .rd_last       (part_rd_last[2]),
    .rd_nodata     (part_rd_nodata[2]),
    .rd_rvalid     (part_rd_rvalid[2]),
    .rd_data       (part_rd_data[2]),
    .rd_count      (part_rd_count[2]),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_write     (part_cfg_write[2]),
    .cfg_addr      (part_cfg_addr[2]),
    .cfg_wdata     (part_cfg_wdata[2]),
    .cfg_rvalid    (part_cfg_rvalid[2]),
    .cfg_rdata     (part_cfg_rdata[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 2 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 2 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  dlp_part u_part3 (
    .clk_core      (clk_core_root),
    .clk_fe        (clk_fe_root),
    .rst_core_n    (rst_core_part_n[3]),
    .rst_fe_n      (rst_fe_part_n[3]),
    .part_id       (2'd3),
    .hit           (hit[1023:768]),
    .fe_clk        (fe_clk[3]),
    .nbr_lo_in     (part_nbr_hi_out[2]),
    .nbr_lo_out    (part_nbr_lo_out[3]),
    .nbr_hi_in     (3'b000),
    .nbr_hi_out    (part_nbr_hi_out[3]),
    .xing_start    (part_xing_start[3]),
    .xing_num      (part_xing_num[3]),
    .cnt_valid     (part_cnt_valid[3]),
    .cnt_xing      (part_cnt_xing[3]),
    .cnt_count     (part_cnt_count[3]),
    .cnt_lost      (part_cnt_lost[3]),
    .cnt_crc_valid (part_cnt_crc_valid[3]),
    .cnt_crc_xing  (part_cnt_crc_xing[3]),
    .cnt_crc       (part_cnt_crc[3]),
    .rd_valid      (part_rd_valid[3]),
    .rd_xing       (part_rd_xing[3]),
    .rd_row        (part_rd_row[3]),
    .rd_last       (part_rd_last[3]),
    .rd_nodata     (part_rd_nodata[3]),
    .rd_rvalid     (part_rd_rvalid[3]),
    .rd_data       (part_rd_data[3]),
    .rd_count      (part_rd_count[3]),
    .cfg_valid     (part_cfg_valid[3]),
    .cfg_write     (part_cfg_write[3]),
    .cfg_addr      (part_cfg_addr[3]),
    .cfg_wdata     (part_cfg_wdata[3]),
    .cfg_rvalid    (part_cfg_rvalid[3]),
    .cfg_rdata     (part_cfg_rdata[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 3 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 3 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Transport registers
  // ==========================================================================

  for (genvar part = 0; part < NUM_PARTS; part++) begin : g_transport
    dlp_transport u_transport (
      .clk                (clk_core_root),
      .rst_n              (rst_core_band_n[part]),
      .top_xing_pre       (xing_pre),
      .top_xing_num       (xing_num),
      .part_xing_start    (part_xing_start[part]),
      .part_xing_num      (part_xing_num[part]),
      .top_cfg_valid      (cfg_valid[part]),
      .top_cfg_write      (cfg_write),
      .top_cfg_addr       (cfg_addr),
      .top_cfg_wdata      (cfg_wdata),
      .part_cfg_valid     (part_cfg_valid[part]),
      .part_cfg_write     (part_cfg_write[part]),
      .part_cfg_addr      (part_cfg_addr[part]),
      .part_cfg_wdata     (part_cfg_wdata[part]),
      .part_cfg_rvalid    (part_cfg_rvalid[part]),
      .part_cfg_rdata     (part_cfg_rdata[part]),
      .top_cfg_rvalid     (cfg_rvalid[part]),
      .top_cfg_rdata      (cfg_rdata[part]),
      .part_cnt_valid     (part_cnt_valid[part]),
      .part_cnt_xing      (part_cnt_xing[part]),
      .part_cnt_count     (part_cnt_count[part]),
      .part_cnt_lost      (part_cnt_lost[part]),
      .part_cnt_crc_valid (part_cnt_crc_valid[part]),
      .part_cnt_crc_xing  (part_cnt_crc_xing[part]),
      .part_cnt_crc       (part_cnt_crc[part]),
      .top_cnt_valid      (cnt_valid[part]),
      .top_cnt_xing       (cnt_xing[part]),
      .top_cnt_count      (cnt_count[part]),
      .top_cnt_lost       (cnt_lost[part]),
      .top_cnt_crc_valid  (crc_valid[part]),
      .top_cnt_crc_xing   (crc_xing[part]),
      .top_cnt_crc        (crc_value[part]),
      .part_rd_rvalid     (part_rd_rvalid[part]),
      .part_rd_data       (part_rd_data[part]),
      .part_rd_count      (part_rd_count[part]),
      .top_rd_rvalid      (rx_rvalid[part]),
      .top_rd_data        (rx_data[part]),
      .top_rd_count       (rx_count[part])
    );
  end

  // ==========================================================================
  // Allocator and CRC combination
  // ==========================================================================

  dlp_alloc u_alloc (
    .clk           (clk_core_root),
    .rst_n         (rst_core_band_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cnt_valid     (cnt_valid),
    .cnt_xing      (cnt_xing),
    .cnt_count     (cnt_count),
    .cnt_lost      (cnt_lost),
    .word_sent     (word_sent),
    .assign_lane   (assign_lane),
    .assign_select (assign_select),
    .assign_xing   (assign_xing),
    .assign_trunc  (assign_trunc),
    .assign_counts (assign_counts),
    .assign_rows   (assign_rows),
    .assign_total  (assign_total),
    .assign_word0  (assign_word0),
    .assign_seed   (assign_seed),
    .assign_short  (assign_short),
    .assign_idle   (assign_idle),
    .release_valid (release_valid),
    .release_xing  (release_xing),
    .inc_packets   (inc_packets),
    .inc_truncated (inc_truncated),
    .inc_lost        (inc_lost),
    .lane_backlog    (lane_backlog),
    .lane_enable     (lane_enable),
    .queue_near_full (queue_near_full)
  );

  dlp_crc_combine u_crc_combine (
    .clk           (clk_core_root),
    .rst_n         (rst_core_band_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .crc_valid     (crc_valid),
    .crc_xing      (crc_xing),
    .crc_value     (crc_value),
    .assign_xing   (assign_xing),
    .assign_lane   (assign_lane),
    .assign_trunc  (assign_trunc),
    .assign_counts (assign_counts),
    .assign_seed   (assign_seed),
    .done_valid    (done_valid),
    .done_lane     (done_lane),
    .done_crc      (done_crc)
  );

  // ==========================================================================
  // Read arbiters and crossbar
  // ==========================================================================

  dlp_lane_order u_lane_order (
    .clk   (clk_core_root),
    .rst_n (rst_core_band_n[1]),
    .rank  (rank),
    .ahead (ahead)
  );

  for (genvar part = 0; part < NUM_PARTS; part++) begin : g_arbiter
    dlp_read_arbiter u_arbiter (
      .clk            (clk_core_root),
      .rst_n          (rst_core_band_n[part]),
      .test_mode      (test_mode),
      .request_valid  (request_valid[part]),
      .request_xing   (request_xing[part]),
      .request_row    (request_row[part]),
      .request_last   (request_last[part]),
      .request_slot   (request_slot[part]),
      .request_idle   (request_idle[part]),
      .ahead          (ahead),
      .grant          (grant[part]),
      .release_valid  (release_valid[part]),
      .release_xing   (release_xing),
      .rd_valid       (part_rd_valid[part]),
      .rd_xing        (part_rd_xing[part]),
      .rd_row         (part_rd_row[part]),
      .rd_last        (part_rd_last[part]),
      .rd_nodata      (part_rd_nodata[part]),
      .rx_rvalid      (rx_rvalid[part]),
      .rx_data        (rx_data[part]),
      .rx_count       (rx_count[part]),
      .resp_valid     (resp_valid[part]),
      .resp_slot      (resp_slot[part]),
      .resp_row       (resp_row[part]),
      .resp_data      (resp_data[part]),
      .resp_count     (resp_count[part])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [NUM_PARTS-1:0]       lane_grant;
    logic [NUM_PARTS-1:0]       lane_request_valid;
    logic [NUM_PARTS-1:0][6:0]  lane_request_xing;
    logic [NUM_PARTS-1:0][1:0]  lane_request_row;
    logic [NUM_PARTS-1:0]       lane_request_last;
    logic [NUM_PARTS-1:0][1:0]  lane_request_slot;
    logic [NUM_PARTS-1:0]       lane_request_idle;
    logic [NUM_PARTS-1:0]       lane_resp_valid;

    for (genvar part = 0; part < NUM_PARTS; part++) begin : g_cross
      assign lane_grant[part]                 = grant[part][lane];
      assign lane_resp_valid[part]            = resp_valid[part][lane];
      assign request_valid[part][lane]        = lane_request_valid[part];
      assign request_xing[part][lane]         = lane_request_xing[part];
      assign request_row[part][lane]          = lane_request_row[part];
      assign request_last[part][lane]         = lane_request_last[part];
      assign request_slot[part][lane]         = lane_request_slot[part];
      assign request_idle[part][lane]         = lane_request_idle[part];
    end

    dlp_lane_writer #(
      .LANE (lane)
    ) u_writer (
      .clk             (clk_core_root),
      .rst_n           (rst_core_band_n[lane / 2]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .assign_select   (assign_select[lane]),
      .assign_xing     (assign_xing),
      .assign_rows     (assign_rows),
      .assign_total    (assign_total),
      .assign_word0    (assign_word0),
      .assign_seed     (assign_seed),
      .assign_short    (assign_short),
      .assign_idle     (assign_idle),
      .done_valid      (done_valid),
      .done_lane       (done_lane),
      .done_crc        (done_crc),
      .grant           (lane_grant),
      .request_valid   (lane_request_valid),
      .request_xing    (lane_request_xing),
      .request_row     (lane_request_row),
      .request_last    (lane_request_last),
      .request_slot    (lane_request_slot),
      .request_idle    (lane_request_idle),
      .resp_valid      (lane_resp_valid),
      .resp_slot       (resp_slot),
      .resp_row        (resp_row),
      .resp_data       (resp_data),
      .resp_count      (resp_count),
      .read_pointer    (read_pointer[lane]),
      .write_valid     (write_valid[lane]),
      .write_addr      (write_addr[lane]),
      .write_data      (write_data[lane]),
      .publish_pointer (publish_pointer[lane]),
      .rank            (rank[lane]),
      .queue_near_full (queue_near_full[lane])
    );

    dlp_lane_fifo u_fifo (
      .clk_core    (clk_core_root),
      .rst_core_n  (rst_core_band_n[lane / 2]),
      .clk_link    (clk_link_root),
      .test_mode   (test_mode),
      .write_valid (write_valid[lane]),
      .write_addr  (write_addr[lane]),
      .write_data  (write_data[lane]),
      .read_enable (read_enable[lane]),
      .read_addr   (read_addr[lane]),
      .read_data   (read_data[lane])
    );

    dlp_link_side u_link (
      .clk_link        (clk_link_root),
      .rst_link_n      (rst_link_band_n[lane / 2]),
      .scan_en         (scan_en),
      .clk_core        (clk_core_root),
      .rst_core_n      (rst_core_band_n[lane / 2]),
      .link_phase      (link_phase),
      .publish_pointer (publish_pointer[lane]),
      .read_pointer    (read_pointer[lane]),
      .read_enable     (read_enable[lane]),
      .read_addr       (read_addr[lane]),
      .read_data       (read_data[lane]),
      .lane_data       (lane_data[16*lane +: 16]),
      .lane_valid      (lane_valid[lane]),
      .lane_clk        (lane_clk[lane]),
      .word_sent       (word_sent[lane])
    );
  end

endmodule
