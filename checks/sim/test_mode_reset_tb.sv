// ----------------------------------------------------------------------------
// test_mode_reset_tb.sv : domain resets follow rst_n in test mode
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module test_mode_reset_tb;

  localparam realtime CORE_PERIOD = 40.0;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int      TOGGLES     = 40;

  logic clk_core = 1'b0;
  logic pclk     = 1'b0;
  logic rst_n    = 1'b0;
  logic presetn  = 1'b0;
  int   errors   = 0;
  int   checks   = 0;

  logic [1023:0] hit = '0;
  logic [3:0]    fe_clk;
  logic [127:0]  lane_data;
  logic [7:0]    lane_valid;
  logic [7:0]    lane_clk;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic [21:0]   scan_out;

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
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'h000),
    .pwdata     (32'h0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b1),
    .scan_in    (22'h0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Reset pins of every partition and band region
  // ==========================================================================

  // In test mode each domain reset is the rst_n pin itself (Rolleston-DLP
  // Specification, section 4.7), in every region
  task automatic compare(string name, logic value);
    checks++;
    if (value !== rst_n) begin
      errors++;
      $display("ERROR at %0t: %s is %b while rst_n is %b", $time, name, value, rst_n);
    end
  endtask

  task automatic compare_all();
    compare("u_part0.rst_core_n", dut.u_part0.rst_core_n);
    compare("u_part1.rst_core_n", dut.u_part1.rst_core_n);
    compare("u_part2.rst_core_n", dut.u_part2.rst_core_n);
    compare("u_part3.rst_core_n", dut.u_part3.rst_core_n);
    compare("u_part0.rst_fe_n", dut.u_part0.rst_fe_n);
    compare("u_part1.rst_fe_n", dut.u_part1.rst_fe_n);
    compare("u_part2.rst_fe_n", dut.u_part2.rst_fe_n);
    compare("u_part3.rst_fe_n", dut.u_part3.rst_fe_n);
    for (int region = 0; region < 4; region++) begin
      compare($sformatf("band core reset of region %0d", region), dut.rst_core_band_n[region]);
      compare($sformatf("band link reset of region %0d", region), dut.rst_link_band_n[region]);
    end
  endtask

  // ==========================================================================
  // Toggles of rst_n at random times, with the clocks running
  // ==========================================================================

  initial begin
    #50.0;
    presetn = 1'b1;
    for (int toggle = 0; toggle < TOGGLES; toggle++) begin
      #($urandom_range(400, 10) * 1.0);
      compare_all();
      rst_n = ~rst_n;
      #1.0;
      compare_all();
    end
    if (errors == 0 && checks > 0)
      $display("TEST MODE RESET PASS: %0d comparisons", checks);
    else
      $display("TEST MODE RESET FAIL: %0d of %0d comparisons differ", errors, checks);
    $finish(0);
  end

endmodule
