// ----------------------------------------------------------------------------
// dlp_apb_pclk.sv : pclk side of the APB handshake
// ----------------------------------------------------------------------------

module dlp_apb_pclk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    DONE,
    IDLE,
    ARM,
    WAIT
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_ready_sync;
  logic   unused_penable;
  logic   hold_load;
  logic   hold_clk;
  logic   response_load;
  logic   response_clk;

  // pready only rises in the access phase, because the sequence takes at
  // least two cycles from psel, so penable is not needed
  assign unused_penable = penable;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // Both reset high. After presetn no request is raised until acknowledge
  // has been seen low, and an access in the first cycle after presetn is not
  // refused on a stale view of the clk_core reset.
  dlp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dlp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  // presetn never clears these, so the clk_core side copies either the whole
  // access or nothing
  assign hold_load = state == IDLE && psel;

  dlp_clk_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The gate opens only on hold_load, so the registers load on every edge
  always_ff @(posedge hold_clk) begin
    hold_addr  <= paddr;
    hold_wdata <= pwdata;
    hold_write <= pwrite;
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  // The sequence resets into DONE rather than IDLE, so that psel during
  // presetn cannot load the holding registers. DONE also keeps psel of the
  // finished transfer from starting another.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= DONE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!core_ready_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= DONE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= response_error;
            state   <= DONE;
          end else if (!core_ready_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= DONE;
          end
        end
        default: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // prdata loads only where the sequence ends a transfer: with the response
  // on an acknowledge, or with zero on a refusal
  assign response_load = (state == ARM && !core_ready_sync)
                       || (state == WAIT && (acknowledge_sync || !core_ready_sync));

  dlp_clk_gate u_gate_response (
    .clk         (clk),
    .enable      (response_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (state == WAIT && acknowledge_sync) begin
      prdata <= response_data;
    end else begin
      prdata <= '0;
    end
  end

endmodule
