// ----------------------------------------------------------------------------
// sram_256x16_model.sv : lane FIFO macro as a memory for proofs
// ----------------------------------------------------------------------------

// A proof of the mutant check takes this in place of the macro box where
// its outcome rests on what the macro holds. Port A writes with its bit
// mask and port B reads, as the wrappers use them. The wrappers tie off the
// BIST ports, the read of port A and the write of port B, so these are not
// modelled.

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] words [256];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[A_ADDR] <= (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= words[B_ADDR];
    end
  end

  assign A_DOUT = '0;

endmodule
