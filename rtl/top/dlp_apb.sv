// ----------------------------------------------------------------------------
// dlp_apb.sv : APB slave with registers in clk_core
// ----------------------------------------------------------------------------

module dlp_apb (
  input  logic         pclk_root,
  input  logic         rst_pclk_n,
  input  logic         scan_en,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         clk_core_root,
  input  logic         rst_core_n,
  input  logic         inc_packets,
  input  logic         inc_truncated,
  input  logic         inc_lost,
  input  logic [63:0]  lane_backlog,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  output logic [7:0]   lane_enable
);

  logic        request;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] response_data;
  logic        response_error;
  logic [3:0]  reg_select;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic [31:0] reg_rdata;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  dlp_apb_pclk u_pclk (
    .clk            (pclk_root),
    .rst_n          (rst_pclk_n),
    .scan_en        (scan_en),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_write     (hold_write),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  dlp_apb_core u_core (
    .clk            (clk_core_root),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_write     (hold_write),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .response_data  (response_data),
    .response_error (response_error),
    .reg_select     (reg_select),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .lane_enable    (lane_enable)
  );

  dlp_regs u_regs (
    .clk           (clk_core_root),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .inc_packets   (inc_packets),
    .inc_truncated (inc_truncated),
    .inc_lost      (inc_lost),
    .lane_backlog  (lane_backlog),
    .select        (reg_select),
    .write_enable  (reg_write),
    .write_data    (reg_wdata),
    .read_data     (reg_rdata)
  );

endmodule
