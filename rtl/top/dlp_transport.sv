// ----------------------------------------------------------------------------
// dlp_transport.sv : top end registers of one partition's crossbar
// ----------------------------------------------------------------------------

module dlp_transport (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        top_xing_pre,
  input  logic [6:0]  top_xing_num,
  output logic        part_xing_start,
  output logic [6:0]  part_xing_num,

  input  logic        top_cfg_valid,
  input  logic        top_cfg_write,
  input  logic [3:0]  top_cfg_addr,
  input  logic [31:0] top_cfg_wdata,
  output logic        part_cfg_valid,
  output logic        part_cfg_write,
  output logic [3:0]  part_cfg_addr,
  output logic [31:0] part_cfg_wdata,

  input  logic        part_cfg_rvalid,
  input  logic [31:0] part_cfg_rdata,
  output logic        top_cfg_rvalid,
  output logic [31:0] top_cfg_rdata,

  input  logic        part_cnt_valid,
  input  logic [6:0]  part_cnt_xing,
  input  logic [4:0]  part_cnt_count,
  input  logic        part_cnt_lost,
  input  logic        part_cnt_crc_valid,
  input  logic [6:0]  part_cnt_crc_xing,
  input  logic [15:0] part_cnt_crc,
  output logic        top_cnt_valid,
  output logic [6:0]  top_cnt_xing,
  output logic [4:0]  top_cnt_count,
  output logic        top_cnt_lost,
  output logic        top_cnt_crc_valid,
  output logic [6:0]  top_cnt_crc_xing,
  output logic [15:0] top_cnt_crc,

  input  logic        part_rd_rvalid,
  input  logic [63:0] part_rd_data,
  input  logic [4:0]  part_rd_count,
  output logic        top_rd_rvalid,
  output logic [63:0] top_rd_data,
  output logic [4:0]  top_rd_count
);

  // ==========================================================================
  // Toward the partition
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_xing_start <= 1'b0;
      part_xing_num   <= '0;
      part_cfg_valid  <= 1'b0;
      part_cfg_write  <= 1'b0;
      part_cfg_addr   <= '0;
      part_cfg_wdata  <= '0;
    end else begin
      part_xing_start <= top_xing_pre;
      part_xing_num   <= top_xing_num;
      part_cfg_valid  <= top_cfg_valid;
      part_cfg_write  <= top_cfg_write;
      part_cfg_addr   <= top_cfg_addr;
      part_cfg_wdata  <= top_cfg_wdata;
    end
  end

  // ==========================================================================
  // From the partition
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_cfg_rvalid    <= 1'b0;
      top_cfg_rdata     <= '0;
      top_cnt_valid     <= 1'b0;
      top_cnt_xing      <= '0;
      top_cnt_count     <= '0;
      top_cnt_lost      <= 1'b0;
      top_cnt_crc_valid <= 1'b0;
      top_cnt_crc_xing  <= '0;
      top_cnt_crc       <= '0;
      top_rd_rvalid     <= 1'b0;
      top_rd_data       <= '0;
      top_rd_count      <= '0;
    end else begin
      top_cfg_rvalid    <= part_cfg_rvalid;
      top_cfg_rdata     <= part_cfg_rdata;
      top_cnt_valid     <= part_cnt_valid;
      top_cnt_xing      <= part_cnt_xing;
      top_cnt_count     <= part_cnt_count;
      top_cnt_lost      <= part_cnt_lost;
      top_cnt_crc_valid <= part_cnt_crc_valid;
      top_cnt_crc_xing  <= part_cnt_crc_xing;
      top_cnt_crc       <= part_cnt_crc;
      top_rd_rvalid     <= part_rd_rvalid;
      top_rd_data       <= part_rd_data;
      top_rd_count      <= part_rd_count;
    end
  end

endmodule
