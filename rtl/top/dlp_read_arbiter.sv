// ----------------------------------------------------------------------------
// dlp_read_arbiter.sv : read port arbiter and return routing, one partition
// ----------------------------------------------------------------------------

module dlp_read_arbiter
  import dlp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic [NUM_LANES-1:0]                request_valid,
  input  logic [NUM_LANES-1:0][6:0]           request_xing,
  input  logic [NUM_LANES-1:0][1:0]           request_row,
  input  logic [NUM_LANES-1:0]                request_last,
  input  logic [NUM_LANES-1:0][1:0]           request_slot,
  input  logic [NUM_LANES-1:0][NUM_LANES-1:0] ahead,
  output logic [NUM_LANES-1:0]                grant,

  input  logic                                release_valid,
  input  logic [6:0]                          release_xing,

  output logic                                rd_valid,
  output logic [6:0]                          rd_xing,
  output logic [1:0]                          rd_row,
  output logic                                rd_last,
  output logic                                rd_nodata,

  input  logic                                rx_rvalid,
  input  logic [63:0]                         rx_data,
  input  logic [4:0]                          rx_count,

  output logic [NUM_LANES-1:0]                resp_valid,
  output logic [1:0]                          resp_slot,
  output logic [1:0]                          resp_row,
  output logic [63:0]                         resp_data,
  output logic [4:0]                          resp_count
);

  // Request at the partition pins to its row in the receive register
  localparam int RETURN_STAGES = 5;

  typedef struct packed {
    logic       read;
    logic [2:0] lane;
    logic [1:0] slot;
    logic [1:0] row;
  } return_tag_t;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // A writer holds its request until it sees the grant one cycle later, so a
  // request granted in the last cycle is stale and is masked. A release from
  // the allocator comes at most once a crossing and always goes first, so it
  // needs no holding register.
  logic [NUM_LANES-1:0] eligible;
  logic [NUM_LANES-1:0] winner;

  always_comb begin
    eligible = release_valid ? '0 : request_valid & ~grant;
    for (int k = 0; k < NUM_LANES; k++) begin
      winner[k] = eligible[k];
      for (int j = 0; j < NUM_LANES; j++) begin
        if (j != k) begin
          winner[k] = winner[k] & (~eligible[j] | ahead[k][j]);
        end
      end
    end
  end

  // One-hot select of the winning request
  logic [6:0]  pick_xing;
  logic [1:0]  pick_row;
  logic        pick_last;
  return_tag_t pick_tag;

  always_comb begin
    pick_xing = release_valid ? release_xing : '0;
    pick_row  = '0;
    pick_last = release_valid;
    pick_tag  = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (winner[k]) begin
        pick_xing     = pick_xing | request_xing[k];
        pick_row      = pick_row | request_row[k];
        pick_last     = pick_last | request_last[k];
        pick_tag.read = 1'b1;
        pick_tag.lane = pick_tag.lane | 3'(k);
        pick_tag.slot = pick_tag.slot | request_slot[k];
        pick_tag.row  = pick_tag.row | request_row[k];
      end
    end
  end

  // ==========================================================================
  // Request register, the top end of the transport
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant     <= '0;
      rd_valid  <= 1'b0;
      rd_xing   <= '0;
      rd_row    <= '0;
      rd_last   <= 1'b0;
      rd_nodata <= 1'b0;
    end else begin
      grant     <= winner;
      rd_valid  <= release_valid | (|winner);
      rd_xing   <= pick_xing;
      rd_row    <= pick_row;
      rd_last   <= pick_last;
      rd_nodata <= release_valid;
    end
  end

  // ==========================================================================
  // Return routing
  // ==========================================================================

  return_tag_t [RETURN_STAGES-1:0] tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags <= '0;
    end else begin
      tags <= {tags[RETURN_STAGES-2:0], pick_tag};
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      resp_valid[k] = rx_rvalid && tags[RETURN_STAGES-1].read && tags[RETURN_STAGES-1].lane == 3'(k);
    end
  end

  assign resp_slot  = tags[RETURN_STAGES-1].slot;
  assign resp_row   = tags[RETURN_STAGES-1].row;
  assign resp_data  = rx_data;
  assign resp_count = rx_count;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (rx_rvalid == tags[RETURN_STAGES-1].read)
        else $error("dlp_read_arbiter: read data %0b against expected %0b",
                    rx_rvalid, tags[RETURN_STAGES-1].read);
      assert ($onehot0(winner) && (eligible == '0 || winner != '0))
        else $error("dlp_read_arbiter: grants %b for requests %b", winner, eligible);
      assert (!(release_valid && rd_valid && rd_nodata))
        else $error("dlp_read_arbiter: releases in consecutive cycles");
    end
  end

endmodule
