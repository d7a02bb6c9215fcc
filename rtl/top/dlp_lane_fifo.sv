// ----------------------------------------------------------------------------
// dlp_lane_fifo.sv : lane FIFO macro with its write registers
// ----------------------------------------------------------------------------

module dlp_lane_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data
);

  logic        write_enable_q;
  logic [7:0]  write_addr_q;
  logic [15:0] write_data_q;

  // ==========================================================================
  // Write registers beside the macro
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_enable_q <= 1'b0;
      write_addr_q   <= '0;
      write_data_q   <= '0;
    end else begin
      write_enable_q <= write_valid;
      write_addr_q   <= write_addr;
      write_data_q   <= write_data;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Both ports are held off in scan shift, where every register takes
  // clk_core and the flops around the macro carry shift patterns
  dlp_sram_256x16 u_sram (
    .write_clk    (clk_core),
    .write_enable (write_enable_q & ~test_mode),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q),
    .write_mask   (16'hFFFF),
    .read_clk     (clk_link),
    .read_enable  (read_enable & ~test_mode),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

endmodule
