// ----------------------------------------------------------------------------
// dlp_crg.sv : root clocks, domain resets and crossing strobe
// ----------------------------------------------------------------------------

module dlp_crg
  import dlp_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       clk_core_root,
  output logic       clk_fe_root,
  output logic       clk_link_root,
  output logic       pclk_root,
  output logic [NUM_PARTS-1:0] rst_core_part_n,
  output logic [NUM_PARTS-1:0] rst_fe_part_n,
  output logic [NUM_PARTS-1:0] rst_core_band_n,
  output logic [NUM_PARTS-1:0] rst_link_band_n,
  output logic       rst_pclk_n,
  output logic       xing_pre,
  output logic [6:0] xing_num,
  output logic       link_phase
);

  logic rst_sync_n;
  logic clk_link_div;
  logic clk_fe_div;
  logic [NUM_PARTS-1:0] core_part_release;
  logic [NUM_PARTS-1:0] fe_part_release;
  logic [NUM_PARTS-1:0] core_band_release;
  logic [NUM_PARTS-1:0] link_band_release;
  logic rst_core_n;
  logic fe_phase;
  logic xing_num_clk;

  // ==========================================================================
  // Divider
  // ==========================================================================

  // Keep the register names clk_link_div and clk_fe_div. Timing traces the
  // divided clocks back through these two flops to the clk_core pin, and the
  // layout must find them by name to place them beside the root muxes. They
  // take clk_core ahead of its root mux, so that all three trees start one mux
  // delay from the pin. Both bits rise on the same clk_core edge, as the
  // generated clocks in the constraints assume.
  //
  // The two flops take blocking assignments, clk_fe_div first since it reads
  // the old clk_link_div. A divided clock edge then happens in the same
  // simulation step as the clk_core edge, before any clk_core register takes
  // its new value, so that every register on clk_fe or clk_link samples a
  // clk_core register as it was before a shared edge, as it does in the
  // layout, where the constraints time these paths as synchronous.
  // Nonblocking assignments would raise the divided clocks one step later,
  // after the clk_core registers. The synthesized flops are the same.
  always_ff @(posedge clk_core or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      clk_link_div = 1'b0;
      clk_fe_div   = 1'b0;
    end else begin
      clk_fe_div   = clk_fe_div ^ ~clk_link_div;
      clk_link_div = ~clk_link_div;
    end
  end

  // ==========================================================================
  // Root clock muxes
  // ==========================================================================

  // Keep the instance names. The clock constraints create clk_fe and clk_link
  // on the outputs of u_fe_mux and u_link_mux. clk_core passes through a mux
  // with both inputs tied to itself only to match the delay of the others.
  dlp_clk_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_core_root)
  );

  dlp_clk_mux u_fe_mux (
    .clk0    (clk_fe_div),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_fe_root)
  );

  dlp_clk_mux u_link_mux (
    .clk0    (clk_link_div),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_link_root)
  );

  dlp_clk_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  dlp_reset_sync u_core_reset_sync (
    .clk       (clk_core_root),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  dlp_reset_sync u_pclk_reset_sync (
    .clk       (pclk_root),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_pclk_n)
  );

  // ==========================================================================
  // Domain reset release
  // ==========================================================================

  // The release registers clear straight from the rst_n pin and take the
  // synchronized reset as data. A simulation that starts with the
  // synchronizer output already low sees no edge on it, and the pin still
  // clears them. The core domain is released at E0, the first edge after
  // rst_sync_n rises, where both divided clocks first rise. clk_fe and
  // clk_link are released one clk_core cycle later, where their clocks fall,
  // so that E0 clocks their registers in reset, as the removal check at E0
  // does in the layout. That edge is what clears a register on a stopped
  // clock whose reset started low. Recovery at the clk_fe and clk_link
  // registers is timed over one clk_core period.
  //
  // Each region of the die has its own copies, released on the same edges:
  // one for each partition, placed at its south edge, and one for the band
  // logic below it. The release then crosses the band as data, a whole cycle
  // ahead, and each reset tree starts beside its loads. Region r is the
  // partition u_part<r> and the band below it.
  for (genvar region = 0; region < NUM_PARTS; region++) begin : g_region
    always_ff @(posedge clk_core_root or negedge rst_n) begin
      if (!rst_n) begin
        core_part_release[region] <= 1'b0;
        fe_part_release[region]   <= 1'b0;
        core_band_release[region] <= 1'b0;
        link_band_release[region] <= 1'b0;
      end else begin
        core_part_release[region] <= rst_sync_n;
        fe_part_release[region]   <= core_part_release[region];
        core_band_release[region] <= rst_sync_n;
        link_band_release[region] <= core_band_release[region];
      end
    end

    // Scan shift takes the resets straight from the pin. test_mode is held
    // constant in each mode, so these choices cannot glitch.
    assign rst_core_part_n[region] = test_mode ? rst_n : core_part_release[region];
    assign rst_fe_part_n[region]   = test_mode ? rst_n : fe_part_release[region];
    assign rst_core_band_n[region] = test_mode ? rst_n : core_band_release[region];
    assign rst_link_band_n[region] = test_mode ? rst_n : link_band_release[region];
  end

  // The unit itself stands in region 0
  assign rst_core_n = rst_core_band_n[0];

  // ==========================================================================
  // Divider phase in clk_core
  // ==========================================================================

  // Copy of the divider in the clk_core tree, so that no clock net is used as
  // data. link_phase is high in the cycles that start with a clk_link rise.
  always_ff @(posedge clk_core_root or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      link_phase <= 1'b0;
      fe_phase   <= 1'b0;
    end else begin
      link_phase <= ~link_phase;
      fe_phase   <= fe_phase ^ ~link_phase;
    end
  end

  // ==========================================================================
  // Crossing strobe and number
  // ==========================================================================

  // xing_pre is high two clk_core cycles before a clk_fe rise, in the cycle
  // after the phase copy reads (link 0, fe 1)
  always_ff @(posedge clk_core_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xing_pre <= 1'b0;
    end else begin
      xing_pre <= fe_phase & ~link_phase;
    end
  end

  dlp_clk_gate u_gate_xing_num (
    .clk         (clk_core_root),
    .enable      (xing_pre || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (xing_num_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge xing_num_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xing_num <= '0;
    end else begin
      xing_num <= xing_num + 7'd1;
    end
  end

endmodule
