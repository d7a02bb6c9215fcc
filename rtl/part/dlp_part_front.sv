// ----------------------------------------------------------------------------
// dlp_part_front.sv : hit capture and masking registers
// ----------------------------------------------------------------------------

module dlp_part_front
  import dlp_pkg::*;
(
  input  logic                       clk_fe,
  input  logic                       rst_fe_n,
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic [STRIPS_PER_PART-1:0] hit,
  input  logic [STRIPS_PER_PART-1:0] mask,
  input  logic                       mask_load,
  output logic [STRIPS_PER_PART-1:0] masked,
  output logic [2:0]                 nbr_lo_out,
  output logic                       nbr_hi_out
);

  logic [STRIPS_PER_PART-1:0] captured;
  logic                       masked_clk;

  // ==========================================================================
  // Capture on clk_fe
  // ==========================================================================

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      captured <= '0;
    end else begin
      captured <= hit;
    end
  end

  // ==========================================================================
  // Masking stage
  // ==========================================================================

  // Loaded once per crossing, in the clk_core cycle that follows the capture
  // edge, and held for the next four cycles of the finder.
  dlp_clk_gate u_gate_masked (
    .clk         (clk_core),
    .enable      (mask_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (masked_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge masked_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      masked <= '0;
    end else begin
      masked <= captured & ~mask;
    end
  end

  // Edge strips to the neighbours, straight from the masking register
  assign nbr_lo_out = masked[2:0];
  assign nbr_hi_out = masked[STRIPS_PER_PART-1];

endmodule
