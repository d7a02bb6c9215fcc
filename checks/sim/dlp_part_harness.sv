// ----------------------------------------------------------------------------
// dlp_part_harness.sv : partition with the top's clocks and traffic
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sim_harness #(
  parameter int CHAINS = 3
) (
  input  logic              clk_core,
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              presetn,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic        clk_fe;
  logic        fe_clk;
  logic        rst_part_n;
  logic [255:0] hit;
  logic        nbr_lo_in;
  logic [2:0]  nbr_lo_out;
  logic [2:0]  nbr_hi_in;
  logic        nbr_hi_out;
  logic        xing_start;
  logic [6:0]  xing_num;
  logic        cnt_valid;
  logic [6:0]  cnt_xing;
  logic [4:0]  cnt_count;
  logic        cnt_lost;
  logic        cnt_crc_valid;
  logic [6:0]  cnt_crc_xing;
  logic [15:0] cnt_crc;
  logic        rd_valid;
  logic [6:0]  rd_xing;
  logic [1:0]  rd_row;
  logic        rd_last;
  logic        rd_nodata;
  logic        rd_rvalid;
  logic [63:0] rd_data;
  logic [4:0]  rd_count;
  logic        cfg_valid;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  // ==========================================================================
  // Root clocks and domain resets, as the top makes them
  // ==========================================================================

  logic rst_sync_n;
  logic release_n;
  logic link_div;
  logic fe_div;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rst_sync_n <= 1'b0;
      release_n  <= 1'b0;
    end else begin
      rst_sync_n <= 1'b1;
      release_n  <= rst_sync_n;
    end
  end

  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      link_div <= 1'b0;
      fe_div   <= 1'b0;
    end else begin
      link_div <= ~link_div;
      fe_div   <= fe_div ^ ~link_div;
    end
  end

  assign clk_fe     = test_mode ? clk_core : fe_div;
  assign rst_part_n = test_mode ? rst_n : release_n;

  // Crossing strobe in the cycle before each clk_fe rise
  assign xing_start = release_n && !link_div && !fe_div;

  always_ff @(posedge clk_core or negedge release_n) begin
    if (!release_n) begin
      xing_num <= '0;
    end else if (xing_start) begin
      xing_num <= xing_num + 7'd1;
    end
  end

  // ==========================================================================
  // Hits and neighbours
  // ==========================================================================

  logic [255:0] run_hit;

  // About one strip in eight is hit
  always @(negedge clk_fe or negedge release_n) begin
    for (int strip = 0; strip < 256; strip++) begin
      run_hit[strip] = release_n && ($urandom_range(7) == 0);
    end
    nbr_lo_in = release_n && ($urandom_range(7) == 0);
    nbr_hi_in = release_n ? 3'($urandom_range(7)) : 3'd0;
  end

  // ==========================================================================
  // Hits during the scan shift
  // ==========================================================================

  // The shift constraints hold the hits constant, since they reach only D
  // pins that scan_en leaves unsampled. This run backs that: the hits take new
  // random values at every rising clk_core edge, in the same time step, and
  // again mid-cycle at the falling edge.
  logic         shifting;
  logic [255:0] shift_hit;
  int           shift_changes;

  assign shifting = test_mode && scan_en;

  always @(posedge clk_core or negedge clk_core) begin
    if (shifting) begin
      for (int word = 0; word < 8; word++) begin
        shift_hit[32*word +: 32] = $urandom();
      end
      shift_changes++;
    end
  end

  assign hit = shifting ? shift_hit : run_hit;

  function automatic string shift_inputs();
    return "hit[255:0]";
  endfunction

  // ==========================================================================
  // Reads, releases and configuration
  // ==========================================================================

  // Each count is answered with a read of row 0 that also releases the slot
  always_ff @(posedge clk_core or negedge release_n) begin
    if (!release_n) begin
      rd_valid  <= 1'b0;
      rd_xing   <= '0;
      rd_row    <= '0;
      rd_last   <= 1'b0;
      rd_nodata <= 1'b0;
    end else begin
      rd_valid  <= cnt_valid;
      rd_xing   <= cnt_valid ? cnt_xing : '0;
      rd_row    <= '0;
      rd_last   <= cnt_valid;
      rd_nodata <= cnt_valid && (cnt_count == '0);
    end
  end

  // A read of the overflow counter in every 32nd crossing
  always_ff @(posedge clk_core or negedge release_n) begin
    if (!release_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= xing_start && (xing_num[4:0] == 5'd3);
    end
  end

  assign cfg_write = 1'b0;
  assign cfg_addr  = 4'd8;
  assign cfg_wdata = '0;

  // ==========================================================================
  // Partition
  // ==========================================================================

  dlp_part dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_part_n),
    .rst_fe_n      (rst_part_n),
    .part_id       (2'd1),
    .hit           (hit),
    .fe_clk        (fe_clk),
    .nbr_lo_in     (nbr_lo_in),
    .nbr_lo_out    (nbr_lo_out),
    .nbr_hi_in     (nbr_hi_in),
    .nbr_hi_out    (nbr_hi_out),
    .xing_start    (xing_start),
    .xing_num      (xing_num),
    .cnt_valid     (cnt_valid),
    .cnt_xing      (cnt_xing),
    .cnt_count     (cnt_count),
    .cnt_lost      (cnt_lost),
    .cnt_crc_valid (cnt_crc_valid),
    .cnt_crc_xing  (cnt_crc_xing),
    .cnt_crc       (cnt_crc),
    .rd_valid      (rd_valid),
    .rd_xing       (rd_xing),
    .rd_row        (rd_row),
    .rd_last       (rd_last),
    .rd_nodata     (rd_nodata),
    .rd_rvalid     (rd_rvalid),
    .rd_data       (rd_data),
    .rd_count      (rd_count),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Ports checked after reset
  // ==========================================================================

  // Control outputs, which must never be unknown once reset has acted
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(cnt_valid))     names = {names, " cnt_valid"};
    if ($isunknown(cnt_lost))      names = {names, " cnt_lost"};
    if ($isunknown(cnt_crc_valid)) names = {names, " cnt_crc_valid"};
    if ($isunknown(rd_rvalid))     names = {names, " rd_rvalid"};
    if ($isunknown(cfg_rvalid))    names = {names, " cfg_rvalid"};
    if ($isunknown(fe_clk))        names = {names, " fe_clk"};
    return names;
  endfunction

  // Chain outputs, which show the last scan flop and are only reported
  function automatic string unknown_test_outputs();
    string names = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  // Data outputs, which are only listed, since each is defined with its valid
  function automatic string unknown_data();
    string names = "";
    if ($isunknown(cnt_xing))      names = {names, " cnt_xing"};
    if ($isunknown(cnt_count))     names = {names, " cnt_count"};
    if ($isunknown(cnt_crc_xing))  names = {names, " cnt_crc_xing"};
    if ($isunknown(cnt_crc))       names = {names, " cnt_crc"};
    if ($isunknown(rd_data))       names = {names, " rd_data"};
    if ($isunknown(rd_count))      names = {names, " rd_count"};
    if ($isunknown(cfg_rdata))     names = {names, " cfg_rdata"};
    if ($isunknown(nbr_lo_out))    names = {names, " nbr_lo_out"};
    if ($isunknown(nbr_hi_out))    names = {names, " nbr_hi_out"};
    return names;
  endfunction

  // Traffic seen, so that an idle run shows
  int counts;
  int reads;
  int answers;

  always @(posedge clk_core) begin
    counts  += cnt_valid === 1'b1;
    reads   += rd_rvalid === 1'b1;
    answers += cfg_rvalid === 1'b1;
  end

  function automatic string activity();
    return $sformatf("%0d counts, %0d read responses, %0d configuration answers", counts, reads, answers);
  endfunction

  `include "control_registers.svh"

endmodule
