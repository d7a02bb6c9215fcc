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
  real   core_period_ns = 6.667;
  real   pclk_period_ns = 19.9;
  real   watchdog_us    = 300.0;
  bit    clocks_on      = 1'b0;

  // In test mode the APB side runs on clk_core, so the master drives it on
  // clk_core's edges while the pclk port keeps its own period
  bit    apb_on_core    = 1'b0;
  real   apb_period_ns  = 19.9;
  wire   apb_clk        = apb_on_core ? clk_core : pclk;

  task automatic finish_run();
    if (sb.finishing)
      return;
    sb.finishing = 1'b1;
`ifdef DLP_TB_INTERNAL_CHECKS
    shared_edge_summary();
`endif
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

  // clk_core runs at core_period_ns, which differs from period_ns only in
  // scan shift
  initial begin : core_clock
    real cycle_ns;
    real high_ns;
    wait (clocks_on);
    #5;
    forever begin
      cycle_ns = core_period_ns;
      high_ns  = $floor(cycle_ns * 500.0) / 1000.0;
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(cycle_ns - high_ns);
    end
  end

  real core_rise_time = 0.0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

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

  // No output is unknown once both resets have acted. In test mode the lane
  // FIFOs are not read, so lane_data is not defined there. While scan_en is
  // high the outputs carry the scan chains and are not judged at all.
  always @(posedge clk_core)
    if (sb.powered_up && !sb.core_reset_active && presetn && !sb.finishing && !scan_en &&
        $isunknown({fe_clk, lane_clk, lane_valid, sb.test_mode ? '0 : lane_data, pready, pslverr, prdata, scan_out}))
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

`ifdef DLP_TB_INTERNAL_CHECKS

  // --------------------------------------------------------------------------
  // Shared edges of clk_core and the divided clocks
  // --------------------------------------------------------------------------

  // At a clk_core edge that is also a clk_link or clk_fe edge, a register on
  // the divided clock takes a clk_core register as it was before the edge, as
  // in the layout, where these paths are timed as synchronous (Rolleston-DLP
  // Specification, section 4.8). These checks read the root clocks and the
  // lane pointers inside dut, which the sign-off's bench rules refuse, so only
  // the builds that define DLP_TB_INTERNAL_CHECKS hold them.

  real                       core_edge_time = -1.0;
  real                       link_edge_time = -1.0;
  real                       fe_edge_time   = -1.0;
  logic                      core_probe     = 1'b0;
  logic                      core_probe_before;
  logic                      link_probe;
  logic                      fe_probe;
  logic [NUM_LANES-1:0][7:0] publish_before;
  logic [NUM_LANES-1:0][7:0] read_before;
  logic [NUM_PARTS-1:0]      link_reset_before;
  logic                      scan_before;
  int                        probe_checks   [2];
  int                        probe_misses   [2];
  int                        link_checks    [NUM_LANES];
  int                        link_misses    [NUM_LANES];

  // Snapshot before the edge, taken before any nonblocking update of it
  always @(posedge dut.clk_core_root) begin
    core_edge_time    = $realtime;
    core_probe_before = core_probe;
    publish_before    = dut.publish_pointer;
    read_before       = dut.read_pointer;
    link_reset_before = dut.rst_link_band_n;
    scan_before       = scan_en;
    core_probe       <= ~core_probe;
  end

  always @(posedge dut.clk_link_root) begin
    link_edge_time = $realtime;
    link_probe    <= core_probe;
  end

  always @(posedge dut.clk_fe_root) begin
    fe_edge_time = $realtime;
    fe_probe    <= core_probe;
  end

  function automatic void probe_judge(int which, string clock_name, logic sampled);
    probe_checks[which]++;
    if (sampled !== core_probe_before) begin
      if (probe_misses[which] == 0)
        sb.fail($sformatf("probe register on %s took %b at a shared clk_core edge, the clk_core probe held %b before it (first of this kind)",
                          clock_name, sampled, core_probe_before));
      probe_misses[which]++;
    end
  endfunction

  // The link side loads its read from publish_pointer and read_pointer as
  // they were before the shared edge (Rolleston-DLP Specification, section 4.5)
  function automatic void link_judge(int lane);
    logic       enable;
    logic [7:0] pointer;
    enable  = publish_before[lane] != read_before[lane];
    pointer = read_before[lane] + {7'd0, enable};
    link_checks[lane]++;
    if (dut.read_enable[lane] !== enable || dut.read_pointer[lane] !== pointer ||
        (enable && dut.read_addr[lane] !== read_before[lane])) begin
      if (link_misses[lane] == 0)
        sb.fail($sformatf("lane %0d link side at a shared clk_core edge: read_enable %b read_pointer %0d read_addr %0d, expected %b and %0d from publish_pointer %0d and read_pointer %0d before the edge (first of this lane)",
                          lane, dut.read_enable[lane], dut.read_pointer[lane], dut.read_addr[lane], enable,
                          pointer, publish_before[lane], read_before[lane]));
      link_misses[lane]++;
    end
  endfunction

  // Judged half a clk_core cycle after the edge, once every register of it
  // has taken its value
  always @(negedge dut.clk_core_root) begin
    if (sb.powered_up && !sb.finishing && core_edge_time >= 0.0) begin
      if (link_edge_time == core_edge_time) begin
        probe_judge(0, "clk_link", link_probe);
        for (int k = 0; k < NUM_LANES; k++)
          if (link_reset_before[k / 2] === 1'b1 && dut.rst_link_band_n[k / 2] === 1'b1 && !scan_before && !scan_en)
            link_judge(k);
      end
      if (fe_edge_time == core_edge_time)
        probe_judge(1, "clk_fe", fe_probe);
    end
    link_edge_time = -1.0;
    fe_edge_time   = -1.0;
  end

  function automatic void shared_edge_summary();
    int checks = 0;
    int misses = 0;
    foreach (link_checks[k]) begin
      checks += link_checks[k];
      misses += link_misses[k];
    end
    sb.note($sformatf("shared edges: clk_link probe %0d judged, %0d differed; clk_fe probe %0d judged, %0d differed; link side loads %0d judged, %0d differed",
                      probe_checks[0], probe_misses[0], probe_checks[1], probe_misses[1], checks, misses));
    if (probe_checks[0] == 0 || probe_checks[1] == 0 || checks == 0)
      sb.fail("shared edges: a check of the clk_core edges shared with clk_link or clk_fe judged nothing");
  endfunction

`endif

  // pready, pslverr and prdata are 0 during presetn, and pready lasts one cycle
  bit          pready_before = 1'b0;
  logic [31:0] prdata_before = '0;
  bit          apb_reset_seen = 1'b0;

  always @(negedge apb_clk) begin
    if (!scan_en) begin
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
    phase = $realtime - core_rise_time;
    if (phase < 0.5 || phase > core_period_ns - 0.5)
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
    #(cycles * apb_period_ns);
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
      @(posedge apb_clk);
      #1;
      if (presetn) begin
        psel           = 1'b1;
        penable        = 1'b0;
        pwrite         = request_write;
        paddr          = request_addr;
        pwdata         = request_write ? request_data : $urandom();
        response_setup = $realtime;

        // Access phase
        @(posedge apb_clk or negedge presetn);
        if (presetn) begin
          #1;
          if (presetn)
            penable = 1'b1;
        end

        // pready is sampled mid-cycle and ends the transfer at the next rising edge
        waited = 0;
        while (presetn) begin
          @(negedge apb_clk or negedge presetn);
          if (!presetn)
            break;
          if ($isunknown(pready)) begin
            sb.fail($sformatf("pready unknown during access to %h", request_addr));
            break;
          end
          if (pready) begin
            response_data   = prdata;
            response_slverr = pslverr;
            @(posedge apb_clk);
            response_ready     = $realtime;
            response_completed = 1'b1;
            if (resets_asserted == resets_before && response_ready - response_setup > 20.0 * apb_period_ns + 1.0)
              sb.fail($sformatf("access to %h took %0.1f pclk cycles with no reset", request_addr,
                                (response_ready - response_setup) / apb_period_ns));
            if ($isunknown(pslverr) || (!request_write && $isunknown(prdata)))
              sb.fail($sformatf("unknown pslverr or prdata from access to %h", request_addr));
            break;
          end
          if (++waited > 100) begin
            sb.fail($sformatf("APB access to %h never ended", request_addr));
            break;
          end
          @(posedge apb_clk or negedge presetn);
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

  // Bits 31:8 carry random values, which the register ignores
  task automatic write_lanes(logic [7:0] enable);
    write_reg(ADDR_LANE_ENABLE, {24'($urandom()), enable});
  endtask

  // ==========================================================================
  // Sequencing tasks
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

  // Every packet out and every counter and backlog read judged
  task automatic settle();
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
  endtask

  // Start points of the sweeps, in quiet crossings after rst_n
  localparam int SWEEP_FIRST_QUIET = 56;
  localparam int SWEEP_LAST_QUIET  = 80;

  // Crossings in partitions 0 to 3, four counts a crossing
  function automatic void plan_shape(int counts [$]);
    for (int i = 0; i + NUM_PARTS <= counts.size(); i += NUM_PARTS)
      sb.plan_counts(counts[i], counts[i + 1], counts[i + 2], counts[i + 3]);
  endfunction

  function automatic string lanes_of(int first, int last);
    string lanes = "";
    for (int n = first; n <= last; n++)
      lanes = {lanes, $sformatf(" %0d", sb.xings[n].lane)};
    return lanes;
  endfunction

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

    // Lanes out of service and back in mid-traffic, each write at a random
    // phase of the crossing
    sb.bg_permille = '{3, 8, 15, 30};
    for (int i = 0; i < 48; i++) begin
      #($urandom_range(26667, 0) / 1000.0);
      write_lanes(8'($urandom_range(255, 1)));
      crossings($urandom_range(6, 1));
    end

    // The write that would disable every lane is refused and changes nothing
    write_reg(ADDR_LANE_ENABLE, {24'($urandom()), 8'h00});
    crossings(8);
    read_reg(ADDR_LANE_ENABLE);
    write_lanes(8'hFF);
    sb.bg_mode = BG_ZERO;
    crossings(4);
    drain();
    sb.note($sformatf("LANE_ENABLE writes: %0d crossings fit only the old value, %0d only the new; %0d packets left lanes out of service",
                      sb.lanes_split_old, sb.lanes_split_new, sb.disabled_packets));
    if (sb.lanes_split_old == 0 || sb.lanes_split_new == 0)
      sb.fail("the LANE_ENABLE writes met no crossing that the old and the new value send to different lanes");
    if (sb.disabled_packets == 0)
      sb.fail("no lane was taken out of service with packets in flight");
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
    logic [11:0] addr;
    logic [31:0] value;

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

    // Mask words flipped while their strips are busy. Each write reaches the
    // mask at a random phase of the crossing, since pclk is asynchronous. About
    // one in four lands in the cycle of a masking stage, which must still use
    // the old word whole.
    sb.bg_mode = BG_FOCUS;
    for (int i = 0; i < 96; i++) begin
      sb.focus_part = i % NUM_PARTS;
      sb.focus_word = $urandom_range(7, 0);
      addr          = mask_address(sb.focus_part, sb.focus_word);
      value         = sb.model_value(addr);
      #($urandom_range(26667, 0) / 1000.0);
      write_reg(addr, (value == '0) ? $urandom() : ~value);
    end
    sb.bg_mode = BG_RANDOM;
    crossings(12);
    sb.note($sformatf("crossings that the two words of a mask write split: %0d took the old word, %0d the new",
                      sb.mask_split_old, sb.mask_split_new));
    if (sb.mask_split_old == 0 || sb.mask_split_new == 0)
      sb.fail("the mask writes met no crossing that the old and the new word both reach");
  endtask

  // --------------------------------------------------------------------------
  // Truncation after a burst, then recovery
  // --------------------------------------------------------------------------

  task automatic test_truncation();
    int burst_end;
    int truncated_late;
    int counts [NUM_PARTS];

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

    // Full load of 56 to 64 clusters a crossing holds the lanes near the
    // limit. Odd and even lengths let the least backlog sampled by the
    // allocator take each of 127, 128 and 129 words.
    for (int i = 0; i < 120; i++) begin
      sb.random_split($urandom_range(64, 56), 16, counts);
      sb.plan(sb.clustered_hits(counts));
    end
    wait_plan();
    crossings(10);
    drain();
    sb.note($sformatf("allocations judged at a sampled backlog of 127, 128 and 129 words: %0d, %0d, %0d",
                      sb.judged_at_limit[0], sb.judged_at_limit[1], sb.judged_at_limit[2]));
    for (int i = 0; i < 3; i++)
      if (sb.judged_at_limit[i] == 0)
        sb.fail($sformatf("no allocation met a sampled backlog of %0d words", 127 + i));

    // Saturation of TRUNCATED
    write_reg(ADDR_TRUNCATED, 32'h0000_FFFE);
    repeat (30)
      sb.plan_counts(16, 16, 16, 16);
    wait_plan();
    crossings(160);
    drain();
    read_counters();

    lone_lane();
    enable_after_burst();
  endtask

  // One lane alone at 3 to 12 clusters a crossing, on another lane at each
  // step. The writer's port, at one word a cycle, falls behind before the
  // backlog reaches 128 words, so the near-full flag must truncate packets.
  task automatic lone_lane();
    int lane;
    int truncated_before;
    sb.bg_mode = BG_TOTAL;
    for (int clusters = 3; clusters <= 12; clusters++) begin
      lane = (3 * clusters) % NUM_LANES;
      write_lanes(8'd1 << lane);
      truncated_before = sb.near_full_truncated;
      sb.bg_total = clusters;
      crossings(60);
      drain();
      sb.note($sformatf("lane %0d alone at %0d clusters a crossing: %0d packets truncated below 128 words of backlog",
                        lane, clusters, sb.near_full_truncated - truncated_before));
    end
    write_lanes(8'hFF);
    sb.bg_mode = BG_ZERO;
    crossings(4);
    drain();
    if (sb.near_full_truncated == 0)
      sb.fail("no packet on a lone lane was truncated by the near-full flag");
  endtask

  // A lane kept out of service through a burst comes back drained beside
  // lanes near 128 words, and takes every packet until its queue is nearly
  // full. The others must then take the packets that it passes over.
  task automatic enable_after_burst();
    int lane;
    int first;
    int taken;
    int passed_before;
    lane = $urandom_range(NUM_LANES - 1, 0);
    write_lanes(~(8'd1 << lane));
    repeat (30)
      sb.plan_counts(12, 12, 12, 12);
    wait_plan();
    crossings(2);
    passed_before = sb.near_full_passed;
    write_lanes(8'hFF);
    first      = sb.xings.size();
    sb.bg_total = 6;
    sb.bg_mode  = BG_TOTAL;
    crossings(40);
    sb.bg_mode = BG_ZERO;
    crossings(4);
    drain();
    taken = 0;
    while (first + taken < sb.xings.size() && sb.xings[first + taken].lane == lane)
      taken++;
    sb.note($sformatf("lane %0d in service again after a burst: took the next %0d crossings, %0d later allocations passed over a nearly full lane",
                      lane, taken, sb.near_full_passed - passed_before));
    if (sb.near_full_passed == passed_before)
      sb.fail($sformatf("lane %0d in service again after a burst was never passed over as nearly full", lane));
  endtask

  // --------------------------------------------------------------------------
  // Backlog of a lane alone before its first full packet leaves
  // --------------------------------------------------------------------------

  localparam int LONE_LANE = 4;

  // Backlog of lane in step 2 of crossing n (at_sample), or once the
  // assignment of n has been added. The second still counts the words sampled
  // in cycle 9, so it can be a word high but never low.
  function automatic int lane_backlog_at(int lane, int n, bit at_sample);
    int  words = 0;
    real when;
    for (int m = 0; m < n + (at_sample ? 0 : 1); m++)
      if (sb.xings[m].lane == lane)
        words += sb.xings[m].length;
    when = sb.xings[n].capture_time + (at_sample ? 6.0 : 9.0) * period_ns;
    return words - sb.sent_before(lane, when - 0.25 * period_ns);
  endfunction

  // Crossings N and N+2 carry 64 clusters and N+1 carries second. With a
  // sampled backlog below 128 all three go in full, and the truncated
  // packets after them still add two words each until the first word of N
  // leaves. BACKLOG[LONE_LANE] is read throughout.
  task automatic backlog_round(int second, inout int peak_largest, inout int read_largest, inout bit worst_reached);
    int    counts [NUM_PARTS];
    int    first;
    int    backlog;
    int    peak        = 0;
    int    sampled;
    int    lost_before = sb.lost_crossings;
    bit    reading     = 1'b1;
    string outcome     = "in full";
    sb.backlog_read_largest = 0;
    fork
      begin
        cycles(1);
        #1;
        first = sb.xings.size();
        sb.plan_counts(16, 16, 16, 16);
        sb.random_split(second, 16, counts);
        sb.plan(sb.clustered_hits(counts));
        sb.plan_counts(16, 16, 16, 16);
        crossings(40);
        reading = 1'b0;
      end
      while (reading)
        read_reg(ADDR_BACKLOG + 12'(4 * LONE_LANE));
    join

    // Every lane in service again until the lone lane has drained
    write_lanes(8'hFF);
    crossings(2);
    sb.holds_unbounded = 1'b0;
    crossings(98);
    drain();
    sb.check_backlog_reads();
    for (int n = first; n < first + 40; n++) begin
      backlog = lane_backlog_at(LONE_LANE, n, 1'b0);
      if (sb.xings[n].lane == LONE_LANE && backlog > peak)
        peak = backlog;
    end
    sampled = lane_backlog_at(LONE_LANE, first + 2, 1'b1);
    if (sb.xings[first + 2].truncated)
      outcome = "truncated";
    sb.note($sformatf("backlog_bound: N+1 with %0d clusters, N+2 went %s at a sampled backlog of %0d words, lane %0d peak %0d words, largest BACKLOG[%0d] read %0d, %0d crossings lost",
                      second, outcome, sampled, LONE_LANE, peak, LONE_LANE, sb.backlog_read_largest,
                      sb.lost_crossings - lost_before));
    if (peak > BACKLOG_BOUND)
      sb.fail($sformatf("lane %0d backlog reached %0d words, above the bound of %0d", LONE_LANE, peak, BACKLOG_BOUND));
    if (sampled == BACKLOG_LIMIT - 1 && !sb.xings[first + 2].truncated)
      worst_reached = 1'b1;
    if (peak > peak_largest)
      peak_largest = peak;
    if (sb.backlog_read_largest > read_largest)
      read_largest = sb.backlog_read_largest;
    sb.holds_unbounded = 1'b1;
    write_lanes(8'd1 << LONE_LANE);
    crossings(20);
  endtask

  task automatic test_backlog_bound();
    int peak_largest  = 0;
    int read_largest  = 0;
    bit worst_reached = 1'b0;

    // A lane alone may hold a ring slot past the deadline, so the crossing
    // that comes round to it may be lost
    sb.holds_unbounded = 1'b1;
    write_lanes(8'd1 << LONE_LANE);
    sb.bg_mode = BG_ZERO;
    crossings(100);
    for (int second = 55; second <= 61; second++)
      backlog_round(second, peak_largest, read_largest, worst_reached);
    write_lanes(8'hFF);
    crossings(2);
    sb.holds_unbounded = 1'b0;
    $display("FIGURE lone_lane_backlog_peak_words %0d", peak_largest);
    $display("FIGURE lone_lane_largest_backlog_read_words %0d", read_largest);
    if (!worst_reached)
      sb.fail("backlog_bound: no round gave a full packet at a sampled backlog of 127 words");
  endtask

  // --------------------------------------------------------------------------
  // Idle-lane latency at 0, 14, 20 and 64 clusters
  // --------------------------------------------------------------------------

  task automatic test_latency();
    int  sizes [4] = '{0, 14, 20, 64};
    int  counts [NUM_PARTS];
    real sweep_worst = -1.0;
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
    seven_lanes();

    // Last, so that the parts above keep their draws. In every case the
    // burst's first packet on lane 7 (crossing N+7, or N+8 in case 2) starts
    // with no backlog in the allocator's sample.
    idle_sweep("idle sweep case 1", '{1, 1, 0, 15,  0, 0, 2, 1,  0, 1, 3, 16,  9, 1, 1, 1,  1, 2, 1, 15,
                                      1, 1, 2, 10,  2, 1, 1, 15,  1, 0, 0, 10,  0, 1, 1, 10}, sweep_worst);
    idle_sweep("idle sweep case 2", '{0, 0, 1, 0,  1, 0, 2, 2,  0, 1, 5, 16,  9, 1, 2, 4,  1, 2, 1, 15,
                                      1, 2, 1, 15,  2, 1, 2, 15,  2, 1, 1, 15,  1, 0, 0, 10,  1, 0, 2, 16}, sweep_worst);
    idle_sweep("idle sweep case 3", '{5, 0, 0, 4,  0, 0, 0, 14,  0, 0, 0, 10,  9, 1, 1, 13,  1, 1, 0, 13,
                                      1, 0, 1, 13,  1, 1, 1, 9,  0, 0, 0, 9}, sweep_worst);
    idle_sweep("idle sweep case 4", '{10, 1, 1, 16,  9, 0, 1, 14,  1, 2, 1, 14,  2, 0, 1, 16,  0, 1, 1, 14,
                                      0, 1, 1, 15,  0, 0, 1, 15,  0, 0, 0, 14}, sweep_worst);
    $display("FIGURE latency_sweep_worst_idle_latency_cycles %0.2f", sweep_worst);
  endtask

  // Seven lanes in service at 12 clusters a crossing, which fills them
  task automatic seven_lanes();
    int  lane;
    int  count;
    real sustained;
    lane = $urandom_range(NUM_LANES - 1, 0);
    write_lanes(~(8'd1 << lane));
    sb.bg_total = 12;
    sb.bg_mode  = BG_TOTAL;
    crossings(1);
    sb.workload_first  = sb.xings.size();
    sb.workload_active = 1'b1;
    crossings(1000);
    sb.workload_last = sb.xings.size() - 1;
    sb.bg_mode = BG_ZERO;
    drain();
    count     = sb.workload_last - sb.workload_first + 1;
    sustained = real'(sb.workload_clusters) / real'(count);
    $display("FIGURE seven_lane_clusters_per_crossing %0.3f", sustained);
    $display("FIGURE seven_lane_worst_latency_crossings %0.3f", sb.workload_worst_latency);
    sb.note($sformatf("lane %0d out of service: %0d crossings, %0d clusters in full packets", lane, count,
                      sb.workload_clusters));
    for (int n = sb.workload_first; n <= sb.workload_last; n++)
      if (sb.xings[n].lane == lane)
        sb.fail($sformatf("crossing %0d went to lane %0d, which is out of service", n, lane));
    if (sustained < 12.0)
      sb.fail($sformatf("seven lanes sustained %0.3f clusters per crossing, below 12", sustained));
    if (sb.workload_worst_latency > 10.0)
      sb.fail($sformatf("seven lanes: worst latency %0.3f crossings, above 10", sb.workload_worst_latency));
    write_lanes(8'hFF);
  endtask

  // A burst after quiet crossings from rst_n, then quiet crossings. Every
  // packet on a lane with no backlog in the allocator's sample is held to
  // the latency bound by the scoreboard. The burst's worst such latency and
  // its crossing are returned, or -1.
  task automatic idle_sweep_case(string name, int quiet, int shape [$], output real worst, output int worst_xing);
    int    last      = quiet + shape.size() / NUM_PARTS - 1;
    string latencies = "";
    real   latency;
    core_reset_assert();
    sb.plan_idle(quiet);
    plan_shape(shape);
    #(16 * period_ns);
    core_reset_release();
    wait_plan();
    crossings(20);
    drain();
    worst      = -1.0;
    worst_xing = -1;
    for (int n = quiet; n <= last; n++) begin
      if (!sb.xings[n].idle_lane) begin
        latencies = {latencies, " -"};
        continue;
      end
      latency   = (sb.xings[n].word0_time - sb.xings[n].capture_time) / period_ns;
      latencies = {latencies, $sformatf(" %0.0f", latency)};
      if (latency > worst) begin
        worst      = latency;
        worst_xing = n;
      end
    end
    sb.note($sformatf("latency %s after %0d quiet crossings: crossings %0d to %0d went to lanes%s, idle-lane latencies%s cycles",
                      name, quiet, quiet, last, lanes_of(quiet, last), latencies));
  endtask

  // The burst's first crossing swept over 25 consecutive crossings
  task automatic idle_sweep(string name, int shape [$], inout real worst_all);
    real   worst;
    int    worst_xing;
    real   sweep_worst = -1.0;
    int    sweep_quiet = 0;
    string above       = "";
    for (int quiet = SWEEP_FIRST_QUIET; quiet <= SWEEP_LAST_QUIET; quiet++) begin
      idle_sweep_case(name, quiet, shape, worst, worst_xing);
      if (worst > LATENCY_LIMIT_CYCLES)
        above = {above, $sformatf(" %0d (crossing N+%0d, %0.0f cycles)", quiet, worst_xing - quiet, worst)};
      if (worst > sweep_worst) begin
        sweep_worst = worst;
        sweep_quiet = quiet;
      end
    end
    sb.note($sformatf("latency %s: worst idle-lane latency %0.2f cycles after %0d quiet crossings; above %0d cycles after%s",
                      name, sweep_worst, sweep_quiet, LATENCY_LIMIT_CYCLES, (above == "") ? " none" : above));
    if (sweep_worst > worst_all)
      worst_all = sweep_worst;
  endtask

  // --------------------------------------------------------------------------
  // Idle lane with the next crossings on the same lane
  // --------------------------------------------------------------------------

  // Crossing N goes to idle lane 7 while lanes 0 to 6 hold one packet of 40
  // to 64 clusters each. Crossings N+1 to N+4 follow as two-word packets or
  // packets of one to three clusters, and they go to lane 7 while its
  // backlog is the least, so that their header words and CRCs take the
  // lane's FIFO port between the writes of N. The quiet crossings after them
  // add two-word packets to lane 7 as well. Bit j of a pattern is set when
  // crossing N+1+j carries clusters.
  localparam int STEAL_QUIET      = 2;
  localparam int STEAL_LATER      = 4;
  localparam int STEAL_PATTERNS   = 1 << STEAL_LATER;
  localparam int STEAL_COUNTS [9] = '{0, 1, 2, 3, 4, 5, 8, 9, 13};

  // Shapes of the bench run besides those in one partition: the first
  // partition with 1 or 2 clusters, 1-1-1-x, and clusters spread over two
  // to four partitions
  localparam int STEAL_MIXED = 41;
  localparam int STEAL_SHAPES [STEAL_MIXED][NUM_PARTS] = '{
    '{1, 1, 0, 0}, '{1, 4, 0, 0}, '{1, 13, 0, 0}, '{1, 0, 5, 0}, '{1, 0, 0, 9}, '{1, 3, 3, 3},
    '{1, 8, 1, 13}, '{2, 1, 0, 0}, '{2, 4, 0, 0}, '{2, 13, 0, 0}, '{2, 0, 5, 0}, '{2, 0, 0, 9},
    '{2, 3, 3, 3}, '{2, 8, 1, 13}, '{0, 1, 8, 0}, '{0, 2, 0, 13},
    '{1, 1, 1, 0}, '{1, 1, 1, 1}, '{1, 1, 1, 2}, '{1, 1, 1, 3}, '{1, 1, 1, 4}, '{1, 1, 1, 5},
    '{1, 1, 1, 8}, '{1, 1, 1, 9}, '{1, 1, 1, 13}, '{0, 1, 1, 1},
    '{3, 9, 0, 0}, '{13, 0, 4, 0}, '{5, 0, 0, 13}, '{0, 8, 2, 0}, '{0, 4, 0, 9}, '{0, 0, 13, 5},
    '{2, 5, 8, 0}, '{9, 0, 3, 4}, '{0, 13, 1, 5},
    '{3, 4, 5, 8}, '{8, 2, 9, 1}, '{9, 3, 1, 5}, '{4, 4, 4, 4}, '{13, 13, 13, 13}, '{5, 9, 13, 2}
  };

  // Every shape of four counts from STEAL_COUNTS with +steal_all, which
  // +steal_slice and +steal_slices share among several runs, or else the
  // bench run's shapes
  function automatic void steal_shapes(ref int shapes [$]);
    int slice  = 0;
    int slices = 1;
    int index  = 0;
    if (!$test$plusargs("steal_all")) begin
      for (int p = 0; p < NUM_PARTS; p++)
        for (int i = 1; i < $size(STEAL_COUNTS); i++)
          for (int q = 0; q < NUM_PARTS; q++)
            shapes.push_back(q == p ? STEAL_COUNTS[i] : 0);
      foreach (STEAL_SHAPES[i])
        for (int q = 0; q < NUM_PARTS; q++)
          shapes.push_back(STEAL_SHAPES[i][q]);
      return;
    end
    void'($value$plusargs("steal_slice=%d", slice));
    void'($value$plusargs("steal_slices=%d", slices));
    foreach (STEAL_COUNTS[a])
      foreach (STEAL_COUNTS[b])
        foreach (STEAL_COUNTS[c])
          foreach (STEAL_COUNTS[d]) begin
            if (index % slices == slice) begin
              shapes.push_back(STEAL_COUNTS[a]);
              shapes.push_back(STEAL_COUNTS[b]);
              shapes.push_back(STEAL_COUNTS[c]);
              shapes.push_back(STEAL_COUNTS[d]);
            end
            index++;
          end
  endfunction

  // Each case takes about 40 crossings, so 80 are allowed
  function automatic real steal_budget_us();
    int shapes [$];
    steal_shapes(shapes);
    return real'(shapes.size() / NUM_PARTS * STEAL_PATTERNS) * 80.0 * 4.0 * period_ns / 1000.0;
  endfunction

  function automatic string steal_pattern_text(int pattern);
    string text = "";
    for (int j = 0; j < STEAL_LATER; j++)
      text = {text, pattern[j] ? "c" : "2"};
    return text;
  endfunction

  function automatic string shape_text(int shape [$]);
    return $sformatf("(%0d, %0d, %0d, %0d)", shape[0], shape[1], shape[2], shape[3]);
  endfunction

  // One case from rst_n. N's latency is returned, with bit j of followers
  // set when crossing N+1+j went to its lane, and whether N started on idle
  // lane 7.
  task automatic steal_case(int shape [$], int pattern, output real latency, output logic [3:0] followers,
                            output bit on_idle);
    int counts [NUM_PARTS];
    int n = STEAL_QUIET + NUM_LANES - 1;
    core_reset_assert();
    sb.plan_idle(STEAL_QUIET);
    for (int k = 0; k < NUM_LANES - 1; k++) begin
      sb.random_split($urandom_range(64, 40), 16, counts);
      sb.plan(sb.clustered_hits(counts));
    end
    plan_shape(shape);
    for (int j = 0; j < STEAL_LATER; j++) begin
      if (pattern[j]) begin
        sb.random_split($urandom_range(3, 1), 16, counts);
        sb.plan(sb.clustered_hits(counts));
      end else begin
        sb.plan('0);
      end
    end
    #(16 * period_ns);
    core_reset_release();
    wait_plan();
    crossings(2);
    drain();

    latency   = (sb.xings[n].word0_time - sb.xings[n].capture_time) / period_ns;
    on_idle   = sb.xings[n].idle_lane && sb.xings[n].lane == NUM_LANES - 1;
    for (int j = 0; j < STEAL_LATER; j++)
      followers[j] = sb.xings[n + 1 + j].lane == sb.xings[n].lane;
    if (sb.verbose || !on_idle)
      sb.note($sformatf("idle_steal shape %s pattern %s: crossings %0d to %0d went to lanes%s, latency %0.0f cycles%s",
                        shape_text(shape), steal_pattern_text(pattern), STEAL_QUIET, n + STEAL_LATER,
                        lanes_of(STEAL_QUIET, n + STEAL_LATER), latency, on_idle ? "" : ", not on idle lane 7"));
  endtask

  // Latencies are counted in whole clk_core cycles, so that the worst case
  // named is the first to reach it at either period
  task automatic test_idle_steal();
    int         shapes [$];
    int         shape [$];
    real        latency;
    int         cycles_taken;
    logic [3:0] followers;
    bit         on_idle;
    int         worst          = -1;
    string      worst_text     = "none";
    int         histogram [int];
    int         cases          = 0;
    int         idle_cases     = 0;
    int         three_on_lane  = 0;
    int         four_on_lane   = 0;
    string      latencies;
    string      histogram_text = "";
    sb.bg_mode = BG_ZERO;
    steal_shapes(shapes);
    for (int s = 0; s + NUM_PARTS <= shapes.size(); s += NUM_PARTS) begin
      shape     = shapes[s:s + NUM_PARTS - 1];
      latencies = "";
      for (int pattern = 0; pattern < STEAL_PATTERNS; pattern++) begin
        steal_case(shape, pattern, latency, followers, on_idle);
        cases++;
        if (!on_idle) begin
          latencies = {latencies, " -"};
          continue;
        end
        cycles_taken = int'(latency);
        idle_cases++;
        if (followers[2:0] == 3'b111)
          three_on_lane++;
        if (followers == 4'b1111)
          four_on_lane++;
        latencies = {latencies, $sformatf(" %0d/%0d", cycles_taken, $countones(followers))};
        if (histogram.exists(cycles_taken))
          histogram[cycles_taken]++;
        else
          histogram[cycles_taken] = 1;
        if (cycles_taken > worst) begin
          worst      = cycles_taken;
          worst_text = $sformatf("shape %s pattern %s", shape_text(shape), steal_pattern_text(pattern));
        end
      end
      sb.note($sformatf("idle_steal shape %s: latency/crossings N+1 to N+4 on its lane, patterns 2222 to cccc:%s",
                        shape_text(shape), latencies));
    end

    foreach (histogram[value])
      histogram_text = {histogram_text, $sformatf(" %0d:%0d", value, histogram[value])};
    sb.note($sformatf("idle_steal: %0d cases, %0d on idle lane 7, %0d with N+1 to N+3 on its lane, %0d with N+1 to N+4; latencies (cycles:cases)%s",
                      cases, idle_cases, three_on_lane, four_on_lane, histogram_text));
    sb.note($sformatf("idle_steal: worst idle-lane latency %0d cycles, first in %s", worst, worst_text));
    if (idle_cases < cases)
      sb.fail($sformatf("idle_steal: %0d of %0d cases did not start crossing N on idle lane 7", cases - idle_cases, cases));
    if (three_on_lane == 0)
      sb.fail("idle_steal: no case put crossings N+1 to N+3 on the idle lane");
    $display("FIGURE idle_steal_worst_idle_latency_cycles %0d", worst);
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
    each_lane_out();
  endtask

  // Every lane out of service in turn while the other seven are fully
  // loaded. A crossing captured after pready must avoid the lane.
  task automatic each_lane_out();
    real ready  [NUM_LANES];
    real finish [NUM_LANES];
    sb.bg_total = 12;
    sb.bg_mode  = BG_TOTAL;
    for (int k = 0; k < NUM_LANES; k++) begin
      #($urandom_range(26667, 0) / 1000.0);
      write_lanes(~(8'd1 << k));
      ready[k] = $realtime;
      crossings(30);
      finish[k] = $realtime;
    end
    write_lanes(8'hFF);
    sb.bg_mode = BG_ZERO;
    crossings(4);
    drain();
    for (int n = 0; n < sb.xings.size(); n++)
      for (int k = 0; k < NUM_LANES; k++)
        if (sb.xings[n].captured && sb.xings[n].lane == k && sb.xings[n].capture_time >= ready[k] &&
            sb.xings[n].capture_time < finish[k] - 6.0 * period_ns)
          sb.fail($sformatf("crossing %0d went to lane %0d while it was out of service", n, k));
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
  // Packets that must not run dry while writers contend for a read port
  // --------------------------------------------------------------------------

  localparam int DRY_ROTATED_CROSSINGS = 2000;
  localparam int DRY_SPLIT_CROSSINGS   = 2000;
  localparam int DRY_BURST_ROUNDS      = 250;

  string dry_first_part = "";

  // Shapes of the bursts for runs of many seeds, chosen by +burst_shape: 0
  // as described below, 1 with 16 clusters in the burst's partition, 2 with
  // 13 to 16 in the next partition as well, 3 with 0 to 3 quiet crossings
  // between bursts, 4 with small crossings in two crossings of five. Only
  // shape 0 adds the bursts with small crossings of the bursts test.
  int burst_shape = 0;
  initial void'($value$plusargs("burst_shape=%d", burst_shape));

  // Packets that ran dry in crossings first to last, counted from entry
  // start of the scoreboard's list
  task automatic dry_note(string name, int first, int last, int start);
    int count    = 0;
    int earliest = -1;
    for (int i = start; i < sb.dry_xings.size(); i++)
      if (sb.dry_xings[i] >= first && sb.dry_xings[i] <= last) begin
        count++;
        if (earliest < 0 || sb.dry_xings[i] < earliest)
          earliest = sb.dry_xings[i];
      end
    if (count == 0) begin
      sb.note($sformatf("run_dry %s: crossings %0d to %0d, no packet ran dry", name, first, last));
    end else begin
      sb.note($sformatf("run_dry %s: crossings %0d to %0d, %0d packets ran dry, the first of crossing %0d (crossing %0d of the stretch)",
                        name, first, last, count, earliest, earliest - first + 1));
      if (dry_first_part == "") begin
        dry_first_part = name;
        sb.note($sformatf("run_dry: %s is the first part in which a packet ran dry", name));
      end
    end
  endtask

  // Crossing N-1 on lane 0 carries 1, 1, 1 and 5 clusters, and N to N+9 carry
  // 14 clusters each in partition 3, four rows of one read port, so that
  // lanes 1 to 7 and then lane 0 queue reads on that port together
  task automatic dry_contention_case();
    int    start;
    int    first = 60;
    string lanes = "";
    core_reset_assert();
    start = sb.dry_xings.size();
    sb.plan_idle(first);
    sb.plan_counts(1, 1, 1, 5);
    repeat (10)
      sb.plan_counts(0, 0, 0, 14);
    #(16 * period_ns);
    core_reset_release();
    wait_plan();
    crossings(20);
    drain();
    for (int n = first; n <= first + 10; n++)
      lanes = {lanes, $sformatf(" %0d", sb.xings[n].lane)};
    sb.note($sformatf("run_dry contention case: crossings %0d to %0d went to lanes%s", first, first + 10, lanes));
    dry_note("contention case", first, first + 10, start);
  endtask

  // Crossings N to N+7 after 60 quiet ones, so that every lane is idle, go to
  // lanes 0 to 7 in order. Partition 3 carries 14 to 16 clusters in each, and
  // crossing N+7's packet on lane 7 starts on single clusters of partitions 0
  // and 2 while the started packets of lanes 0 and 3 to 6 contend for
  // partition 3's read port (Specification, section 4.5)
  task automatic dry_start_case();
    int    start;
    int    first = 60;
    string lanes = "";
    int    shape [8][NUM_PARTS] = '{'{2, 1, 11, 15}, '{1, 1, 5, 16}, '{0, 1, 2, 16}, '{1, 1, 8, 16},
                                    '{0, 2, 2, 14}, '{0, 0, 2, 15}, '{2, 0, 1, 15}, '{1, 0, 1, 14}};
    core_reset_assert();
    start = sb.dry_xings.size();
    sb.plan_idle(first);
    for (int i = 0; i < 8; i++)
      sb.plan_counts(shape[i][0], shape[i][1], shape[i][2], shape[i][3]);
    #(16 * period_ns);
    core_reset_release();
    wait_plan();
    crossings(20);
    drain();
    for (int n = first; n <= first + 7; n++) begin
      lanes = {lanes, $sformatf(" %0d", sb.xings[n].lane)};
      if (sb.xings[n].lane != n - first)
        sb.fail($sformatf("run_dry start case: crossing %0d went to lane %0d, expected lane %0d",
                          n, sb.xings[n].lane, n - first));
    end
    sb.note($sformatf("run_dry start case: crossings %0d to %0d went to lanes%s", first, first + 7, lanes));
    dry_note("start case", first, first + 7, start);
  endtask

  // Crossings N to N+8 after quiet ones. Partition 3 carries 13 clusters in
  // N to N+6, and crossing N+7 has one cluster in every partition, so its
  // packet's fourth cluster word needs a row of partition 3's loaded port.
  // The lanes are noted but not judged, because another lane choice may
  // still load the port. Several quiet counts are run, since the case rests
  // on the arbitration's timing.
  localparam int DRY_SPREAD_QUIET [4] = '{56, 60, 64, 71};

  task automatic dry_spread_case(int quiet);
    int    start;
    string lanes = "";
    int    shape [9][NUM_PARTS] = '{'{0, 5, 1, 13}, '{5, 1, 1, 13}, '{1, 1, 1, 13}, '{0, 1, 1, 13},
                                    '{0, 0, 0, 13}, '{0, 0, 0, 13}, '{0, 0, 0, 13}, '{1, 1, 1, 1},
                                    '{1, 0, 1, 5}};
    core_reset_assert();
    start = sb.dry_xings.size();
    sb.plan_idle(quiet);
    for (int i = 0; i < 9; i++)
      sb.plan_counts(shape[i][0], shape[i][1], shape[i][2], shape[i][3]);
    #(16 * period_ns);
    core_reset_release();
    wait_plan();
    crossings(20);
    drain();
    for (int n = quiet; n <= quiet + 8; n++)
      lanes = {lanes, $sformatf(" %0d", sb.xings[n].lane)};
    sb.note($sformatf("run_dry spread case after %0d quiet crossings: crossings %0d to %0d went to lanes%s",
                      quiet, quiet, quiet + 8, lanes));
    dry_note($sformatf("spread case after %0d quiet crossings", quiet), quiet, quiet + 8, start);
  endtask

  // A burst after quiet crossings from rst_n, then quiet crossings. The
  // packets that ran dry are returned.
  task automatic dry_sweep_case(string name, int quiet, int shape [$], output int ran_dry);
    int start;
    int last = quiet + shape.size() / NUM_PARTS - 1;
    core_reset_assert();
    start = sb.dry_xings.size();
    sb.plan_idle(quiet);
    plan_shape(shape);
    #(16 * period_ns);
    core_reset_release();
    wait_plan();
    crossings(20);
    drain();
    ran_dry = sb.dry_xings.size() - start;
    sb.note($sformatf("run_dry %s after %0d quiet crossings: crossings %0d to %0d went to lanes%s",
                      name, quiet, quiet, last, lanes_of(quiet, last)));
    dry_note($sformatf("%s after %0d quiet crossings", name, quiet), quiet, last, start);
  endtask

  // The burst's first crossing swept over 25 consecutive crossings. The
  // two-word packets of the quiet crossings go round lanes 0 to 4, so the
  // order in which the burst's first five crossings take those lanes repeats
  // every five start points.
  task automatic dry_sweep(string name, int shape [$], inout int ran_dry);
    int    count;
    string points = "";
    for (int quiet = SWEEP_FIRST_QUIET; quiet <= SWEEP_LAST_QUIET; quiet++) begin
      dry_sweep_case(name, quiet, shape, count);
      if (count > 0)
        points = {points, $sformatf(" %0d", quiet)};
      ran_dry += count;
    end
    if (points == "")
      sb.note($sformatf("run_dry %s: no packet ran dry after %0d to %0d quiet crossings",
                        name, SWEEP_FIRST_QUIET, SWEEP_LAST_QUIET));
    else
      sb.note($sformatf("run_dry %s: packets ran dry after%s quiet crossings", name, points));
  endtask

  // One stretch of background traffic, with its sustained rate and worst
  // latency taken as in the workload run
  task automatic dry_stretch(string name, int mode, int count, output real sustained, output real worst);
    int start = sb.dry_xings.size();
    sb.bg_mode = mode;
    crossings(1);
    sb.workload_first         = sb.xings.size();
    sb.workload_last          = -1;
    sb.workload_clusters      = 0;
    sb.workload_worst_latency = 0.0;
    sb.workload_active        = 1'b1;
    crossings(count);
    sb.workload_last = sb.xings.size() - 1;
    sb.bg_mode = BG_ZERO;
    drain();
    sb.workload_active = 1'b0;
    sustained = real'(sb.workload_clusters) / real'(sb.workload_last - sb.workload_first + 1);
    worst     = sb.workload_worst_latency;
    dry_note(name, sb.workload_first, sb.workload_last, start);
    crossings(10);
  endtask

  // Bursts of 4 to 19 crossings after 6 to quiet_max quiet ones. One
  // crossing of five splits 14 at random, small_share of five are small
  // crossings with 1 to 3 clusters in every partition, and the rest put 13
  // to 16 clusters into the burst's partition and up to others_max into
  // each other. With others_max 0, each burst draws its own limit of 1 or
  // 2. The clusters of the bursts and their crossings are returned.
  task automatic dry_bursts(string name, int rounds, int others_max, int quiet_max, int small_share,
                            output int burst_clusters, output int burst_crossings);
    int start = sb.dry_xings.size();
    int first;
    int hot;
    int length;
    int others;
    int kind;
    int small_crossings = 0;
    int counts [NUM_PARTS];
    sb.bg_mode = BG_ZERO;
    cycles(1);
    #1;
    first           = sb.xings.size();
    burst_clusters  = 0;
    burst_crossings = 0;
    for (int round = 0; round < rounds; round++) begin
      sb.plan_idle(burst_shape == 3 ? $urandom_range(3, 0) : $urandom_range(quiet_max, 6));
      hot    = $urandom_range(NUM_PARTS - 1, 0);
      length = $urandom_range(19, 4);
      others = (others_max == 0) ? $urandom_range(2, 1) : others_max;
      for (int i = 0; i < length; i++) begin
        kind = $urandom_range(4, 0);
        if (kind == 0) begin
          sb.random_split(14, 16, counts);
        end else if (kind <= small_share) begin
          for (int p = 0; p < NUM_PARTS; p++)
            counts[p] = $urandom_range(3, 1);
          small_crossings++;
        end else begin
          for (int p = 0; p < NUM_PARTS; p++)
            counts[p] = (p == hot || (burst_shape == 2 && p == (hot + 1) % NUM_PARTS))
                        ? (burst_shape == 1 ? 16 : $urandom_range(16, 13))
                        : $urandom_range(others, 0);
        end
        for (int p = 0; p < NUM_PARTS; p++)
          burst_clusters += counts[p];
        burst_crossings++;
        sb.plan(sb.clustered_hits(counts));
      end
      wait_plan();
    end
    crossings(4);
    drain();
    if (small_share > 0)
      sb.note($sformatf("run_dry %s: %0d small crossings among %0d in bursts",
                        name, small_crossings, burst_crossings));
    dry_note(name, first, sb.xings.size() - 1, start);
  endtask

  // Random bursts above the sustained rate, with up to one or two clusters
  // in each partition beside the burst's, after quiet stretches of 6 to 40
  // crossings. The default shape then runs further bursts with one small
  // crossing in five. They come second, so that the first bursts keep their
  // draws.
  localparam int BURST_ROUNDS       = 300;
  localparam int BURST_SMALL_ROUNDS = 200;

  task automatic test_bursts();
    int start = sb.dry_xings.size();
    int clusters;
    int count;
    int small_clusters;
    int small_count;
    int others_max = 0;
    void'($value$plusargs("burst_others=%d", others_max));
    dry_bursts("bursts", BURST_ROUNDS, others_max, 40, burst_shape == 4 ? 2 : 0, clusters, count);
    if (burst_shape == 0) begin
      dry_bursts("bursts with small crossings", BURST_SMALL_ROUNDS, others_max, 40, 1, small_clusters, small_count);
      clusters += small_clusters;
      count    += small_count;
    end
    $display("FIGURE bursts_clusters_per_crossing %0.3f", real'(clusters) / real'(count));
    $display("FIGURE bursts_packets_run_dry %0d", sb.dry_xings.size() - start);
  endtask

  task automatic test_run_dry();
    real rotated_sustained;
    real rotated_worst;
    real split_sustained;
    real split_worst;

    int  burst_clusters;
    int  burst_crossings;
    int  sweep_dry = 0;

    dry_contention_case();
    dry_start_case();

    // 12 to 14 clusters in one partition, rotated every 16 crossings
    dry_stretch("rotated", BG_ROTATED, DRY_ROTATED_CROSSINGS, rotated_sustained, rotated_worst);

    // 14 clusters split at random
    sb.bg_total = 14;
    dry_stretch("split", BG_TOTAL, DRY_SPLIT_CROSSINGS, split_sustained, split_worst);

    dry_bursts("bursts", DRY_BURST_ROUNDS, 1, 20, 0, burst_clusters, burst_crossings);

    // Last, so that the parts above keep their draws
    foreach (DRY_SPREAD_QUIET[i])
      dry_spread_case(DRY_SPREAD_QUIET[i]);

    // Crossing N+5 puts 11 clusters into partition 0 and goes to lane 5,
    // beside packets that load partition 3's read port
    dry_sweep("sweep case 1", '{1, 0, 0, 15,  1, 0, 2, 4,  1, 1, 0, 15,  0, 1, 3, 16,  1, 0, 1, 1,
                                11, 1, 1, 4,  1, 2, 1, 15,  1, 1, 3, 10,  2, 1, 1, 15,  2, 0, 0, 13,
                                1, 0, 2, 16}, sweep_dry);
    dry_sweep("sweep case 2", '{1, 1, 0, 15,  1, 0, 2, 4,  1, 0, 2, 4,  0, 1, 3, 16,  1, 0, 1, 1,
                                11, 1, 1, 4,  1, 2, 1, 15,  1, 1, 3, 10,  2, 1, 1, 15,  1, 0, 0, 13,
                                1, 0, 2, 16}, sweep_dry);

    $display("FIGURE run_dry_rotated_clusters_per_crossing %0.3f", rotated_sustained);
    $display("FIGURE run_dry_rotated_worst_latency_crossings %0.3f", rotated_worst);
    $display("FIGURE run_dry_split_clusters_per_crossing %0.3f", split_sustained);
    $display("FIGURE run_dry_split_worst_latency_crossings %0.3f", split_worst);
    $display("FIGURE run_dry_sweep_packets_run_dry %0d", sweep_dry);
    if (rotated_sustained < 14.0 || split_sustained < 14.0)
      sb.fail($sformatf("run_dry: sustained %0.3f (rotated) and %0.3f (split) clusters per crossing, below 14",
                        rotated_sustained, split_sustained));
    if (rotated_worst > 10.0 || split_worst > 10.0)
      sb.fail($sformatf("run_dry: worst latency %0.3f (rotated) and %0.3f (split) crossings, above 10",
                        rotated_worst, split_worst));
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
        if (completed && !slverr && value !== reset_value(ADDR_ID))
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
    read_reg(ADDR_LANE_ENABLE);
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
      write_lanes(8'($urandom_range(254, 1)));
      length = (iteration == 0) ? 16 : $urandom_range(40, 17);
      #($urandom_range(6000, 0) / 1000.0);
      sb.note($sformatf("rst_n alone for %0d cycles", length));
      core_reset(length);
      access_after_reset("rst_n");
      crossings(12);
      check_registers(1'b0);

      // presetn alone, traffic goes on, LANE_ENABLE kept
      write_lanes(8'($urandom_range(254, 1)));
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
      if (readback !== reset_value(addr))
        sb.fail($sformatf("%s cut in cycle %0d by rst_n: %h reads %h after the reset, expected its reset value %h",
                       direction, cycle, addr, readback, reset_value(addr)));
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
    logic [11:0] quiet_mask;
    logic [11:0] busy_mask;
    logic [11:0] quiet [4];
    logic [11:0] busy  [6];

    // The mask addresses are taken once. Verilator gives 0 for the second of
    // two equal calls of mask_address in these array literals.
    quiet_mask = mask_address(3, 7);
    busy_mask  = mask_address(1, 3);
    quiet = '{quiet_mask, ADDR_TRUNCATED, ADDR_LOST, ADDR_OVERFLOW + 12'd8};
    busy  = '{busy_mask, ADDR_OVERFLOW, ADDR_LOST, quiet_mask, ADDR_ID, ADDR_LANE_ENABLE};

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
          sweep_case(reset_kind, write[0], cycle, (reset_kind == 0) ? quiet[(cycle + write) % 4] : busy[(cycle + write) % 6]);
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
    invalid = '{12'h004, 12'h008, 12'h00C, 12'h030, 12'h03C, 12'h060, 12'h0FC,
                12'h180, 12'h200, 12'h7FC, 12'hFFC, 12'h001, 12'h012, 12'h013, 12'h102,
                12'h041, 12'h17E, 12'h01D, 12'h01E, 12'h11C};
    foreach (invalid[i]) begin
      write_reg(invalid[i], $urandom());
      read_reg(invalid[i]);
    end
    write_reg(ADDR_ID, $urandom());
    for (int k = 0; k < NUM_LANES; k++)
      write_reg(ADDR_BACKLOG + 12'(4 * k), $urandom());
    check_registers();

    // LANE_ENABLE read-back, and the write of zero refused after each value
    for (int k = 0; k < NUM_LANES; k++) begin
      write_lanes(8'd1 << k);
      read_reg(ADDR_LANE_ENABLE);
      write_reg(ADDR_LANE_ENABLE, {24'($urandom()), 8'h00});
      read_reg(ADDR_LANE_ENABLE);
    end
    repeat (8) begin
      write_lanes(8'($urandom_range(255, 1)));
      read_reg(ADDR_LANE_ENABLE);
    end
    write_reg(ADDR_LANE_ENABLE, 32'hFFFF_FF00);
    read_reg(ADDR_LANE_ENABLE);
    write_reg(ADDR_LANE_ENABLE, 32'h0000_00FF);
    read_reg(ADDR_LANE_ENABLE);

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

    // OVERFLOW[p] grows by 112 a crossing while it is written, through
    // both writes and the read of each round
    for (int p = 0; p < NUM_PARTS; p++) begin
      alternate = '0;
      for (int s = 0; s < STRIPS_PER_PART; s += 2)
        alternate[p * STRIPS_PER_PART + s] = 1'b1;
      for (int i = 0; i < 12; i++) begin
        wait_plan();
        repeat (16) sb.plan(alternate);
        write_reg(ADDR_OVERFLOW + 12'(4 * p), 32'h4000);
        repeat ($urandom_range(3, 0))
          @(posedge pclk);
        write_reg(ADDR_OVERFLOW + 12'(4 * p), 32'(i));
        read_reg(ADDR_OVERFLOW + 12'(4 * p));
      end
      wait_plan();
      crossings(6);
      read_counters();
    end

    // TRUNCATED grows in most crossings once every lane is past the limit
    repeat (24)
      sb.plan_counts(16, 16, 16, 16);
    wait_plan();
    for (int i = 0; i < 24; i++) begin
      wait_plan();
      repeat (12) sb.plan_counts(16, 16, 16, 16);
      write_reg(ADDR_TRUNCATED, 32'h8000 + $urandom_range(255, 0));
      repeat ($urandom_range(3, 0))
        @(posedge pclk);
      write_reg(ADDR_TRUNCATED, 32'(i));
      read_reg(ADDR_TRUNCATED);
    end
    wait_plan();
    crossings(10);
    drain();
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
  // Test mode around rst_n
  // --------------------------------------------------------------------------

  // With test_mode high and scan_en low every register takes clk_core through
  // the root muxes, the domain resets follow the reset pins and the macros are
  // held off (Rolleston-DLP Specification, section 4.7)
  localparam int TM_FIRST_NORMAL_EDGE = 4;

  bit          in_test_mode    = 1'b0;
  int          tm_clock_checks = 0;
  int          tm_accesses     = 0;
  int          tm_lane_words   [NUM_LANES];
  logic [15:0] tm_lane_word    [NUM_LANES];

  // A quarter period after each clk_core edge the forwarded clocks follow
  // clk_core, in reset as well, every lane is 0 while rst_n is low, and a lane
  // repeats one word, since its FIFO is never read
  always @(clk_core) begin
    logic level;
    if (in_test_mode && !sb.finishing) begin
      level = clk_core;
      #(period_ns / 4.0);
      if (in_test_mode && !sb.finishing) begin
        tm_clock_checks++;
        if (fe_clk !== {NUM_PARTS{level}} || lane_clk !== {NUM_LANES{~level}})
          sb.fail($sformatf("test mode: clk_core %b, fe_clk %b and lane_clk %b", level, fe_clk, lane_clk));
        if (!rst_n && (lane_valid !== '0 || lane_data !== '0))
          sb.fail($sformatf("test mode, rst_n low: lane_valid %b lane_data %h", lane_valid, lane_data));
        if (rst_n && !level)
          for (int k = 0; k < NUM_LANES; k++)
            if (lane_valid[k] === 1'b1) begin
              if (tm_lane_words[k] > 0 && lane_data[16 * k +: 16] !== tm_lane_word[k])
                sb.fail($sformatf("test mode: lane %0d sent %h after %h, so its FIFO was read",
                                  k, lane_data[16 * k +: 16], tm_lane_word[k]));
              tm_lane_word[k] = lane_data[16 * k +: 16];
              tm_lane_words[k]++;
            end
      end
    end
  end

  // The APB side answers on clk_core's rising edges
  always @(posedge pready)
    if (in_test_mode) begin
      #0.001;
      if ($realtime - 0.001 - core_rise_time > 0.0005)
        sb.fail($sformatf("test mode: pready rose %0.3f ns after a clk_core rising edge",
                          $realtime - 0.001 - core_rise_time));
    end

  // Resets change three eighths of a period after a clk_core rising edge,
  // away from the edges and from the checks above
  task automatic tm_between_edges();
    @(posedge clk_core);
    #(core_period_ns * 0.375);
  endtask

  task automatic tm_core_reset_assert();
    tm_between_edges();
    resets_asserted++;
    sb.core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic tm_core_reset_release();
    tm_between_edges();
    rst_n = 1'b1;
    sb.core_reset_release();
  endtask

  task automatic tm_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    reg_read(addr, value, slverr, completed, 1'b0);
    tm_accesses++;
    if (!completed || slverr || value !== expected)
      sb.fail($sformatf("test mode, %s: read of %h gave %h with pslverr %0d (completed %0d), expected %h",
                        what, addr, value, slverr, completed, expected));
  endtask

  task automatic tm_write(logic [11:0] addr, logic [31:0] data, string what);
    bit slverr;
    bit completed;
    reg_write(addr, data, slverr, completed, 1'b0);
    tm_accesses++;
    if (!completed || slverr)
      sb.fail($sformatf("test mode, %s: write of %h to %h ended with pslverr %0d (completed %0d)",
                        what, data, addr, slverr, completed));
  endtask

  // An access while the clk_core side is in reset ends with pslverr
  task automatic tm_refused(logic [11:0] addr, bit write, string what);
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    if (write)
      reg_write(addr, $urandom(), slverr, completed, 1'b0);
    else
      reg_read(addr, value, slverr, completed, 1'b0);
    tm_accesses++;
    if (!completed || !slverr || (!write && value !== '0))
      sb.fail($sformatf("test mode, %s: access to %h completed %0d with pslverr %0d, expected pslverr",
                        what, addr, completed, slverr));
  endtask

  // Every register that the crossings leave alone while the hits are low.
  // PACKETS counts the crossings and BACKLOG[k] follows the lanes.
  task automatic tm_reset_values(string what);
    logic [11:0] addr;
    tm_read(ADDR_ID, reset_value(ADDR_ID), what);
    tm_read(ADDR_TRUNCATED, reset_value(ADDR_TRUNCATED), what);
    tm_read(ADDR_LOST, reset_value(ADDR_LOST), what);
    tm_read(ADDR_LANE_ENABLE, reset_value(ADDR_LANE_ENABLE), what);
    for (int p = 0; p < NUM_PARTS; p++) begin
      addr = ADDR_OVERFLOW + 12'(4 * p);
      tm_read(addr, reset_value(addr), what);
    end
    for (int i = 0; i < 8 * NUM_PARTS; i++) begin
      addr = ADDR_MASK + 12'(4 * i);
      tm_read(addr, reset_value(addr), what);
    end
  endtask

  task automatic test_test_mode_reset();
    logic [11:0] addr     [$];
    logic [31:0] data     [$];
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    int          normal   [7];
    int          lanes_used;
    real         first_cycles;
    real         idle_cycles;

    // Both resets low before the clocks switch, so that every domain is in
    // reset while its clock changes source
    tm_core_reset_assert();
    presetn = 1'b0;
    hit     = '0;
    cycles(4);
    sb.test_mode  = 1'b1;
    test_mode     = 1'b1;
    apb_on_core   = 1'b1;
    apb_period_ns = period_ns;
    in_test_mode  = 1'b1;
    cycles(16);

    // presetn alone released: the clk_core side is still in reset
    tm_between_edges();
    presetn = 1'b1;
    cycles(2);
    tm_refused(ADDR_ID, 1'b0, "rst_n low");
    tm_refused(mask_address(1, 4), 1'b1, "rst_n low");
    tm_refused(ADDR_LANE_ENABLE, 1'b0, "rst_n low");

    // A read set up at each of the first edges after rst_n rises
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      if (edge_index > 1)
        tm_core_reset_assert();
      cycles(16);
      tm_core_reset_release();
      repeat (edge_index - 1)
        @(posedge clk_core);
      if (edge_index > 1)
        #(period_ns / 4.0);
      reg_read(ADDR_ID, value, slverr, completed, 1'b0);
      normal[edge_index] = completed && !slverr && value === reset_value(ADDR_ID);
      sb.note($sformatf("test mode: read set up at edge %0d after rst_n rose: completed %0d pslverr %0d prdata %h",
                        edge_index, completed, slverr, value));
      if (!completed || (slverr && value !== '0) || (!slverr && value !== reset_value(ADDR_ID)))
        sb.fail($sformatf("test mode: read of ID set up at edge %0d after rst_n rose gave %h with pslverr %0d",
                          edge_index, value, slverr));
      else if (normal[edge_index] != (edge_index >= TM_FIRST_NORMAL_EDGE))
        sb.fail($sformatf("test mode: read set up at edge %0d after rst_n rose %s, expected %s",
                          edge_index, normal[edge_index] ? "completed normally" : "ended with pslverr",
                          (edge_index >= TM_FIRST_NORMAL_EDGE) ? "a normal completion" : "pslverr"));
      cycles(8);
    end

    // Reset values, from the bench's one table
    tm_reset_values("after rst_n");

    // Writes to every partition and to the top, read back
    for (int p = 0; p < NUM_PARTS; p++) begin
      addr.push_back(mask_address(p, $urandom_range(7, 0)));
      data.push_back($urandom() | 32'h1);
      addr.push_back(ADDR_OVERFLOW + 12'(4 * p));
      data.push_back(32'($urandom_range(16'hFFFF, 1)));
    end
    addr.push_back(ADDR_LANE_ENABLE);
    data.push_back(32'($urandom_range(254, 1)));
    addr.push_back(ADDR_TRUNCATED);
    data.push_back(32'($urandom_range(16'hFFFF, 1)));
    addr.push_back(ADDR_LOST);
    data.push_back(32'($urandom_range(16'hFFFF, 1)));
    foreach (addr[i])
      tm_write(addr[i], data[i], "write");
    foreach (addr[i])
      tm_read(addr[i], data[i], "read-back");

    // presetn alone leaves every register, and the APB side takes a transfer
    // in the first clk_core cycle after it as fast as from an idle port
    tm_between_edges();
    resets_asserted++;
    presetn = 1'b0;
    cycles(4);
    tm_between_edges();
    presetn = 1'b1;
    tm_read(addr[0], data[0], "first cycle after presetn");
    first_cycles = (response_ready - response_setup) / period_ns;
    cycles(20);
    tm_read(addr[0], data[0], "idle port");
    idle_cycles = (response_ready - response_setup) / period_ns;
    if (first_cycles > idle_cycles + 0.1)
      sb.fail($sformatf("test mode: a read in the first cycle after presetn took %0.1f cycles, from an idle port %0.1f",
                        first_cycles, idle_cycles));
    foreach (addr[i])
      tm_read(addr[i], data[i], "after presetn");

    // Hits at every other strip give each partition more starts than it
    // keeps, so every overflow counter rises from 0
    for (int p = 0; p < NUM_PARTS; p++)
      tm_write(ADDR_OVERFLOW + 12'(4 * p), 32'h0, "overflow cleared");
    tm_between_edges();
    for (int strip = 0; strip < NUM_STRIPS; strip += 2)
      hit[strip] = 1'b1;
    cycles(40);
    tm_between_edges();
    hit = '0;
    cycles(20);
    for (int p = 0; p < NUM_PARTS; p++) begin
      reg_read(ADDR_OVERFLOW + 12'(4 * p), value, slverr, completed, 1'b0);
      tm_accesses++;
      if (!completed || slverr || value == '0 || value > 32'hFFFF)
        sb.fail($sformatf("test mode: OVERFLOW[%0d] reads %h with pslverr %0d after hits at every other strip",
                          p, value, slverr));
    end

    // rst_n again, with an access while it is low
    tm_core_reset_assert();
    cycles(4);
    tm_refused(addr[2], 1'b0, "second rst_n");
    cycles(8);
    tm_core_reset_release();
    repeat (TM_FIRST_NORMAL_EDGE - 1)
      @(posedge clk_core);
    #(period_ns / 4.0);
    tm_reset_values("after a second rst_n");

    lanes_used = 0;
    for (int k = 0; k < NUM_LANES; k++)
      if (tm_lane_words[k] > 0)
        lanes_used++;
    sb.note($sformatf("test mode: %0d clock checks, %0d APB accesses, %0d lanes sent words",
                      tm_clock_checks, tm_accesses, lanes_used));
    if (tm_clock_checks == 0 || tm_accesses == 0)
      sb.fail("test mode: nothing was checked");
    if (lanes_used != NUM_LANES)
      sb.fail($sformatf("test mode: %0d of %0d lanes sent a word", lanes_used, NUM_LANES));
  endtask

  // --------------------------------------------------------------------------
  // Scan shift from power-up, then the functional mode
  // --------------------------------------------------------------------------

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  SHIFT_CYCLES    = 300;

  // Power-up in test mode with clk_core at the shift rate, both resets held
  // for 20 cycles. The bench judges no packet while test_mode is high.
  task automatic shift_power_up();
    core_period_ns = SHIFT_PERIOD_NS;
    apb_period_ns  = SHIFT_PERIOD_NS;
    apb_on_core    = 1'b1;
    sb.test_mode   = 1'b1;
    test_mode      = 1'b1;
    hit            = '0;
    #1;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    clocks_on = 1'b1;
    cycles(20);
    tm_between_edges();
    presetn = 1'b1;
    core_reset_release();
    sb.powered_up = 1'b1;
  endtask

  // The chains shift random data while the hits change at random. The block
  // then goes back to the functional mode through both resets and must carry
  // crossings and answer the APB port as after power-up.
  task automatic test_shift_mode();
    cycles(4);
    tm_between_edges();
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      tm_between_edges();
      scan_in = SCAN_CHAINS'($urandom());
      hit     = sb.random_hits($urandom_range(200, 0));
    end
    sb.note($sformatf("shift_mode: %0d cycles of scan shift at %0.1f ns", SHIFT_CYCLES, SHIFT_PERIOD_NS));

    // Back to the functional mode, with the clocks switched in reset. The
    // resets fall before scan_en does, because the shifted state is arbitrary
    // and the ports are judged again as soon as scan_en is low.
    tm_between_edges();
    core_reset_assert();
    presetn = 1'b0;
    resets_asserted++;
    tm_between_edges();
    scan_en = 1'b0;
    scan_in = '0;
    cycles(2);
    tm_between_edges();
    test_mode      = 1'b0;
    sb.test_mode   = 1'b0;
    apb_on_core    = 1'b0;
    apb_period_ns  = pclk_period_ns;
    core_period_ns = period_ns;
    cycles(20);
    presetn = 1'b1;
    cycles(4);
    core_reset_release();

    // Crossings and registers checked as usual
    crossings(2);
    sb.plan_counts(1, 2, 3, 4);
    sb.plan_counts(16, 0, 0, 16);
    sb.plan_counts(0, 14, 0, 0);
    sb.bg_permille = '{5, 20};
    sb.bg_mode     = BG_RANDOM;
    crossings(30);
    sb.bg_mode = BG_ZERO;
    crossings(4);
    drain();
    check_registers();
    for (int k = 0; k < NUM_LANES; k++)
      read_reg(ADDR_BACKLOG + 12'(4 * k));
    sb.note($sformatf("shift_mode: %0d crossings after the return to the functional mode", sb.xings.size()));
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

  // A run may join tests with '+', each with its own seed, because sign-off
  // allows twelve runs. The test-mode test can only come last.
  function automatic void split_plus(string text, ref string parts [$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == "+") begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin : main
    string tests      [$];
    string seed_texts [$];
    string seed_text  = "1";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%s", seed_text));
    split_plus(test_name, tests);
    split_plus(seed_text, seed_texts);
    seed = seed_texts[0].atoi();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
    apb_period_ns = pclk_period_ns;
    void'($urandom(seed));
    sb.period_ns      = period_ns;
    sb.pclk_period_ns = pclk_period_ns;
    sb.verbose        = $test$plusargs("verbose");
    sb.note($sformatf("test %s seed %0d clk_core period %0.3f ns FINDER_SLOTS %0d",
                      test_name, seed, period_ns, dlp_pkg::FINDER_SLOTS));
    if (!crc_self_test())
      sb.fail("model CRC misses the CRC-16-CCITT check value 0x29B1");
    // Each long test adds to the watchdog, since one run may join two
    foreach (tests[i])
      if (tests[i] == "workload" || tests[i] == "run_dry" || tests[i] == "bursts" || tests[i] == "latency")
        watchdog_us += 300.0;
    foreach (tests[i])
      if (tests[i] == "idle_steal")
        watchdog_us += steal_budget_us();

    // Power-up. Both resets fall before the clocks start, because a two-state
    // simulator gives no edge to a value that it starts with. Nothing is
    // judged until rst_n is released. The shift test powers up in test mode.
    core_period_ns = period_ns;
    if (tests[0] == "shift_mode") begin
      shift_power_up();
    end else begin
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
    end

    if (seed_texts.size() != tests.size())
      sb.fail($sformatf("%0d tests and %0d seeds in one run", tests.size(), seed_texts.size()));
    foreach (tests[i]) begin
      if (tests[i] == "test_mode_reset") begin
        if (i != tests.size() - 1)
          sb.fail("test_mode_reset must be the last test of a run");
        settle();
        if (i > 0 && i < seed_texts.size())
          void'($urandom(seed_texts[i].atoi()));
        test_test_mode_reset();
        continue;
      end
      if (tests[i] == "shift_mode" && i != 0)
        sb.fail("shift_mode must be the first test of a run");
      if (i > 0 && i < seed_texts.size())
        void'($urandom(seed_texts[i].atoi()));
      case (tests[i])
        "random":        test_random();
        "boundary":      test_boundary();
        "overflow":      test_overflow();
        "masks":         test_masks();
        "truncation":    test_truncation();
        "latency":       test_latency();
        "skew":          test_skew();
        "resets":        test_resets();
        "apb_resets":    test_apb_resets();
        "first_packet":  test_first_packet();
        "registers":     test_registers();
        "workload":      test_workload();
        "run_dry":       test_run_dry();
        "shift_mode":    test_shift_mode();
        "backlog_bound": test_backlog_bound();
        "bursts":        test_bursts();
        "idle_steal":    test_idle_steal();
        default:         sb.fail($sformatf("unknown test %s", tests[i]));
      endcase
      if (i == tests.size() - 1)
        settle();
    end
    finish_run();
  end

endmodule
