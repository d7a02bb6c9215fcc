// ----------------------------------------------------------------------------
// dlp_link_side.sv : lane FIFO read side and lane output register
// ----------------------------------------------------------------------------

module dlp_link_side (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        link_phase,

  input  logic [7:0]  publish_pointer,
  output logic [7:0]  read_pointer,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [15:0] read_data,

  output logic [15:0] lane_data,
  output logic        lane_valid,
  output logic        lane_clk,
  output logic        word_sent
);

  logic        macro_valid;
  logic        staged_valid;
  logic [15:0] staged_data;
  logic        staged_clk;

  // ==========================================================================
  // FIFO read
  // ==========================================================================

  // publish_pointer comes from clk_core, which shares the root with clk_link,
  // so it is sampled directly, as it was before a shared edge (dlp_crg). A
  // word is read as soon as it is published. These registers take no clock
  // gate.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_enable  <= 1'b0;
      read_addr    <= '0;
      read_pointer <= '0;
    end else begin
      read_enable <= publish_pointer != read_pointer;
      if (publish_pointer != read_pointer) begin
        read_addr    <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read data and lane output
  // ==========================================================================

  // The macro's clock-to-output takes most of a clk_core period, so its data
  // is registered at the first clk_link edge and again at the lane pins. An
  // idle lane sends zeros.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      macro_valid  <= 1'b0;
      staged_valid <= 1'b0;
      lane_valid   <= 1'b0;
      lane_data    <= '0;
    end else begin
      macro_valid  <= read_enable;
      staged_valid <= macro_valid;
      lane_valid   <= staged_valid;
      lane_data    <= staged_valid ? staged_data : 16'h0000;
    end
  end

  dlp_clk_gate u_gate_staged (
    .clk         (clk_link),
    .enable      (macro_valid || !rst_link_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge staged_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      staged_data <= '0;
    end else begin
      staged_data <= read_data;
    end
  end

  dlp_clk_inv u_lane_clk (
    .clk_in  (clk_link),
    .clk_out (lane_clk)
  );

  // ==========================================================================
  // Sent words in clk_core
  // ==========================================================================

  // link_phase marks the clk_core cycle that opens a clk_link cycle, so each
  // lane word is counted exactly once
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_sent <= 1'b0;
    end else begin
      word_sent <= lane_valid & link_phase;
    end
  end

endmodule
