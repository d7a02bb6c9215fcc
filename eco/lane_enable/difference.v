// ----------------------------------------------------------------------------
// difference.v : lane-enable logic that the base lacks
// ----------------------------------------------------------------------------

// Ports name the base's register outputs and the nets at the register inputs
// that change; eco/lane_enable/cuts.txt ties each one to the base. Only what
// differs from release 1.2 is here: the decode of LANE_ENABLE, its register
// and read-back, the writers' queue flags and the allocator's forced values.
module lanes_difference (
  input  wire        clk_core,
  input  wire        clk_decode,
  input  wire        rst_n,

  input  wire [11:0] copy_addr,
  input  wire [7:0]  copy_wdata,
  input  wire        copy_write,
  input  wire [2:0]  state,
  input  wire        access_error,
  input  wire        access_local,
  input  wire        decode_error_old,
  input  wire        decode_local_old,
  input  wire        reg_select3_old,
  input  wire [7:0]  response_old,
  output wire        decode_error_new,
  output wire        decode_local_new,
  output wire        reg_select3_new,
  output wire [7:0]  response_new,

  input  wire [31:0] tail,
  input  wire [31:0] head,

  input  wire [63:0] backlog,
  output wire [63:0] effective,
  output wire [63:0] effective_n
);

  // APB state EXECUTE
  localparam [2:0] EXECUTE = 3'd2;

  // ==========================================================================
  // Decode of LANE_ENABLE
  // ==========================================================================

  wire hit_lanes = copy_addr == 12'h01C;

  assign decode_error_new = hit_lanes ? (copy_write & (copy_wdata == 8'd0)) : decode_error_old;
  assign decode_local_new = decode_local_old | hit_lanes;
  assign reg_select3_new  = reg_select3_old | hit_lanes;

  reg access_lanes;

  always @(posedge clk_decode or negedge rst_n) begin
    if (!rst_n) begin
      access_lanes <= 1'b0;
    end else begin
      access_lanes <= hit_lanes;
    end
  end

  // ==========================================================================
  // Register and read-back
  // ==========================================================================

  wire lanes_access = (state == EXECUTE) & ~access_error & access_local & access_lanes;

  reg [7:0] lane_off;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_off <= 8'd0;
    end else if (lanes_access & copy_write) begin
      lane_off <= ~copy_wdata;
    end
  end

  // One NOR and one multiplexer a bit, so that the read-back stays by the
  // response register
  genvar read_bit;
  generate
    for (read_bit = 0; read_bit < 8; read_bit = read_bit + 1) begin : g_read
      wire enabled_read;

      sg13g2_nor2_1 u_read (
        .A (copy_write),
        .B (lane_off[read_bit]),
        .Y (enabled_read)
      );

      sg13g2_mux2_1 u_select (
        .A0 (response_old[read_bit]),
        .A1 (enabled_read),
        .S  (lanes_access),
        .X  (response_new[read_bit])
      );
    end
  endgenerate

  // ==========================================================================
  // Writer queue flags
  // ==========================================================================

  reg [7:0] near_full;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [3:0] used = tail[4*lane +: 4] - head[4*lane +: 4];

      always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          near_full[lane] <= 1'b0;
        end else begin
          near_full[lane] <= used >= 4'd7;
        end
      end

      // Forced backlog, in both polarities for the comparators' inverters.
      // One gate a bit and polarity, so that an unused polarity costs nothing.
      wire pass_over = lane_off[lane] | near_full[lane];
      wire low_bit_n;

      sg13g2_a21oi_1 u_low_bit (
        .A1 (backlog[8*lane]),
        .A2 (~near_full[lane]),
        .B1 (lane_off[lane]),
        .Y  (low_bit_n)
      );

      genvar bit_index;
      for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
        sg13g2_or2_1 u_force (
          .A (backlog[8*lane+bit_index]),
          .B (pass_over),
          .X (effective[8*lane+bit_index])
        );
        sg13g2_nor2_1 u_force_n (
          .A (backlog[8*lane+bit_index]),
          .B (pass_over),
          .Y (effective_n[8*lane+bit_index])
        );
      end
      assign effective[8*lane]   = ~low_bit_n;
      assign effective_n[8*lane] = low_bit_n;
    end
  endgenerate

endmodule
