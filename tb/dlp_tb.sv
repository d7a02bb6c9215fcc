// ----------------------------------------------------------------------------
// dlp_tb.sv : self-checking top-level testbench of dlp_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dlp_tb;

  import dlp_model::*;
  import dlp_tb_pkg::*;

  localparam int SCAN_CHAINS = dlp_pkg::SCAN_CHAINS;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                    clk_core  = 1'b0;
  logic                    rst_n     = 1'b1;
  logic [NUM_STRIPS-1:0]   hit       = '0;
  wire  [NUM_PARTS-1:0]    fe_clk;
  wire  [16*NUM_LANES-1:0] lane_data;
  wire  [NUM_LANES-1:0]    lane_valid;
  wire  [NUM_LANES-1:0]    lane_clk;
  logic                    pclk      = 1'b0;
  logic                    presetn   = 1'b1;
  logic                    psel      = 1'b0;
  logic                    penable   = 1'b0;
  logic                    pwrite    = 1'b0;
  logic [11:0]             paddr     = '0;
  logic [31:0]             pwdata    = '0;
  wire  [31:0]             prdata;
  wire                     pready;
  wire                     pslverr;
  logic                    scan_en   = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in   = '0;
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
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  dlp_scoreboard sb = new();

  string test_name      = "random";
  int    seed           = 1;
  real   period_ns      = 6.667;
  real   pclk_period_ns = 19.9;
  real   watchdog_us    = 300.0;
  bit    clocks_on      = 1'b0;

  task automatic finish_run();
    if (sb.finishing)
      return;
    sb.finishing = 1'b1;
    sb.print_summary(test_name, seed);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", sb.errors);
    $finish(0);
  endtask

  initial begin : error_limit
    wait (sb.errors >= 1000);
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    real high_ns;
    wait (clocks_on);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #5;
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // pclk runs 0.5% fast of 50 MHz, so its edges sweep through the clk_core
  // cycle every 66 pclk cycles. At exactly 20 ns the phase would hardly move.
  initial begin : apb_clock
    wait (clocks_on);
    #(3.7 + 0.001 * (seed % 997));
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    sb.fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Hits of crossing n, driven 2 ns after E_n of each partition's fe_clk
  // ==========================================================================

  always @(posedge fe_clk[0])
    sb.fe_edge_zero();

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_hit_driver
    always @(posedge fe_clk[p]) begin
      int index;
      index = sb.fe_edge(p);
      if (index >= 0) begin
        #2;
        if (!sb.core_reset_active)
          hit[p * STRIPS_PER_PART +: STRIPS_PER_PART] = sb.part_hits(index, p);
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge clk_core)
    sb.core_edge(fe_clk, lane_clk, lane_valid, lane_data);

  // No output is unknown once both resets have acted
  always @(posedge clk_core)
    if (sb.powered_up && !sb.core_reset_active && presetn && !sb.finishing &&
        $isunknown({fe_clk, lane_clk, lane_valid, lane_data, pready, pslverr, prdata, scan_out}))
      sb.fail($sformatf("unknown output: fe_clk %b lane_clk %b lane_valid %b pready %b pslverr %b",
                        fe_clk, lane_clk, lane_valid, pready, pslverr));

  // The forwarded clocks of all partitions and lanes move together
  always @(negedge clk_core)
    if (sb.powered_up && !sb.finishing && ((fe_clk !== '0 && fe_clk !== '1) || (lane_clk !== '0 && lane_clk !== '1)))
      sb.fail($sformatf("fe_clk %b or lane_clk %b out of step", fe_clk, lane_clk));

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    always @(posedge lane_clk[k]) begin
      sb.lane_clk_edge(k);
      sb.lane_sample(k, lane_valid[k], lane_data[16 * k +: 16]);
    end

    always @(lane_data[16 * k +: 16] or lane_valid[k])
      sb.lane_outputs_changed(k);
  end

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_fe_clk
    always @(posedge fe_clk[p])
      sb.fe_clk_edge(p, clk_core);
  end

  // pready, pslverr and prdata are 0 during presetn, and pready lasts one cycle
  bit          pready_before = 1'b0;
  logic [31:0] prdata_before = '0;
  bit          apb_reset_seen = 1'b0;

  always @(negedge pclk) begin
    if (!presetn && sb.powered_up && !sb.finishing && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
      sb.fail($sformatf("during presetn pready %b pslverr %b prdata %h", pready, pslverr, prdata));
    if (pready === 1'b1 && pready_before)
      sb.fail("pready high for two cycles");

    // Between pready cycles prdata keeps the value of the last one, and
    // pslverr is low, so a master that samples late still reads its data
    if (presetn && apb_reset_seen && !sb.finishing) begin
      if (pready !== 1'b1 && prdata !== prdata_before)
        sb.fail($sformatf("prdata changed from %h to %h without pready", prdata_before, prdata));
      if (pready !== 1'b1 && pslverr !== 1'b0)
        sb.fail("pslverr high without pready");
    end
    if (!presetn)
      apb_reset_seen = 1'b1;
    pready_before = (pready === 1'b1);
    prdata_before = prdata;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int resets_asserted = 0;

  task automatic core_reset_assert();
    resets_asserted++;
    sb.core_reset_assert();
    rst_n = 1'b0;
    hit   = sb.random_hits(80);
  endtask

  // rst_n is released at least 0.5 ns away from a clk_core edge, so that the
  // edge it must count from is never a race
  task automatic core_reset_release();
    real phase;
    phase = ($realtime - 5.0) - period_ns * $floor(($realtime - 5.0) / period_ns);
    if (phase < 0.5 || phase > period_ns - 0.5)
      #1;
    hit   = sb.random_hits(80);
    rst_n = 1'b1;
    sb.core_reset_release();
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    #(cycles * period_ns);
    core_reset_release();
  endtask

  task automatic apb_reset(int cycles);
    resets_asserted++;
    presetn = 1'b0;
    #(cycles * pclk_period_ns);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // APB master, one engine process for every access
  // ==========================================================================

  bit          request_write      = 1'b0;
  logic [11:0] request_addr       = '0;
  logic [31:0] request_data       = '0;
  int          requests           = 0;
  int          served             = 0;
  logic [31:0] response_data      = '0;
  bit          response_slverr    = 1'b0;
  bit          response_completed = 1'b0;
  real         response_setup     = 0.0;
  real         response_ready     = 0.0;

  initial begin : apb_engine
    int waited;
    int resets_before;
    forever begin
      wait (requests != served);
      resets_before      = resets_asserted;
      response_completed = 1'b0;
      response_slverr    = 1'b0;
      response_data      = '0;
      response_setup     = $realtime;
      response_ready     = $realtime;

      // Setup phase
      @(posedge pclk);
      #1;
      if (presetn) begin
        psel           = 1'b1;
        penable        = 1'b0;
        pwrite         = request_write;
        paddr          = request_addr;
        pwdata         = request_write ? request_data : $urandom();
        response_setup = $realtime;

        // Access phase
        @(posedge pclk or negedge presetn);
        if (presetn) begin
          #1;
          if (presetn)
            penable = 1'b1;
        end

        // pready is sampled mid-cycle and ends the transfer at the next rising edge
        waited = 0;
        while (presetn) begin
          @(negedge pclk or negedge presetn);
          if (!presetn)
            break;
          if ($isunknown(pready)) begin
            sb.fail($sformatf("pready unknown during access to %h", request_addr));
            break;
          end
          if (pready) begin
            response_data   = prdata;
            response_slverr = pslverr;
            @(posedge pclk);
            response_ready     = $realtime;
            response_completed = 1'b1;
            if (resets_asserted == resets_before && response_ready - response_setup > 20.0 * pclk_period_ns + 1.0)
              sb.fail($sformatf("access to %h took %0.1f pclk cycles with no reset", request_addr,
                                (response_ready - response_setup) / pclk_period_ns));
            if ($isunknown(pslverr) || (!request_write && $isunknown(prdata)))
              sb.fail($sformatf("unknown pslverr or prdata from access to %h", request_addr));
            break;
          end
          if (++waited > 100) begin
            sb.fail($sformatf("APB access to %h never ended", request_addr));
            break;
          end
          @(posedge pclk or negedge presetn);
        end
        #1;
        psel    = 1'b0;
        penable = 1'b0;
      end
      served++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    request_write = write;
    request_addr  = addr;
    request_data  = data;
    requests++;
    wait (served == requests);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           output bit slverr, output bit completed, input bit check = 1'b1);
    int start_epoch;
    start_epoch = sb.write_begin(addr, data);
    apb_access(1'b1, addr, data);
    slverr    = response_slverr;
    completed = response_completed;
    sb.write_end(addr, data, start_epoch, response_data, slverr, completed, response_setup,
                 response_ready, check);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value,
                          output bit slverr, output bit completed, input bit check = 1'b1);
    apb_access(1'b0, addr, '0);
    value     = response_data;
    slverr    = response_slverr;
    completed = response_completed;
    sb.read_end(addr, value, slverr, completed, response_setup, response_ready, check);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    bit slverr;
    bit completed;
    reg_write(addr, data, slverr, completed);
  endtask

  task automatic read_reg(logic [11:0] addr);
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    reg_read(addr, value, slverr, completed);
  endtask

  task automatic read_counters();
    read_reg(ADDR_PACKETS);
    read_reg(ADDR_TRUNCATED);
    read_reg(ADDR_LOST);
    for (int p = 0; p < NUM_PARTS; p++)
      read_reg(ADDR_OVERFLOW + 12'(4 * p));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic crossings(int count);
    cycles(4 * count);
  endtask

  task automatic wait_plan();
    while (sb.hit_plan.size() > 0)
      cycles(1);
  endtask

  // Wait until every crossing generated so far has its packet
  task automatic drain(int limit_crossings = 120);
    int last;
    int waited;
    last   = sb.xings.size() - 1;
    waited = 0;
    while (sb.missing(last) > 0 && waited < 4 * limit_crossings) begin
      cycles(1);
      waited++;
    end
    if (sb.missing(last) > 0)
      sb.fail($sformatf("%0d crossings up to %0d have no packet after %0d crossings",
                        sb.missing(last), last, limit_crossings));
  endtask

  task automatic finish_test();
    sb.bg_mode = BG_ZERO;
    sb.hit_plan.delete();
    crossings(3);
    drain();
    crossings(2);
    read_counters();
    for (int k = 0; k < NUM_LANES; k++)
      read_reg(ADDR_BACKLOG + 12'(4 * k));
    crossings(2);
    drain();
    sb.check_backlog_reads();
    finish_run();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Random traffic with masks
  // --------------------------------------------------------------------------

  task automatic test_random();
    for (int i = 0; i < 6; i++)
      write_reg(mask_address($urandom_range(3, 0), $urandom_range(7, 0)), $urandom() & $urandom() & $urandom());
    sb.bg_permille = '{1, 3, 8, 15, 30};
    sb.bg_mode     = BG_RANDOM;
    crossings(120);

    // Mask changes in mid-traffic
    for (int i = 0; i < 4; i++) begin
      write_reg(mask_address($urandom_range(3, 0), $urandom_range(7, 0)), $urandom() & $urandom());
      crossings($urandom_range(10, 3));
    end
    for (int p = 0; p < NUM_PARTS; p++)
      for (int w = 0; w < 8; w++)
        read_reg(mask_address(p, w));

    // Dense bursts
    for (int i = 0; i < 3; i++) begin
      sb.plan(sb.random_hits(60));
      sb.plan(sb.random_hits(60));
      crossings(20);
    end
    crossings(60);
    read_counters();
  endtask

  // --------------------------------------------------------------------------
  // Clusters at the array ends and partition boundaries
  // --------------------------------------------------------------------------

  function automatic void plan_boundary_runs();
    strips_t hits;
    int      boundary;
    for (int b = 1; b < NUM_PARTS; b++) begin
      boundary = b * STRIPS_PER_PART;
      for (int length = 2; length <= 5; length++)
        for (int offset = 0; offset <= length; offset++) begin
          hits = '0;
          for (int s = 0; s < length; s++)
            hits[boundary - offset + s] = 1'b1;
          sb.plan(hits);
        end

      // Runs split by one empty strip at the boundary
      hits = '0;
      hits[boundary - 1] = 1'b1;
      hits[boundary + 1] = 1'b1;
      sb.plan(hits);
      hits = '0;
      hits[boundary - 2] = 1'b1;
      hits[boundary]     = 1'b1;
      hits[boundary + 2] = 1'b1;
      sb.plan(hits);
      hits = '0;
      hits[boundary - 3] = 1'b1;
      hits[boundary - 1] = 1'b1;
      hits[boundary]     = 1'b1;
      sb.plan(hits);
    end
  endfunction

  task automatic test_boundary();
    strips_t hits;
    int      boundary;

    // Array ends
    hits = '0;
    hits[0] = 1'b1;
    sb.plan(hits);
    hits = '0;
    hits[NUM_STRIPS - 1] = 1'b1;
    sb.plan(hits);
    hits = '0;
    hits[NUM_STRIPS - 1 -: 4] = '1;
    sb.plan(hits);
    hits = '0;
    hits[1:0] = 2'b11;
    hits[NUM_STRIPS - 1 -: 2] = 2'b11;
    hits[NUM_STRIPS - 4] = 1'b1;
    sb.plan(hits);

    // Runs of 2 to 5 strips across each partition boundary
    plan_boundary_runs();

    // Rank limit reached before a boundary cluster
    for (int p = 0; p < NUM_PARTS - 1; p++) begin
      hits = '0;
      for (int c = 0; c < 16; c++)
        hits[p * STRIPS_PER_PART + 2 * c] = 1'b1;
      hits[(p + 1) * STRIPS_PER_PART - 2 +: 4] = '1;
      sb.plan(hits);
    end
    sb.plan('1);
    wait_plan();
    crossings(8);

    // Masked strip 255 of the lower and strip 1 of the upper partition
    for (int b = 1; b < NUM_PARTS; b++) begin
      write_reg(mask_address(b - 1, 7), 32'h8000_0000);
      write_reg(mask_address(b, 0), 32'h0000_0002);
    end
    crossings(2);
    plan_boundary_runs();
    wait_plan();
    crossings(4);

    // Masked strip 0 of the upper partition
    for (int b = 1; b < NUM_PARTS; b++) begin
      write_reg(mask_address(b - 1, 7), 32'h0000_0000);
      write_reg(mask_address(b, 0), 32'h0000_0001);
    end
    crossings(2);
    plan_boundary_runs();
    wait_plan();
    crossings(4);

    // Masks over the array ends
    write_reg(mask_address(0, 0), 32'h0000_0001);
    write_reg(mask_address(3, 7), 32'h8000_0000);
    crossings(2);
    hits = '0;
    hits[2:0] = '1;
    hits[NUM_STRIPS - 1 -: 3] = '1;
    sb.plan(hits);
    sb.plan('1);
    wait_plan();
    crossings(8);
    for (int p = 0; p < NUM_PARTS; p++)
      for (int w = 0; w < 8; w++)
        write_reg(mask_address(p, w), 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // The most clusters a crossing can hold, and the overflow counters
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    strips_t even;
    strips_t odd;
    strips_t third;
    for (int s = 0; s < NUM_STRIPS; s++) begin
      even[s]  = (s % 2 == 0);
      odd[s]   = (s % 2 == 1);
      third[s] = (s % 3 == 0);
    end

    // Kept exactly at the limit, one over, then everything
    sb.plan_counts(16, 16, 16, 16);
    sb.plan_counts(17, 17, 17, 17);
    sb.plan_counts(16, 0, 17, 1);
    repeat (4) sb.plan(even);
    repeat (4) sb.plan(odd);
    repeat (2) sb.plan(third);
    sb.plan('1);
    wait_plan();
    crossings(14);
    read_counters();

    // Saturation at 0xFFFF
    for (int p = 0; p < NUM_PARTS; p++)
      write_reg(ADDR_OVERFLOW + 12'(4 * p), 32'h0000_FFF0);
    sb.plan(even);
    wait_plan();
    crossings(14);
    read_counters();

    // Counting again from a cleared counter
    for (int p = 0; p < NUM_PARTS; p++)
      write_reg(ADDR_OVERFLOW + 12'(4 * p), 32'h0);
    repeat (3) sb.plan(third);
    wait_plan();
    crossings(14);
    read_counters();
  endtask

  // --------------------------------------------------------------------------
  // Mask access, masked strips and mask changes in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_masks();
    for (int i = 0; i < 8 * NUM_PARTS; i++)
      write_reg(ADDR_MASK + 12'(4 * i), $urandom());
    for (int i = 0; i < 8 * NUM_PARTS; i++)
      read_reg(ADDR_MASK + 12'(4 * i));

    sb.bg_permille = '{5, 10, 20, 40};
    sb.bg_mode     = BG_RANDOM;
    crossings(30);

    // Rewrites while hits arrive
    for (int i = 0; i < 12; i++) begin
      write_reg(mask_address($urandom_range(3, 0), $urandom_range(7, 0)),
                ($urandom_range(1, 0) == 1) ? $urandom() : ($urandom() & $urandom()));
      crossings($urandom_range(5, 1));
    end

    // A whole partition masked
    for (int w = 0; w < 8; w++)
      write_reg(mask_address(2, w), 32'hFFFF_FFFF);
    crossings(20);
    for (int i = 0; i < 8 * NUM_PARTS; i++)
      read_reg(ADDR_MASK + 12'(4 * i));

    for (int i = 0; i < 8 * NUM_PARTS; i++)
      write_reg(ADDR_MASK + 12'(4 * i), 32'h0);
    crossings(20);
  endtask

  // --------------------------------------------------------------------------
  // Truncation after a burst, then recovery
  // --------------------------------------------------------------------------

  task automatic test_truncation();
    int burst_end;
    int truncated_late;

    write_reg(ADDR_TRUNCATED, 32'h0);
    sb.bg_mode = BG_LIGHT;
    crossings(8);

    // Burst of full crossings, four times what the lanes carry
    repeat (36)
      sb.plan_counts(16, 16, 16, 16);
    wait_plan();
    for (int k = 0; k < NUM_LANES; k++)
      read_reg(ADDR_BACKLOG + 12'(4 * k));
    burst_end = sb.xings.size() - 1;
    crossings(30);
    for (int k = 0; k < NUM_LANES; k++)
      read_reg(ADDR_BACKLOG + 12'(4 * k));

    // Light load until the backlog has drained and every ring slot was reused
    crossings(200);
    drain();
    read_counters();
    if (sb.total_truncated == 0)
      sb.fail("the burst caused no truncation");
    truncated_late = sb.truncated_between(burst_end + 140, sb.xings.size() - 1);
    if (truncated_late > 0)
      sb.fail($sformatf("%0d crossings truncated after the backlog drained", truncated_late));
    sb.note($sformatf("burst: %0d truncated packets, none after crossing %0d", sb.total_truncated, burst_end + 140));

    // Saturation of TRUNCATED
    write_reg(ADDR_TRUNCATED, 32'h0000_FFFE);
    repeat (30)
      sb.plan_counts(16, 16, 16, 16);
    wait_plan();
    crossings(160);
    drain();
    read_counters();
  endtask

  // --------------------------------------------------------------------------
  // Idle-lane latency at 0, 14, 20 and 64 clusters
  // --------------------------------------------------------------------------

  task automatic test_latency();
    int sizes [4] = '{0, 14, 20, 64};
    int counts [NUM_PARTS];
    sb.bg_mode = BG_ZERO;
    for (int repeat_index = 0; repeat_index < 3; repeat_index++)
      foreach (sizes[i]) begin
        sb.plan_idle(10);
        sb.random_split(sizes[i], 16, counts);
        sb.plan(sb.clustered_hits(counts), 1'b1);
      end
    sb.plan_idle(12);
    wait_plan();
    crossings(12);
  endtask

  // --------------------------------------------------------------------------
  // Skewed partition splits at full load
  // --------------------------------------------------------------------------

  // Crossings 0 to 6 carry 16-2i clusters in each of partitions 0 and 1 and
  // 16 in partition 3, crossing 7 carries 16 in partition 3 alone
  function automatic void plan_review_case();
    for (int i = 0; i <= 6; i++)
      sb.plan_counts(16 - 2 * i, 16 - 2 * i, 0, 16);
    sb.plan_counts(0, 0, 0, 16);
  endfunction

  task automatic test_skew();
    // Right after rst_n every lane is idle, so crossing i goes to lane i
    core_reset_assert();
    plan_review_case();
    #(16 * period_ns);
    core_reset_release();
    crossings(30);
    drain();
    for (int i = 0; i < NUM_LANES; i++)
      if (sb.xings[i].lane != i)
        sb.fail($sformatf("crossing %0d of the skewed case went to lane %0d, expected %0d", i, sb.xings[i].lane, i));

    // Sustained skewed splits
    sb.bg_mode = BG_SKEWED;
    crossings(250);
    sb.bg_mode = BG_ZERO;
    crossings(30);

    // The case again behind idle crossings, then mixed full load
    plan_review_case();
    wait_plan();
    crossings(20);
    sb.bg_mode = BG_WORKLOAD;
    crossings(60);
    sb.bg_mode = BG_ZERO;
    crossings(30);
    queue_pair(1'b1);
    for (int round = 0; round < 7; round++)
      queue_pair(1'b0);
  endtask

  // Seven packets of 64 clusters load every lane but one, and that lane is
  // then given 15 rows (01111) and 16 rows (10000) in consecutive crossings,
  // so its writer queues the second before it starts the first. After rst_n
  // the short packet ahead of the seven holds lane 0 until the seventh is
  // allocated, so the pair goes to lane 0, in queue entries 1 and 2. Later
  // rounds find the lane and the entries as the earlier traffic left them.
  task automatic queue_pair(bit after_reset);
    int first;
    if (after_reset)
      core_reset_assert();
    first = sb.xings.size();
    sb.plan_counts(2, 2, 2, 2);
    repeat (7)
      sb.plan_counts(16, 16, 16, 16);
    sb.plan_counts(13, 13, 13, 9);
    sb.plan_counts(13, 13, 13, 13);
    if (after_reset) begin
      #(16 * period_ns);
      core_reset_release();
    end
    wait_plan();
    crossings(4);
    drain();

    // Below four finder slots a partition keeps fewer clusters, the seven
    // packets are shorter and the pair may be split
    if (KEEP_LIMIT < 16)
      return;
    if (sb.xings[first + 8].lane != sb.xings[first + 9].lane)
      sb.fail($sformatf("crossings %0d and %0d went to lanes %0d and %0d, expected one lane",
                        first + 8, first + 9, sb.xings[first + 8].lane, sb.xings[first + 9].lane));
    if (after_reset && sb.xings[8].lane != 0)
      sb.fail($sformatf("crossing 8 after rst_n went to lane %0d, expected lane 0", sb.xings[8].lane));
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone in mid-traffic, at minimum length and together
  // --------------------------------------------------------------------------

  logic [11:0] touched_masks [$];

  // An access right after a reset ends either with pslverr and no effect or
  // normally. Later readbacks judge the effect.
  task automatic access_after_reset(string reset_name);
    logic [31:0] value;
    logic [31:0] data = $urandom();
    bit          slverr;
    bit          completed;
    int          choice = $urandom_range(2, 0);
    int          part = $urandom_range(3, 0);
    case (choice)
      0: begin
        reg_read(ADDR_ID, value, slverr, completed, 1'b0);
        if (completed && !slverr && value !== ID_VALUE)
          sb.fail($sformatf("ID read after %s gave %h", reset_name, value));
        if (completed && slverr && value !== '0)
          sb.fail($sformatf("ID read after %s ended with pslverr and prdata %h", reset_name, value));
      end
      1: begin
        touched_masks.push_back(mask_address(part, $urandom_range(7, 0)));
        reg_write(touched_masks[$], data & $urandom(), slverr, completed, 1'b0);
      end
      default: reg_write(ADDR_OVERFLOW + 12'(4 * part), data, slverr, completed, 1'b0);
    endcase
    if (!completed)
      sb.fail($sformatf("access in the first pclk cycle after %s never ended", reset_name));
    if (completed && slverr && reset_name == "presetn")
      sb.fail("access in the first pclk cycle after presetn ended with pslverr");
    sb.note($sformatf("access %0d right after %s: pslverr %0d", choice, reset_name, slverr));
  endtask

  // Every mask word, or the ones the reset tests wrote and one at random
  task automatic check_registers(bit all_masks = 1'b1);
    read_reg(ADDR_ID);
    read_counters();
    if (all_masks) begin
      for (int i = 0; i < 8 * NUM_PARTS; i++)
        read_reg(ADDR_MASK + 12'(4 * i));
    end else begin
      foreach (touched_masks[i])
        read_reg(touched_masks[i]);
      read_reg(mask_address($urandom_range(3, 0), $urandom_range(7, 0)));
    end
  endtask

  task automatic test_resets();
    int          length;
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    logic [11:0] addr;

    sb.bg_permille = '{2, 5, 10, 20};
    sb.bg_mode     = BG_RANDOM;
    write_reg(mask_address(1, 2), 32'h00FF_00FF);
    touched_masks.push_back(mask_address(1, 2));
    crossings(30);

    for (int iteration = 0; iteration < 3; iteration++) begin
      // rst_n alone
      length = (iteration == 0) ? 16 : $urandom_range(40, 17);
      #($urandom_range(6000, 0) / 1000.0);
      sb.note($sformatf("rst_n alone for %0d cycles", length));
      core_reset(length);
      access_after_reset("rst_n");
      crossings(12);
      check_registers(1'b0);

      // presetn alone, traffic goes on
      length = (iteration == 0) ? 4 : $urandom_range(12, 5);
      #($urandom_range(19000, 0) / 1000.0);
      sb.note($sformatf("presetn alone for %0d pclk cycles", length));
      apb_reset(length);
      access_after_reset("presetn");
      crossings(8);
      check_registers(1'b0);

      // Both at their minimum lengths
      #($urandom_range(19000, 0) / 1000.0);
      sb.note("rst_n and presetn together at minimum length");
      fork
        core_reset(16);
        apb_reset(4);
      join
      access_after_reset("rst_n and presetn");
      crossings(12);
      check_registers(1'b0);

      // Accesses 6 pclk cycles after rst_n rises complete normally
      #($urandom_range(6000, 0) / 1000.0);
      core_reset(16);
      #(6 * pclk_period_ns);
      read_reg(ADDR_ID);
      touched_masks.push_back(mask_address($urandom_range(3, 0), $urandom_range(7, 0)));
      write_reg(touched_masks[$], $urandom() & $urandom());
      crossings(12);
      check_registers(1'b0);

      // An access while clk_core is held in reset
      addr = mask_address($urandom_range(3, 0), $urandom_range(7, 0));
      touched_masks.push_back(addr);
      fork
        core_reset(60);
        begin
          cycles(20);
          if ($urandom_range(1, 0) == 1) begin
            reg_write(addr, $urandom(), slverr, completed, 1'b0);
          end else begin
            reg_read(addr, value, slverr, completed, 1'b0);
            if (completed && value !== '0)
              sb.fail($sformatf("read during rst_n returned prdata %h", value));
          end
          if (!completed || !slverr)
            sb.fail($sformatf("access to %h during rst_n: completed %0d pslverr %0d", addr, completed, slverr));
        end
      join
      crossings(12);
      check_registers(1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Each reset in every cycle of an APB transfer
  // --------------------------------------------------------------------------

  task automatic sweep_case(int reset_kind, bit write, int cycle, logic [11:0] addr);
    logic [31:0] data = $urandom();
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] readback;
    bit          slverr;
    bit          completed;
    bit          readback_slverr;
    bit          readback_completed;
    bit          core_reset_case = (reset_kind != 0);
    real         offset = $urandom_range(19500, 200) / 1000.0;
    string       direction;

    if (write && (addr == ADDR_TRUNCATED || addr == ADDR_LOST || (addr >= ADDR_OVERFLOW && addr < ADDR_BACKLOG)))
      data[31:16] = '0;
    old_value = sb.model_value(addr);
    direction = "read";
    if (write)
      direction = "write";

    fork
      begin
        if (write)
          reg_write(addr, data, slverr, completed, 1'b0);
        else
          reg_read(addr, value, slverr, completed, 1'b0);
      end
      begin
        @(posedge pclk);
        repeat (cycle)
          @(posedge pclk);
        #(offset);
        case (reset_kind)
          0: apb_reset(4);
          1: core_reset(16);
          default:
            fork
              apb_reset(4);
              core_reset(16);
            join
        endcase
      end
    join

    if (reset_kind == 1 && !completed)
      sb.fail($sformatf("APB %s of %h cut by rst_n never ended", direction, addr));
    if (completed && slverr && !write && value !== '0)
      sb.fail($sformatf("read of %h ended with pslverr and prdata %h", addr, value));

    // Access in the first pclk cycle after the reset ends
    reg_read(addr, readback, readback_slverr, readback_completed, 1'b0);
    if (!readback_completed) begin
      sb.fail($sformatf("read of %h right after the reset never ended", addr));
    end else if (readback_slverr) begin
      if (readback !== '0)
        sb.fail($sformatf("read of %h right after the reset: pslverr with prdata %h", addr, readback));
    end else if (core_reset_case) begin
      if (readback !== '0)
        sb.fail($sformatf("%s cut in cycle %0d by rst_n: %h reads %h after the reset, expected 0",
                       direction, cycle, addr, readback));
    end else begin
      if (readback !== old_value && !(write && readback === data))
        sb.fail($sformatf("%s of %h cut in cycle %0d by presetn: %h reads %h, expected %h%s",
                       direction, data, cycle, addr, readback, old_value,
                       write ? " or the written value" : ""));
      sb.model_resolve(addr, readback);
    end
    sb.note($sformatf("reset %0d in cycle %0d of a %s of %h: pslverr %0d completed %0d, read after %h (pslverr %0d)",
                   reset_kind, cycle, direction, addr, slverr, completed, readback,
                   readback_slverr));

    // The target and the registers around it hold what the model holds
    crossings(4);
    read_reg(addr);
    read_reg(ADDR_ID);
    read_reg(ADDR_TRUNCATED);
    read_reg(ADDR_LOST);
    read_reg(ADDR_OVERFLOW + 12'd8);
    read_reg(mask_address(3, 7));
    read_reg(mask_address(1, 3));
  endtask

  task automatic test_apb_resets();
    int          length;
    logic [11:0] quiet [4];
    logic [11:0] busy  [4];

    quiet = '{mask_address(3, 7), ADDR_TRUNCATED, ADDR_LOST, ADDR_OVERFLOW + 12'd8};
    busy  = '{mask_address(1, 3), ADDR_OVERFLOW, ADDR_LOST, mask_address(3, 7)};

    // Light traffic, none in the strips of MASK[3][7]
    sb.bg_clear = '0;
    sb.bg_clear[NUM_STRIPS - 1 -: 32] = '1;
    sb.bg_permille = '{3};
    sb.bg_mode     = BG_RANDOM;
    crossings(8);

    apb_access(1'b0, ADDR_ID, '0);
    length = int'((response_ready - response_setup) / pclk_period_ns + 0.5);
    sb.note($sformatf("an APB read takes %0d pclk cycles from setup to completion", length));

    for (int reset_kind = 0; reset_kind < 3; reset_kind++)
      for (int write = 0; write < 2; write++)
        for (int cycle = 0; cycle <= length + 1; cycle++)
          sweep_case(reset_kind, write[0], cycle, (reset_kind == 0) ? quiet[(cycle + write) % 4] : busy[(cycle + write) % 4]);
    sb.bg_clear = '0;
  endtask

  // --------------------------------------------------------------------------
  // The first packets after every rst_n
  // --------------------------------------------------------------------------

  task automatic test_first_packet();
    int length;
    sb.bg_permille = '{5, 20};
    sb.bg_mode     = BG_RANDOM;
    crossings(10);
    for (int iteration = 0; iteration < 8; iteration++) begin
      length = 16 + $urandom_range(30, 0);
      #($urandom_range(26000, 0) / 1000.0);
      core_reset_assert();
      sb.plan(sb.random_hits(30));
      #(length * period_ns);
      core_reset_release();
      crossings(10);
      if (iteration == 3) begin
        apb_reset(4);
        crossings(6);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // APB register behaviour
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [11:0] invalid [$];
    strips_t     alternate;
    logic [31:0] value;
    bit          slverr;
    bit          completed;

    // Reset values
    check_registers();
    for (int k = 0; k < NUM_LANES; k++)
      read_reg(ADDR_BACKLOG + 12'(4 * k));

    // Error responses: unmapped, misaligned, read-only
    invalid = '{12'h004, 12'h008, 12'h00C, 12'h01C, 12'h030, 12'h03C, 12'h060, 12'h0FC,
                12'h180, 12'h200, 12'h7FC, 12'hFFC, 12'h001, 12'h012, 12'h013, 12'h102,
                12'h041, 12'h17E};
    foreach (invalid[i]) begin
      write_reg(invalid[i], $urandom());
      read_reg(invalid[i]);
    end
    write_reg(ADDR_ID, $urandom());
    for (int k = 0; k < NUM_LANES; k++)
      write_reg(ADDR_BACKLOG + 12'(4 * k), $urandom());
    check_registers();

    // Counters: write, read back, upper half ignored
    write_reg(ADDR_TRUNCATED, 32'hABCD_1234);
    write_reg(ADDR_LOST, 32'h0000_5A5A);
    for (int p = 0; p < NUM_PARTS; p++)
      write_reg(ADDR_OVERFLOW + 12'(4 * p), $urandom());
    read_counters();
    write_reg(ADDR_LOST, 32'h0);
    read_reg(ADDR_LOST);

    // PACKETS counts every crossing, so a write often meets an increment
    for (int i = 0; i < 24; i++) begin
      write_reg(ADDR_PACKETS, 32'h8000 + $urandom_range(255, 0));
      repeat ($urandom_range(3, 0))
        @(posedge pclk);
      write_reg(ADDR_PACKETS, 32'(i));
      read_reg(ADDR_PACKETS);
    end

    // Saturation
    write_reg(ADDR_PACKETS, 32'h0000_FFFC);
    crossings(10);
    read_reg(ADDR_PACKETS);

    // OVERFLOW[1] grows by 112 a crossing while it is written
    alternate = '0;
    for (int s = 0; s < STRIPS_PER_PART; s += 2)
      alternate[STRIPS_PER_PART + s] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      repeat (4) sb.plan(alternate);
      write_reg(ADDR_OVERFLOW + 12'd4, 32'h4000);
      repeat ($urandom_range(3, 0))
        @(posedge pclk);
      write_reg(ADDR_OVERFLOW + 12'd4, 32'(i));
      read_reg(ADDR_OVERFLOW + 12'd4);
    end
    wait_plan();
    crossings(6);
    read_counters();

    // Every mask word holds its own value
    for (int i = 0; i < 8 * NUM_PARTS; i++)
      write_reg(ADDR_MASK + 12'(4 * i), {8'(i), 24'(~$urandom())});
    for (int i = 0; i < 8 * NUM_PARTS; i++)
      read_reg(ADDR_MASK + 12'(4 * i));
    for (int i = 0; i < 8 * NUM_PARTS; i++)
      write_reg(ADDR_MASK + 12'(4 * i), 32'h0);
    reg_read(ADDR_ID, value, slverr, completed);
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload: 14 clusters every crossing
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int  count;
    real sustained;
    sb.bg_mode = BG_WORKLOAD;
    crossings(1);
    sb.workload_first  = sb.xings.size();
    sb.workload_active = 1'b1;
    crossings(2000);
    sb.workload_last = sb.xings.size() - 1;
    sb.bg_mode = BG_ZERO;
    drain();
    count     = sb.workload_last - sb.workload_first + 1;
    sustained = real'(sb.workload_clusters) / real'(count);
    $display("FIGURE sustained_clusters_per_crossing %0.3f", sustained);
    $display("FIGURE worst_latency_crossings %0.3f", sb.workload_worst_latency);
    sb.note($sformatf("workload: %0d crossings, %0d clusters in full packets", count, sb.workload_clusters));
    if (count < 2000)
      sb.fail($sformatf("workload ran %0d crossings", count));
    if (sustained < 14.0)
      sb.fail($sformatf("sustained %0.3f clusters per crossing, below 14", sustained));
    if (sb.workload_worst_latency > 10.0)
      sb.fail($sformatf("worst latency %0.3f crossings, above 10", sb.workload_worst_latency));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
    void'($urandom(seed));
    sb.period_ns = period_ns;
    sb.verbose   = $test$plusargs("verbose");
    sb.note($sformatf("test %s seed %0d clk_core period %0.3f ns FINDER_SLOTS %0d",
                      test_name, seed, period_ns, dlp_pkg::FINDER_SLOTS));
    if (!crc_self_test())
      sb.fail("model CRC misses the CRC-16-CCITT check value 0x29B1");
    if (test_name == "workload")
      watchdog_us = 600.0;

    // Power-up. Both resets fall before the clocks start, because a two-state
    // simulator gives no edge to a value that it starts with. Nothing is
    // judged until rst_n is released.
    hit = sb.random_hits(80);
    #1;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    clocks_on = 1'b1;
    #(20 * period_ns);
    presetn = 1'b1;
    #(4 * period_ns);
    core_reset_release();
    sb.powered_up = 1'b1;
    crossings(2);

    case (test_name)
      "random":       test_random();
      "boundary":     test_boundary();
      "overflow":     test_overflow();
      "masks":        test_masks();
      "truncation":   test_truncation();
      "latency":      test_latency();
      "skew":         test_skew();
      "resets":       test_resets();
      "apb_resets":   test_apb_resets();
      "first_packet": test_first_packet();
      "registers":    test_registers();
      "workload":     test_workload();
      default:        sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
