// ----------------------------------------------------------------------------
// lane_trace_tb.sv : nearly full writer queue with eight lanes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dlp_lane_trace_tb;

  import dlp_pkg::*;

  localparam int BURST_CROSSINGS = 15;
  localparam int SHORT_CROSSINGS = 60;
  localparam int IDLE_CROSSINGS  = 200;
  localparam int NEAR_FULL       = 7;
  localparam int QUEUE_DEPTH     = 8;

  logic                    clk_core = 1'b0;
  logic                    pclk     = 1'b0;
  logic                    rst_n    = 1'b0;
  logic                    presetn  = 1'b0;
  logic [NUM_STRIPS-1:0]   hit      = '0;
  wire  [NUM_PARTS-1:0]    fe_clk;
  wire  [16*NUM_LANES-1:0] lane_data;
  wire  [NUM_LANES-1:0]    lane_valid;
  wire  [NUM_LANES-1:0]    lane_clk;
  wire  [31:0]             prdata;
  wire                     pready;
  wire                     pslverr;
  wire  [SCAN_CHAINS-1:0]  scan_out;

  // LANE_ENABLE keeps its reset value, so all eight lanes stay in service
  dlp_top dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .hit        (hit),
    .fe_clk     (fe_clk),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_clk   (lane_clk),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'h000),
    .pwdata     (32'h0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  real period_ns = 6.667;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #10.0 pclk = ~pclk;

  // ==========================================================================
  // Hits
  // ==========================================================================

  // From reset, 15 crossings of 64 clusters, then one cluster in every
  // partition for 60 crossings, then none
  function automatic int clusters(int crossing);
    if (crossing < BURST_CROSSINGS)
      return MAX_CLUSTERS;
    else if (crossing < BURST_CROSSINGS + SHORT_CROSSINGS)
      return 1;
    else
      return 0;
  endfunction

  // Clusters of one strip, eight strips apart and clear of the edges
  function automatic logic [STRIPS_PER_PART-1:0] part_hits(int count);
    logic [STRIPS_PER_PART-1:0] strips = '0;
    for (int c = 0; c < count; c++)
      strips[4 + 8 * c] = 1'b1;
    return strips;
  endfunction

  int next_crossing [NUM_PARTS] = '{0, 0, 0, 0};
  bit driving = 1'b0;

  for (genvar part = 0; part < NUM_PARTS; part++) begin : g_hits
    always @(posedge fe_clk[part]) begin
      if (driving) begin
        #2;
        hit[part * STRIPS_PER_PART +: STRIPS_PER_PART] = part_hits(clusters(next_crossing[part]));
        next_crossing[part]++;
      end
    end
  end

  // ==========================================================================
  // Writer queues, observed apart from the counter
  // ==========================================================================

  // The flag that step 2 reads was loaded from the queue pointers one cycle
  // earlier, in the cycle of the count strobe
  logic [NUM_LANES-1:0][3:0] entries;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_queue
    assign entries[lane] = dut.g_lane[lane].u_writer.tail - dut.g_lane[lane].u_writer.head;
  end

  int near_full_crossings = 0;
  int most_entries        = 0;
  int errors              = 0;
  bit found;

  always @(posedge clk_core) begin
    if (dut.u_alloc.rst_n) begin
      found = 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (int'(entries[lane]) > most_entries)
          most_entries = int'(entries[lane]);
        if (int'(entries[lane]) > QUEUE_DEPTH && errors < 5)
          $display("lane %0d: writer queue holds %0d entries", lane, entries[lane]);
        if (int'(entries[lane]) > QUEUE_DEPTH)
          errors++;
        if (int'(entries[lane]) >= NEAR_FULL)
          found = 1'b1;
      end
      if (dut.u_alloc.cnt_valid[0] && found)
        near_full_crossings++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(20 * period_ns);
    presetn = 1'b1;
    #1;
    rst_n   = 1'b1;
    driving = 1'b1;

    wait (next_crossing[0] >= BURST_CROSSINGS + SHORT_CROSSINGS + IDLE_CROSSINGS);

    $display("FIGURE near_full_crossings %0d", near_full_crossings);
    $display("FIGURE most_queue_entries %0d", most_entries);
    $display("FIGURE counted_near_full %0d", dut.u_alloc.u_lane_choice_count.near_full[0]);
    $display("FIGURE counted_otherwise %0d", dut.u_alloc.u_lane_choice_count.otherwise[0]);

    // The counter must agree with the pointers, and the trace must reach the
    // flag and change the lane choice
    if (near_full_crossings == 0)
      errors++;
    if (dut.u_alloc.u_lane_choice_count.near_full[0] != longint'(near_full_crossings))
      errors++;
    if (dut.u_alloc.u_lane_choice_count.otherwise[0] == 0)
      errors++;
    if (dut.u_alloc.u_lane_choice_count.crossings[1] != 0 || dut.u_alloc.u_lane_choice_count.reduced != 0)
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 4.0 * (BURST_CROSSINGS + SHORT_CROSSINGS + IDLE_CROSSINGS + 100));
    $display("watchdog: run did not end");
    $display("BENCH FAIL 1 errors");
    $finish;
  end

endmodule
