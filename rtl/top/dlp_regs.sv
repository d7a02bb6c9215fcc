// ----------------------------------------------------------------------------
// dlp_regs.sv : identification, packet counters and lane backlogs
// ----------------------------------------------------------------------------

module dlp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        inc_packets,
  input  logic        inc_truncated,
  input  logic        inc_lost,
  input  logic [63:0] lane_backlog,
  input  logic [3:0]  select,
  input  logic        write_enable,
  input  logic [15:0] write_data,
  output logic [31:0] read_data
);

  // Register select codes
  localparam logic [3:0] SELECT_PACKETS   = 4'd0;
  localparam logic [3:0] SELECT_TRUNCATED = 4'd1;
  localparam logic [3:0] SELECT_LOST      = 4'd2;
  localparam logic [3:0] SELECT_ID        = 4'd3;

  localparam logic [31:0] ID_VALUE = 32'h444C_5001;

  logic        packets_pulse;
  logic        truncated_pulse;
  logic        lost_pulse;
  logic [63:0] backlog;
  logic [15:0] packets;
  logic [15:0] truncated;
  logic [15:0] lost;
  logic [7:0]  backlog_word;
  logic        packets_clk;
  logic        truncated_clk;
  logic        lost_clk;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The allocator and the lane writers lie up to 4.5 mm east, so their
  // signals are registered here before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_pulse   <= 1'b0;
      truncated_pulse <= 1'b0;
      lost_pulse      <= 1'b0;
      backlog         <= '0;
    end else begin
      packets_pulse   <= inc_packets;
      truncated_pulse <= inc_truncated;
      lost_pulse      <= inc_lost;
      backlog         <= lane_backlog;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write in the cycle of an increment wins
  dlp_clk_gate u_gate_packets (
    .clk         (clk),
    .enable      ((write_enable && select == SELECT_PACKETS) || (packets_pulse && packets != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (packets_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge packets_clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
    end else if (write_enable && select == SELECT_PACKETS) begin
      packets <= write_data;
    end else begin
      packets <= packets + 16'd1;
    end
  end

  dlp_clk_gate u_gate_truncated (
    .clk         (clk),
    .enable      ((write_enable && select == SELECT_TRUNCATED) || (truncated_pulse && truncated != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (truncated_clk)
  );

  always_ff @(posedge truncated_clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated <= '0;
    end else if (write_enable && select == SELECT_TRUNCATED) begin
      truncated <= write_data;
    end else begin
      truncated <= truncated + 16'd1;
    end
  end

  dlp_clk_gate u_gate_lost (
    .clk         (clk),
    .enable      ((write_enable && select == SELECT_LOST) || (lost_pulse && lost != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (write_enable && select == SELECT_LOST) begin
      lost <= write_data;
    end else begin
      lost <= lost + 16'd1;
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  assign backlog_word = backlog[8*select[2:0] +: 8];

  always_comb begin
    read_data = '0;
    if (select[3]) begin
      read_data = {24'd0, backlog_word};
    end else begin
      case (select[1:0])
        SELECT_PACKETS[1:0]:   read_data = {16'd0, packets};
        SELECT_TRUNCATED[1:0]: read_data = {16'd0, truncated};
        SELECT_LOST[1:0]:      read_data = {16'd0, lost};
        SELECT_ID[1:0]:        read_data = ID_VALUE;
      endcase
    end
  end

endmodule
