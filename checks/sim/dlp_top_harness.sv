// ----------------------------------------------------------------------------
// dlp_top_harness.sv : top level with hits and APB reads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sim_harness #(
  parameter int CHAINS = 22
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

  logic [1023:0] hit;
  logic [3:0]    fe_clk;
  logic [127:0]  lane_data;
  logic [7:0]    lane_valid;
  logic [7:0]    lane_clk;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [11:0]   paddr;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  // ==========================================================================
  // Hits
  // ==========================================================================

  logic [1023:0] run_hit;

  // About one strip in eight is hit, changed after each fe_clk rise
  always @(posedge fe_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      run_hit = '0;
    end else begin
      #2.0;
      for (int strip = 0; strip < 1024; strip++) begin
        run_hit[strip] = $urandom_range(7) == 0;
      end
    end
  end

  // ==========================================================================
  // APB reads of ID, one every 40 pclk cycles
  // ==========================================================================

  logic apb_psel;
  logic apb_penable;
  int   apb_wait;
  int   apb_done;
  int   apb_errors;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_wait    <= 8;
    end else if (apb_psel && apb_penable && pready === 1'b1) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_wait    <= 40;
    end else if (apb_psel) begin
      apb_penable <= 1'b1;
    end else if (apb_wait == 0) begin
      apb_psel    <= 1'b1;
    end else begin
      apb_wait    <= apb_wait - 1;
    end
  end

  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && pready === 1'b1) begin
      apb_done++;
      if (pslverr === 1'b1) begin
        apb_errors++;
      end
    end
  end

  // ==========================================================================
  // Hits and APB inputs during the scan shift
  // ==========================================================================

  // The shift constraints hold the hits and the APB inputs constant, since
  // they reach only D pins that scan_en leaves unsampled. This run backs that:
  // they take new random values at every rising clk_core edge, in the same
  // time step, and again mid-cycle at the falling edge.
  logic          shifting;
  logic [1023:0] shift_hit;
  logic [46:0]   shift_apb;
  int            shift_changes;

  assign shifting = test_mode && scan_en;

  always @(posedge clk_core or negedge clk_core) begin
    if (shifting) begin
      for (int word = 0; word < 32; word++) begin
        shift_hit[32*word +: 32] = $urandom();
      end
      shift_apb = 47'({$urandom(), $urandom()});
      shift_changes++;
    end
  end

  assign hit = shifting ? shift_hit : run_hit;
  assign {psel, penable, pwrite, paddr, pwdata} = shifting ? shift_apb : {apb_psel, apb_penable, 45'd0};

  function automatic string shift_inputs();
    return "hit[1023:0], psel, penable, pwrite, paddr[11:0], pwdata[31:0]";
  endfunction

  // ==========================================================================
  // Top level
  // ==========================================================================

  dlp_top dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .hit        (hit),
    .fe_clk     (fe_clk),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_clk   (lane_clk),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Ports checked after reset
  // ==========================================================================

  // lane_data counts with the control outputs, because it must be 0 while
  // lane_valid is low
  function automatic string unknown_controls();
    string names = "";
    for (int lane = 0; lane < 8; lane++) begin
      if ($isunknown(lane_valid[lane])) names = {names, $sformatf(" lane_valid[%0d]", lane)};
      if ($isunknown(lane_clk[lane]))   names = {names, $sformatf(" lane_clk[%0d]", lane)};
      if ($isunknown(lane_data[16*lane +: 16])) names = {names, $sformatf(" lane_data[%0d]", lane)};
    end
    for (int part = 0; part < 4; part++) begin
      if ($isunknown(fe_clk[part])) names = {names, $sformatf(" fe_clk[%0d]", part)};
    end
    if ($isunknown(pready))  names = {names, " pready"};
    if ($isunknown(pslverr)) names = {names, " pslverr"};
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

  // Data outputs, which are only listed
  function automatic string unknown_data();
    string names = "";
    if ($isunknown(prdata)) names = {names, " prdata"};
    return names;
  endfunction

  // Traffic seen, so that an idle run shows
  int lane_words;

  always @(posedge lane_clk[0]) begin
    if (!$isunknown(lane_valid)) begin
      lane_words += $countones(lane_valid);
    end
  end

  function automatic string activity();
    return $sformatf("%0d lane words, %0d APB reads (%0d with pslverr)", lane_words, apb_done, apb_errors);
  endfunction

  `include "control_registers.svh"

endmodule
