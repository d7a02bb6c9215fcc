// ----------------------------------------------------------------------------
// dlp_lost_tb.sv : ring slot hold time under read contention
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dlp_lost_tb;

  import dlp_pkg::*;

  localparam int SCAN_CHAINS = dlp_pkg::SCAN_CHAINS;
  localparam int SLOT_PERIOD = 4 * RING_SLOTS;

  // ==========================================================================
  // Device under test
  // ==========================================================================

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

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string test_name = "skew";
  int    seed      = 1;
  int    crossings = 3000;
  real   period_ns = 6.667;

  always #(period_ns / 2.0) clk_core = ~clk_core;
  always #10.0 pclk = ~pclk;

  // ==========================================================================
  // Workloads
  // ==========================================================================

  // Cluster counts per partition, one entry per crossing. Crossings beyond
  // the plan are empty.
  int plan [$][NUM_PARTS];

  function automatic void add(int c0, int c1, int c2, int c3);
    int counts [NUM_PARTS];
    counts = '{c0, c1, c2, c3};
    plan.push_back(counts);
  endfunction

  // Any split of total with at most 16 in a partition
  function automatic void add_split(int total);
    int counts [NUM_PARTS];
    int part;
    counts = '{0, 0, 0, 0};
    for (int c = 0; c < total; c++) begin
      do
        part = $urandom_range(NUM_PARTS - 1, 0);
      while (counts[part] >= MAX_CLUSTERS);
      counts[part]++;
    end
    plan.push_back(counts);
  endfunction

  // Splits of 14 that load one read port fully, or nearly so
  function automatic void add_skewed();
    int shapes [8][NUM_PARTS] = '{'{0, 0, 0, 14}, '{0, 0, 1, 13}, '{1, 0, 0, 13},
                                  '{0, 1, 0, 13}, '{13, 1, 0, 0}, '{1, 13, 0, 0},
                                  '{0, 0, 13, 1}, '{2, 0, 0, 12}};
    int shape  = $urandom_range(7, 0);
    int rotate = $urandom_range(3, 0);
    int counts [NUM_PARTS];
    for (int p = 0; p < NUM_PARTS; p++)
      counts[(p + rotate) % NUM_PARTS] = shapes[shape][p];
    plan.push_back(counts);
  endfunction

  // One partition with late clusters, the others with early ones
  function automatic void add_late(int part, int early, int late);
    int counts [NUM_PARTS];
    for (int p = 0; p < NUM_PARTS; p++)
      counts[p] = (p == part) ? late : early;
    plan.push_back(counts);
  endfunction

  task automatic build_plan();
    case (test_name)
      // 14 clusters every crossing
      "skew":
        repeat (crossings)
          add_skewed();
      "single":
        repeat (crossings)
          add(0, 0, 0, 14);
      "split":
        repeat (crossings)
          add_split(14);
      "mixed":
        repeat (crossings)
          if ($urandom_range(1, 0) == 0)
            add_skewed();
          else
            add_split(14);

      // Backlogs first driven to the limit, then 14 clusters every crossing
      "after_burst":
        repeat (crossings / 100) begin
          repeat (20)
            add(16, 16, 16, 16);
          repeat (80)
            add_skewed();
        end

      // Above the rate: port 3 loaded every crossing, and writers that
      // fill their FIFOs from the other partitions ahead of it
      "overload":
        repeat (crossings)
          if ($urandom_range(3, 0) == 0)
            add_late(3, 16, 16);
          else
            add(0, 0, 0, 16);
      "port":
        repeat (crossings)
          add(16, 0, 0, 16);
      "full":
        repeat (crossings)
          add(16, 16, 16, 16);
      "random_overload":
        repeat (crossings)
          add_split($urandom_range(64, 14));
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL 1 errors");
        $finish;
      end
    endcase
  endtask

  // Clusters of one strip, eight strips apart and clear of the edges
  function automatic logic [STRIPS_PER_PART-1:0] part_hits(int count);
    logic [STRIPS_PER_PART-1:0] strips = '0;
    for (int c = 0; c < count; c++)
      strips[4 + 8 * c] = 1'b1;
    return strips;
  endfunction

  // Hits of each crossing, driven 2 ns after the fe_clk edge that opens it
  int next_crossing [NUM_PARTS] = '{0, 0, 0, 0};
  bit driving = 1'b0;

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_hit_driver
    always @(posedge fe_clk[p]) begin
      if (driving) begin
        #2;
        if (next_crossing[p] < plan.size())
          hit[p * STRIPS_PER_PART +: STRIPS_PER_PART] = part_hits(plan[next_crossing[p]][p]);
        else
          hit[p * STRIPS_PER_PART +: STRIPS_PER_PART] = '0;
        next_crossing[p]++;
      end
    end
  end

  // ==========================================================================
  // Ring slot hold time at every partition
  // ==========================================================================

  // A slot claimed at a busy check is checked again 256 cycles later. Its
  // release must clear it at an edge before that check, so a hold of 256
  // cycles or more is a lost crossing.
  longint cycle = 0;
  int     worst_hold = 0;
  int     worst_hold_part = 0;
  int     worst_hold_xing = 0;
  int     lost_flags = 0;
  int     lost_increments = 0;
  int     releases = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  `define DLP_STORE_MONITOR(PART, STORE)                                           \
    longint claim_cycle_``PART [RING_SLOTS];                                       \
    always @(posedge clk_core) begin                                               \
      if (rst_n) begin                                                             \
        if (STORE.release_owned) begin                                             \
          int hold;                                                                \
          hold = int'(cycle - claim_cycle_``PART[STORE.request_slot]);             \
          releases++;                                                              \
          if (hold > worst_hold) begin                                             \
            worst_hold      = hold;                                                \
            worst_hold_part = PART;                                                \
            worst_hold_xing = STORE.request_xing;                                  \
          end                                                                      \
        end                                                                        \
        if (STORE.count_strobe && STORE.check_busy) begin                          \
          lost_flags++;                                                            \
          if (lost_flags <= 5)                                                     \
            $display("cycle %0d: partition %0d crossing %0d lost, slot %0d busy",  \
                     cycle, PART, STORE.count_xing, STORE.check_slot);             \
        end                                                                        \
        if (STORE.claim)                                                           \
          claim_cycle_``PART[STORE.check_slot] = cycle;                            \
      end                                                                          \
    end

  `DLP_STORE_MONITOR(0, dut.u_part0.u_store)
  `DLP_STORE_MONITOR(1, dut.u_part1.u_store)
  `DLP_STORE_MONITOR(2, dut.u_part2.u_store)
  `DLP_STORE_MONITOR(3, dut.u_part3.u_store)

  always @(posedge clk_core)
    if (rst_n && dut.u_alloc.inc_lost)
      lost_increments++;

  // ==========================================================================
  // Refusals at each read arbiter
  // ==========================================================================

  // Cycles in which a writer's live request was eligible and another won
  int refused [NUM_PARTS][NUM_LANES];
  int worst_refusal = 0;
  int worst_refusal_part = 0;
  int worst_refusal_lane = 0;
  logic [8:0] worst_refusal_rank = '0;

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_refusal
    always @(posedge clk_core) begin
      if (rst_n) begin
        for (int k = 0; k < NUM_LANES; k++) begin
          if (dut.g_arbiter[p].u_arbiter.winner[k] || !dut.g_arbiter[p].u_arbiter.request_valid[k]) begin
            refused[p][k] = 0;
          end else if (!dut.g_arbiter[p].u_arbiter.grant[k]) begin
            refused[p][k]++;
            if (refused[p][k] > worst_refusal) begin
              worst_refusal      = refused[p][k];
              worst_refusal_part = p;
              worst_refusal_lane = k;
              worst_refusal_rank = dut.rank[k];
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Packets at the lane pins
  // ==========================================================================

  // Each lane's packets, sampled on the lane_clk rising edge. A packet has
  // 2 + count words, or 2 when truncated (Rolleston-DLP Specification,
  // section 2.3), and lane_valid never falls inside one (Rolleston-DLP
  // Interface, section 4). A packet that runs dry counts once and takes its
  // remaining words when lane_valid returns.
  int lane_packets = 0;
  int dry_packets  = 0;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane_monitor
    bit in_packet = 1'b0;
    bit dry       = 1'b0;
    int expected  = 0;
    int received  = 0;

    always @(posedge lane_clk[k]) begin
      if (rst_n) begin
        if (!in_packet) begin
          if (lane_valid[k] === 1'b1) begin
            in_packet = 1'b1;
            dry       = 1'b0;
            expected  = lane_data[16*k+14] ? 2 : 2 + int'(lane_data[16*k +: 7]);
            received  = 1;
            lane_packets++;
          end
        end else if (lane_valid[k] !== 1'b1) begin
          if (!dry) begin
            dry_packets++;
            $display("lane %0d: lane_valid dropped after word %0d of a %0d-word packet", k, received, expected);
          end
          dry = 1'b1;
        end else begin
          received++;
          if (received == expected)
            in_packet = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int errors = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("crossings=%d", crossings));
    void'($urandom(seed));
    build_plan();

    #(20 * period_ns);
    presetn = 1'b1;
    #1;
    rst_n = 1'b1;
    driving = 1'b1;

    wait (next_crossing[0] >= plan.size() + 2 * RING_SLOTS);

    $display("test %s seed %0d: %0d crossings, %0d releases", test_name, seed, plan.size(), releases);
    $display("FIGURE worst_slot_hold_cycles %0d (partition %0d, crossing %0d mod 128)",
             worst_hold, worst_hold_part, worst_hold_xing);
    $display("FIGURE worst_refusal_cycles %0d (partition %0d, lane %0d, rank %0d)",
             worst_refusal, worst_refusal_part, worst_refusal_lane,
             worst_refusal_rank);
    $display("FIGURE lost_crossings %0d", lost_flags);
    $display("FIGURE lost_increments %0d", lost_increments);
    $display("FIGURE lane_packets %0d", lane_packets);
    $display("FIGURE packets_run_dry %0d", dry_packets);
    if (lost_flags != 0 || lost_increments != 0 || worst_hold >= SLOT_PERIOD)
      errors++;
    if (dry_packets != 0 || lane_packets == 0)
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
