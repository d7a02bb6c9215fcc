// ----------------------------------------------------------------------------
// dlp_apb_core.sv : clk_core side of the APB handshake
// ----------------------------------------------------------------------------

module dlp_apb_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [11:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  input  logic         hold_write,
  output logic         acknowledge,
  output logic         core_ready,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic [3:0]   reg_select,
  output logic         reg_write,
  output logic [15:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  output logic [7:0]   lane_enable
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    CFG_WAIT,
    RESPOND,
    HOLD
  } state_t;

  // Partition address of the overflow counter
  localparam logic [3:0] CFG_OVERFLOW = 4'd8;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        request_rise;
  logic        pending;
  logic        withdrawn;
  logic        start;
  logic [11:0] copy_addr;
  logic [31:0] copy_wdata;
  logic        copy_write;
  logic        aligned;
  logic        hit_id;
  logic        hit_counter;
  logic        hit_overflow;
  logic        hit_backlog;
  logic        hit_mask;
  logic        hit_lanes;
  logic        read_only;
  logic        decode_error;
  logic        decode_local;
  logic        access_error;
  logic        access_local;
  logic        access_lanes;
  logic [7:0]  lane_off;
  logic [3:0]  access_part;
  logic [31:0] cfg_read_word;
  logic        cfg_done;
  logic        copy_clk;
  logic        decode_clk;
  logic        response_load;
  logic        response_clk;

  // ==========================================================================
  // Request synchronizer and edge
  // ==========================================================================

  // The synchronizer and the edge register reset high, so a request still
  // raised from before a clk_core reset is never taken. Only a rise seen
  // after the request was low starts an access.
  dlp_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_rise = request_sync & ~request_seen;
  assign start        = (state == IDLE) & request_sync & (request_rise | pending);

  // core_ready tells the pclk side that this side is out of reset and armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  // A rise while busy can only follow a request withdrawn by presetn. It is
  // served once the withdrawn access has finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (!request_sync || start) begin
      pending <= 1'b0;
    end else if (request_rise) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else if (start) begin
      withdrawn <= 1'b0;
    end else if (!request_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // ==========================================================================
  // Request copy
  // ==========================================================================

  // Taken once on the rise. The held registers on the pclk side are stable
  // from one pclk cycle before the request rises until well after it falls.
  dlp_clk_gate u_gate_copy (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_addr  <= '0;
      copy_wdata <= '0;
      copy_write <= 1'b0;
    end else begin
      copy_addr  <= hold_addr;
      copy_wdata <= hold_wdata;
      copy_write <= hold_write;
    end
  end

  assign cfg_write = copy_write;
  assign cfg_wdata = copy_wdata;
  assign reg_wdata = copy_wdata[15:0];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign aligned      = copy_addr[1:0] == 2'b00;
  assign hit_id       = copy_addr[11:2] == 10'h000;
  assign hit_counter  = copy_addr[11:4] == 8'h01 && copy_addr[3:2] != 2'b11;
  assign hit_overflow = copy_addr[11:4] == 8'h02;
  assign hit_backlog  = copy_addr[11:5] == 7'h02;
  assign hit_mask     = copy_addr[11:7] == 5'h02;
  assign hit_lanes    = copy_addr == 12'h01C;
  assign read_only    = hit_id | hit_backlog;

  // A write that would take every lane out of service is refused
  always_comb begin
    if (hit_lanes) begin
      decode_error = copy_write & (copy_wdata[7:0] == 8'd0);
    end else begin
      decode_error = ~aligned
                   | ~(hit_id | hit_counter | hit_overflow | hit_backlog | hit_mask)
                   | (copy_write & read_only);
    end
  end

  assign decode_local = hit_id | hit_counter | hit_backlog | hit_lanes;

  // Select codes: 0 PACKETS, 1 TRUNCATED, 2 LOST, 3 ID, 8 + k BACKLOG[k].
  // LANE_ENABLE takes code 11, a backlog read, so that bits 31:8 read 0.
  dlp_clk_gate u_gate_decode (
    .clk         (clk),
    .enable      (state == DECODE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error <= 1'b0;
      access_local <= 1'b0;
      access_lanes <= 1'b0;
      access_part  <= '0;
      reg_select   <= '0;
      cfg_addr     <= '0;
    end else begin
      access_error <= decode_error;
      access_local <= decode_local;
      access_lanes <= hit_lanes;
      access_part  <= 4'b0001 << (hit_mask ? copy_addr[6:5] : copy_addr[3:2]);
      if (hit_backlog) begin
        reg_select <= {1'b1, copy_addr[4:2]};
      end else if (hit_id) begin
        reg_select <= 4'd3;
      end else begin
        reg_select <= {hit_lanes, 1'b0, copy_addr[3:2]};
      end
      if (hit_mask) begin
        cfg_addr <= {1'b0, copy_addr[4:2]};
      end else begin
        cfg_addr <= CFG_OVERFLOW;
      end
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  assign reg_write = (state == EXECUTE) & ~access_error & access_local & copy_write;

  // ==========================================================================
  // Lane enables
  // ==========================================================================

  // Held inverted, so that a reset leaves every lane in service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_off <= '0;
    end else if (reg_write && access_lanes) begin
      lane_off <= ~copy_wdata[7:0];
    end
  end

  assign lane_enable = ~lane_off;

  always_comb begin
    cfg_read_word = '0;
    for (int part = 0; part < 4; part++) begin
      if (access_part[part]) begin
        cfg_read_word = cfg_rdata[32*part +: 32];
      end
    end
  end

  assign cfg_done = |(cfg_rvalid & access_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      cfg_valid   <= '0;
      acknowledge <= 1'b0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (access_error || access_local) begin
            state <= RESPOND;
          end else begin
            cfg_valid <= access_part;
            state     <= CFG_WAIT;
          end
        end
        CFG_WAIT: begin
          if (cfg_done) begin
            state <= RESPOND;
          end
        end
        // A withdrawn access has done its work but is not acknowledged,
        // because the pclk side has already ended it
        RESPOND: begin
          if (withdrawn || !request_sync) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state       <= HOLD;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // No reset here: the pclk side may sample these while a clk_core reset
  // asserts, and they only change while acknowledge is low
  assign response_load = (state == EXECUTE && access_error)
                       || (state == EXECUTE && access_local)
                       || (state == CFG_WAIT && cfg_done);

  dlp_clk_gate u_gate_response (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == EXECUTE && access_error) begin
      response_data  <= '0;
      response_error <= 1'b1;
    end else if (state == EXECUTE && access_local) begin
      response_data[31:8] <= copy_write ? 24'd0 : reg_rdata[31:8];
      response_data[7:0]  <= copy_write ? 8'd0 : (access_lanes ? lane_enable : reg_rdata[7:0]);
      response_error      <= 1'b0;
    end else begin
      response_data  <= copy_write ? 32'd0 : cfg_read_word;
      response_error <= 1'b0;
    end
  end

endmodule
