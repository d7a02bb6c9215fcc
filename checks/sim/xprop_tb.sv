// ----------------------------------------------------------------------------
// xprop_tb.sv : four-state reset run of a netlist or the RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // Both resets at the specification's minimum lengths
  localparam realtime CORE_PERIOD   = 6.667;
  localparam realtime PCLK_PERIOD   = 20.0;
  localparam int      RST_CYCLES    = 16;
  localparam int      PRESET_CYCLES = 4;
  localparam int      RUN_CYCLES    = 512;
  localparam int      SETTLE_CYCLES = 32;

  logic clk_core = 1'b0;
  logic pclk     = 1'b0;
  logic rst_n    = 1'b1;
  logic presetn  = 1'b1;

  sim_harness harness (
    .clk_core  (clk_core),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // pclk is asynchronous, so it starts at an odd offset
  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets assert together before the first clock edge, with every
  // register unknown. Each is then released after its own minimum length.
  initial begin
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk_core);
        #1.0;
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Control outputs at every falling clk_core edge from the second cycle of
  // the reset on, with a line whenever the set of unknown ones changes.
  // Registers behind them after the run has settled, and at its end. scan_out
  // is counted as well, but only reported.
  localparam int REPORT_LINES = 20;

  int    unknown_cycles = 0;
  int    unknown_test_cycles = 0;
  int    unknown_registers = 0;
  int    lines = 0;
  string names;
  string previous = "";
  string data_names;

  initial begin
    @(negedge clk_core);
    for (int cycle = 0; cycle < RST_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      names = harness.unknown_controls();
      if (names != previous && lines < REPORT_LINES) begin
        $display("%0.1f ns: control outputs unknown:%s", $realtime, names == "" ? " none" : names);
        lines++;
      end
      previous = names;
      if (names != "") begin
        unknown_cycles++;
      end
      if (harness.unknown_test_outputs() != "") begin
        unknown_test_cycles++;
      end
      if (cycle == RST_CYCLES + SETTLE_CYCLES || cycle == RST_CYCLES + RUN_CYCLES - 1) begin
        $display("%0.1f ns: checking %0d registers behind the control outputs", $realtime,
                 harness.CHECKED_REGISTERS);
        unknown_registers += harness.unknown_registers();
      end
    end

    $display("traffic: %s", harness.activity());
    data_names = harness.unknown_data();
    $display("data outputs unknown at the end:%s", data_names == "" ? " none" : data_names);
    names = harness.unknown_test_outputs();
    $display("note: scan_out unknown in %0d of %0d cycles, at the end:%s", unknown_test_cycles,
             RST_CYCLES + RUN_CYCLES, names == "" ? " none" : names);
    $display("cycles with an unknown control output  %0d of %0d", unknown_cycles, RST_CYCLES + RUN_CYCLES);
    $display("unknown register readings              %0d", unknown_registers);
    if (unknown_cycles != 0 || unknown_registers != 0) begin
      $error("unknown values after reset");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS %0d cycles", RST_CYCLES + RUN_CYCLES);
    end
    $finish;
  end

endmodule
