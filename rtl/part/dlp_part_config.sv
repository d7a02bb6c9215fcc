// ----------------------------------------------------------------------------
// dlp_part_config.sv : configuration bus, masks and overflow counter
// ----------------------------------------------------------------------------

module dlp_part_config
  import dlp_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [3:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [31:0]                cfg_rdata,
  input  logic [7:0]                 overflow_add,
  output logic [STRIPS_PER_PART-1:0] mask
);

  localparam int MASK_WORDS = STRIPS_PER_PART / 32;
  localparam logic [3:0] OVERFLOW_ADDR = 4'd8;

  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic [15:0] overflow;
  logic [16:0] overflow_sum;
  logic [31:0] read_value;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Mask words
  // ==========================================================================

  for (genvar word = 0; word < MASK_WORDS; word++) begin : g_mask_word
    logic mask_write;
    logic mask_clk;

    assign mask_write = request_valid && request_write && request_addr == 4'(word);

    dlp_clk_gate u_gate_mask_word (
      .clk         (clk_core),
      .enable      (mask_write || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    // The gate opens only on a load, so the last load needs no condition
    always_ff @(posedge mask_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mask[32*word +: 32] <= '0;
      end else begin
        mask[32*word +: 32] <= request_wdata;
      end
    end
  end

  // ==========================================================================
  // Overflow counter
  // ==========================================================================

  // A write in the cycle of an increment wins
  assign overflow_sum = {1'b0, overflow} + {9'd0, overflow_add};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow <= '0;
    end else if (request_valid && request_write && request_addr == OVERFLOW_ADDR) begin
      overflow <= request_wdata[15:0];
    end else if (overflow_sum[16]) begin
      overflow <= 16'hFFFF;
    end else begin
      overflow <= overflow_sum[15:0];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (request_addr == OVERFLOW_ADDR) begin
      read_value = {16'd0, overflow};
    end
    for (int word = 0; word < MASK_WORDS; word++) begin
      if (request_addr == 4'(word)) begin
        read_value = mask[32*word +: 32];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= request_valid;
      cfg_rdata  <= (request_valid && !request_write) ? read_value : '0;
    end
  end

endmodule
