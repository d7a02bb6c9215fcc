// ----------------------------------------------------------------------------
// dlp_clk_gate.sv : latch-based clock gate cell
// ----------------------------------------------------------------------------

module dlp_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Where the registers behind a gate have an asynchronous reset, the
  // instance ORs that reset into enable. The gate then passes the clock while
  // the reset is asserted, so that a simulation whose reset starts low with no
  // edge still clears them.

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gated_clk)
  );

endmodule
