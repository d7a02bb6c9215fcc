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
  input  logic [NUM_LANES-1:0]                request_idle,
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

  logic [NUM_LANES-1:0] waiting;
  logic [NUM_LANES-1:0] idle_waiting;
  logic [NUM_LANES-1:0] eligible;
  logic [NUM_LANES-1:0] winner;
  logic                 reads_waiting;
  logic                 release_direct;
  logic                 release_go;
  logic [6:0]           release_pick;

  // ==========================================================================
  // Release queue
  // ==========================================================================

  // A release from the allocator waits behind reads, oldest first, and goes
  // ahead of them once it has waited RELEASE_WAIT cycles, so that a read is
  // refused by a release only after that many cycles of reads. A read of a
  // packet on an idle lane still goes first, and such reads take at most two
  // cycles in a row at one port, so a ring slot is held at most
  // RELEASE_WAIT + 3 cycles longer. Releases come at most once a crossing, so
  // no more than RELEASE_DEPTH of them ever wait.
  localparam int RELEASE_WAIT  = 8;
  localparam int RELEASE_DEPTH = 3;

  logic [RELEASE_DEPTH-1:0]      queued;
  logic [RELEASE_DEPTH-1:0][6:0] queued_xing;
  logic [RELEASE_DEPTH-1:0][3:0] queued_age;

  // A writer holds its request until it sees the grant one cycle later, so a
  // request granted in the last cycle is stale and is masked. A read of a
  // packet on an idle lane goes ahead of queued releases too.
  always_comb begin
    waiting        = request_valid & ~grant;
    idle_waiting   = waiting & request_idle;
    reads_waiting  = waiting != '0;
    release_direct = release_valid && !queued[0] && !reads_waiting;
    release_go     = release_direct
                  || (queued[0] && (!reads_waiting || (queued_age[0] >= 4'(RELEASE_WAIT) && idle_waiting == '0)));
    release_pick   = queued[0] ? queued_xing[0] : release_xing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      queued_xing <= '0;
      queued_age  <= '0;
    end else begin
      logic [RELEASE_DEPTH-1:0]      valid_next;
      logic [RELEASE_DEPTH-1:0][6:0] xing_next;
      logic [RELEASE_DEPTH-1:0][3:0] age_next;
      logic                          placed;

      valid_next = queued;
      xing_next  = queued_xing;
      for (int entry = 0; entry < RELEASE_DEPTH; entry++)
        age_next[entry] = queued_age[entry] + 4'(queued[entry]);

      if (release_go && queued[0]) begin
        valid_next = valid_next >> 1;
        xing_next  = xing_next >> 7;
        age_next   = age_next >> 4;
      end

      placed = 1'b0;
      for (int entry = 0; entry < RELEASE_DEPTH; entry++) begin
        if (release_valid && !release_direct && !valid_next[entry] && !placed) begin
          valid_next[entry] = 1'b1;
          xing_next[entry]  = release_xing;
          age_next[entry]   = '0;
          placed            = 1'b1;
        end
      end

      queued      <= valid_next;
      queued_xing <= xing_next;
      queued_age  <= age_next;
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  always_comb begin
    eligible = release_go ? '0 : (idle_waiting != '0) ? idle_waiting : waiting;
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
    pick_xing = release_go ? release_pick : '0;
    pick_row  = '0;
    pick_last = release_go;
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
      rd_valid  <= release_go | (|winner);
      rd_xing   <= pick_xing;
      rd_row    <= pick_row;
      rd_last   <= pick_last;
      rd_nodata <= release_go;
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
      assert (!release_valid || release_direct || !queued[RELEASE_DEPTH-1] || (release_go && queued[0]))
        else $error("dlp_read_arbiter: release queue overflow");
      assert (!queued[0] || queued_age[0] <= 4'(RELEASE_WAIT + 2))
        else $error("dlp_read_arbiter: release waited %0d cycles", queued_age[0]);
      assert ($onehot0(idle_waiting))
        else $error("dlp_read_arbiter: reads of idle lanes %b wait together", idle_waiting);
    end
  end

endmodule
