// ----------------------------------------------------------------------------
// gate_monitor.sv : load rate of every clock gate
// ----------------------------------------------------------------------------

module dlp_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned cycles = 0;
  longint unsigned loads  = 0;
  longint unsigned opens  = 0;
  realtime         first_edge = 0.0;
  realtime         last_edge  = 0.0;
  string           path;
  int              file;

  // Edge count and enable samples
  always @(posedge clk) begin
    if (cycles == 0)
      first_edge = $realtime;
    last_edge = $realtime;
    cycles++;
    if (enable)
      loads++;
    if (enable || test_enable)
      opens++;
  end

  // Every monitor appends its own line, so the file is removed before a run
  final begin
    if ($value$plusargs("gate_rates=%s", path)) begin
      file = $fopen(path, "a");
      $fdisplay(file, "%m %0d %0d %0d %.3f %.3f", cycles, loads, opens, first_edge, last_edge);
      $fclose(file);
    end
  end

endmodule

bind dlp_clk_gate dlp_gate_monitor u_gate_monitor (
  .clk        (clk),
  .enable     (enable),
  .test_enable(test_enable)
);
