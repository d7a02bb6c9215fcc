// ----------------------------------------------------------------------------
// lane_choice_count.sv : crossings that meet a nearly full writer queue
// ----------------------------------------------------------------------------

module dlp_lane_choice_count
  import dlp_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      strobe,
  input logic                      lost,
  input logic [NUM_LANES-1:0][7:0] backlog,
  input logic [NUM_LANES-1:0]      lane_enable,
  input logic [NUM_LANES-1:0]      queue_near_full,
  input logic                      assign_valid,
  input logic [2:0]                assign_lane,
  input logic                      assign_trunc
);

  // Crossings with eight lanes in service, as in release 1.2 from reset, and
  // after a lane was out of service
  longint unsigned crossings [2] = '{0, 0};
  longint unsigned near_full [2] = '{0, 0};
  longint unsigned otherwise [2] = '{0, 0};
  longint unsigned reduced       = 0;

  logic       sample;
  logic       sample_lost;
  logic       lanes_off_seen;
  logic       pending;
  logic       pending_kind;
  logic [2:0] base_lane;
  logic       base_trunc;

  // Step 2 of the allocator runs one cycle after the count strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= 1'b0;
      sample_lost <= 1'b0;
    end else begin
      sample      <= strobe;
      sample_lost <= lost;
    end
  end

  // The lane choice of release 1.2 is formed from the raw backlogs of step 2
  // and compared with the assignment three cycles later. Crossings are four
  // cycles apart, so one is in flight at a time.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_off_seen <= 1'b0;
      pending        <= 1'b0;
    end else if (sample && lane_enable != '1) begin
      reduced++;
      lanes_off_seen <= 1'b1;
      pending        <= 1'b0;
    end else if (sample) begin
      automatic int least = 0;
      for (int lane = 1; lane < NUM_LANES; lane++)
        if (backlog[lane] < backlog[least])
          least = lane;
      crossings[lanes_off_seen]++;
      if (queue_near_full != '0)
        near_full[lanes_off_seen]++;
      pending      <= 1'b1;
      pending_kind <= lanes_off_seen;
      base_lane    <= 3'(least);
      base_trunc   <= sample_lost || backlog[least] >= 8'(BACKLOG_LIMIT);
    end else if (assign_valid && pending) begin
      if (assign_lane != base_lane || assign_trunc != base_trunc)
        otherwise[pending_kind]++;
      pending <= 1'b0;
    end
  end

  // The bench's verdict must stay its last line, and final blocks run after
  // it, so the lines start with the dash that the run scripts skip as the
  // simulator's trailer
  final begin
    $display("- lane choice: %0d of %0d crossings with eight lanes enabled from reset found a nearly full writer queue, %0d went otherwise than in release 1.2",
             near_full[0], crossings[0], otherwise[0]);
    $display("- lane choice: %0d of %0d crossings with eight lanes enabled after a lane was out of service found a nearly full writer queue, %0d went otherwise than in release 1.2, and %0d crossings had fewer lanes",
             near_full[1], crossings[1], otherwise[1], reduced);
  end

endmodule

bind dlp_alloc dlp_lane_choice_count u_lane_choice_count (
  .clk             (clk),
  .rst_n           (rst_n),
  .strobe          (cnt_valid[0]),
  .lost            (|cnt_lost),
  .backlog         (lane_backlog),
  .lane_enable     (lane_enable),
  .queue_near_full (queue_near_full),
  .assign_valid    (inc_packets),
  .assign_lane     (assign_lane),
  .assign_trunc    (assign_trunc)
);
