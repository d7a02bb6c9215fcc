// ----------------------------------------------------------------------------
// dlp_part_tb.sv : self-checking testbench of dlp_part at its ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dlp_part_tb;

  import dlp_model::word_t;
  import dlp_model::crc_self_test;
  import dlp_part_tb_pkg::*;

  localparam int SCAN_CHAINS = dlp_pkg::SCAN_PART_CHAINS;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   clk_core   = 1'b0;
  logic                   clk_fe     = 1'b0;
  logic                   rst_core_n = 1'b1;
  logic                   rst_fe_n   = 1'b1;
  logic [1:0]             part_id    = '0;
  local_t                 hit        = '0;
  wire                    fe_clk;
  logic                   nbr_lo_in  = 1'b0;
  wire  [2:0]             nbr_lo_out;
  logic [2:0]             nbr_hi_in  = '0;
  wire                    nbr_hi_out;
  logic                   xing_start = 1'b0;
  logic [6:0]             xing_num   = '0;
  wire                    cnt_valid;
  wire  [6:0]             cnt_xing;
  wire  [4:0]             cnt_count;
  wire                    cnt_lost;
  wire                    cnt_crc_valid;
  wire  [6:0]             cnt_crc_xing;
  wire  [15:0]            cnt_crc;
  logic                   rd_valid   = 1'b0;
  logic [6:0]             rd_xing    = '0;
  logic [1:0]             rd_row     = '0;
  logic                   rd_last    = 1'b0;
  logic                   rd_nodata  = 1'b0;
  wire                    rd_rvalid;
  wire  [63:0]            rd_data;
  wire  [4:0]             rd_count;
  logic                   cfg_valid  = 1'b0;
  logic                   cfg_write  = 1'b0;
  logic [3:0]             cfg_addr   = '0;
  logic [31:0]            cfg_wdata  = '0;
  wire                    cfg_rvalid;
  wire  [31:0]            cfg_rdata;
  logic                   scan_en    = 1'b0;
  logic                   test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  dlp_part dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .part_id       (part_id),
    .hit           (hit),
    .fe_clk        (fe_clk),
    .nbr_lo_in     (nbr_lo_in),
    .nbr_lo_out    (nbr_lo_out),
    .nbr_hi_in     (nbr_hi_in),
    .nbr_hi_out    (nbr_hi_out),
    .xing_start    (xing_start),
    .xing_num      (xing_num),
    .cnt_valid     (cnt_valid),
    .cnt_xing      (cnt_xing),
    .cnt_count     (cnt_count),
    .cnt_lost      (cnt_lost),
    .cnt_crc_valid (cnt_crc_valid),
    .cnt_crc_xing  (cnt_crc_xing),
    .cnt_crc       (cnt_crc),
    .rd_valid      (rd_valid),
    .rd_xing       (rd_xing),
    .rd_row        (rd_row),
    .rd_last       (rd_last),
    .rd_nodata     (rd_nodata),
    .rd_rvalid     (rd_rvalid),
    .rd_data       (rd_data),
    .rd_count      (rd_count),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string test_name   = "random";
  int    seed        = 1;
  real   period_ns   = 6.667;
  real   watchdog_us = 200.0;
  bit    clocks_on   = 1'b0;
  bit    finishing   = 1'b0;
  int    errors      = 0;
  bit    verbose     = 1'b0;

  // Totals of the run
  int total_crossings = 0;
  int total_lost      = 0;
  int total_reads     = 0;
  int total_releases  = 0;
  int total_cfg       = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == 30)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("SUMMARY test=%s seed=%0d part_id=%0d crossings=%0d lost=%0d reads=%0d releases=%0d cfg_accesses=%0d",
             test_name, seed, part_id, total_crossings, total_lost, total_reads, total_releases, total_cfg);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  initial begin : error_limit
    wait (errors >= 1000);
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_fe rises with every fourth clk_core edge from E0 on and is held low
  // in reset, as the top's divider does
  bit fe_enable = 1'b0;
  int fe_count  = 0;

  initial begin : core_clock
    real high_ns;
    wait (clocks_on);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #5;
    forever begin
      clk_core = 1'b1;
      if (fe_enable) begin
        if (fe_count % 4 == 0)
          clk_fe = 1'b1;
        if (fe_count % 4 == 2)
          clk_fe = 1'b0;
        fe_count++;
      end
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Model state of the current reset epoch
  // ==========================================================================

  // Cycle c of crossing n starts at edge 4(n+1)+c, counted from E0 = edge 0
  function automatic int at(int n, int c);
    return 4 * (n + 1) + c;
  endfunction

  bit          epoch_active    = 1'b0;
  bit          release_pending = 1'b0;
  int          cycle           = -1;

  crossing_t   xings [$];
  plan_t       hit_plan [$];
  read_t       read_queue [$];
  cfg_t        cfg_queue [$];
  int          cfg_last_issue = -100;
  int          read_serial    = 0;

  // Count table and ring, as the specification gives them
  bit          slot_busy   [RING_SLOTS];
  logic [6:0]  slot_owner  [RING_SLOTS];
  int          slot_count  [RING_SLOTS];
  int          slot_writer [RING_SLOTS];

  // Releases by the edge at which they land, and expected answers by cycle
  logic [6:0]  release_at     [int][$];
  int          answer_xing    [int];
  int          answer_row     [int];
  int          answer_count   [int];
  bit          cfg_answer     [int];
  bit          cfg_answer_wr  [int];
  logic [3:0]  cfg_answer_addr [int];

  // Masks and the overflow counter
  local_t      mask_model = '0;
  cfg_t        cfg_landing [int];
  int          overflow_base      = 0;
  int          overflow_base_edge = -1000;
  increment_t  overflow_pending [$];

  // Last answer to a configuration read, for directed cases
  logic [31:0] cfg_last_rdata = '0;
  int          cfg_answers    = 0;

  // Background traffic
  int          bg_mode         = BG_IDLE;
  int          bg_permille [$] = '{5};
  int          bg_count_max    = 16;
  int          bg_nodata_pct   = 0;
  int          bg_delay_max    = 16;
  int          bg_lost_delay   = 4;

  function automatic void epoch_clear();
    xings.delete();
    hit_plan.delete();
    read_queue.delete();
    cfg_queue.delete();
    release_at.delete();
    answer_xing.delete();
    answer_row.delete();
    answer_count.delete();
    cfg_answer.delete();
    cfg_answer_wr.delete();
    cfg_answer_addr.delete();
    cfg_landing.delete();
    overflow_pending.delete();
    for (int s = 0; s < RING_SLOTS; s++) begin
      slot_busy[s]   = 1'b0;
      slot_owner[s]  = '0;
      slot_count[s]  = 0;
      slot_writer[s] = -1;
    end
    mask_model         = '0;
    overflow_base      = 0;
    overflow_base_edge = -1000;
    cfg_last_issue     = -100;
  endfunction

  // ==========================================================================
  // Crossing stimulus
  // ==========================================================================

  function automatic void plan(local_t hits, logic lo = 1'b0, logic [2:0] hi = '0, int policy = POLICY_READ);
    plan_t entry;
    entry.hits   = hits;
    entry.nbr_lo = lo;
    entry.nbr_hi = hi;
    entry.policy = policy;
    hit_plan.push_back(entry);
  endfunction

  // Index of the crossing that the next planned entry becomes
  function automatic int next_planned();
    return xings.size() + hit_plan.size();
  endfunction

  function automatic plan_t background();
    plan_t entry;
    entry.nbr_lo = 1'($urandom_range(1, 0));
    entry.nbr_hi = 3'($urandom_range(7, 0));
    entry.policy = ($urandom_range(99, 0) < bg_nodata_pct) ? POLICY_NODATA : POLICY_READ;
    case (bg_mode)
      BG_RANDOM:   entry.hits = random_hits(bg_permille[$urandom_range(bg_permille.size() - 1, 0)]);
      BG_COUNTS:   entry.hits = clustered_hits($urandom_range(bg_count_max, 0));
      BG_WORKLOAD: entry.hits = clustered_hits(workload_share());
      default: begin
        entry.hits   = '0;
        entry.nbr_lo = 1'b0;
        entry.nbr_hi = '0;
      end
    endcase
    return entry;
  endfunction

  function automatic void new_crossing();
    crossing_t record;
    plan_t     entry;
    if (hit_plan.size() > 0)
      entry = hit_plan.pop_front();
    else
      entry = background();
    record.hits       = entry.hits;
    record.nbr_lo     = entry.nbr_lo;
    record.nbr_hi     = entry.nbr_hi;
    record.policy     = entry.policy;
    record.read_delay = $urandom_range(bg_delay_max, 0);
    record.evaluated  = 1'b0;
    record.checked    = 1'b0;
    record.lost       = 1'b0;
    record.words      = {};
    xings.push_back(record);
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void queue_read(int n, int row, bit last, bit nodata, int when, bit exact = 1'b0);
    read_t entry;
    entry.xing   = n;
    entry.row    = row;
    entry.last   = last;
    entry.nodata = nodata;
    entry.at     = when;
    entry.exact  = exact;
    entry.serial = ++read_serial;
    read_queue.push_back(entry);
  endfunction

  // Every row of crossing n in a random order, the last one releasing it,
  // with a row read twice now and then
  function automatic void queue_rows(int n, int start, int gap_max, int last_at = -1);
    int rows = (xings[n].kept + 3) / 4;
    int order [$];
    int when = start;
    for (int r = 0; r < rows; r++)
      order.push_back(r);
    order.shuffle();
    if (rows > 1 && $urandom_range(3, 0) == 0)
      order.push_front(order[$urandom_range(rows - 1, 0)]);
    foreach (order[i]) begin
      if (i == order.size() - 1 && last_at >= 0)
        queue_read(n, order[i], 1'b1, 1'b0, last_at, 1'b1);
      else
        queue_read(n, order[i], i == order.size() - 1, 1'b0, when);
      when += $urandom_range(gap_max, 1);
    end
  endfunction

  function automatic void cfg_request(bit write, logic [3:0] addr, logic [31:0] data, int when = -1);
    cfg_t entry;
    entry.write = write;
    entry.addr  = addr;
    entry.data  = data;
    entry.at    = when;
    cfg_queue.push_back(entry);
  endfunction

  // Reads of crossing n are queued once its count is out
  function automatic void schedule_reads(int n);
    int start = at(n, 8) + xings[n].read_delay;
    if (xings[n].policy == POLICY_HOLD)
      return;
    if (xings[n].lost) begin
      queue_read(n, 0, 1'b0, 1'b1, at(n, 8) + $urandom_range(bg_lost_delay, 0));
      return;
    end
    if (xings[n].policy == POLICY_NODATA || xings[n].kept == 0) begin
      queue_read(n, 0, 1'b0, 1'b1, start);
      return;
    end
    queue_rows(n, start, 3);
  endfunction

  // ==========================================================================
  // Model at each edge
  // ==========================================================================

  function automatic void evaluate(int n);
    xings[n].masked = xings[n].hits & ~mask_model;
    find_clusters(xings[n].masked, xings[n].nbr_lo, xings[n].nbr_hi, part_id, n,
                  xings[n].starts, xings[n].kept, xings[n].words);
    xings[n].overflow  = xings[n].starts - xings[n].kept;
    xings[n].crc       = contribution(xings[n].words);
    xings[n].evaluated = 1'b1;
  endfunction

  // Effects that land at edge e: the masking stage, configuration writes,
  // the busy check of cycle 3 and the releases requested two cycles before
  function automatic void model_edge(int e);
    int          n;
    int          slot;
    int          claimed = -1;
    logic [6:0]  releases [$];
    cfg_t        write;
    increment_t  increment;

    if (e >= 5 && e % 4 == 1) begin
      n = (e - 5) / 4;
      evaluate(n);
      if (xings[n].overflow > 0) begin
        increment.amount   = xings[n].overflow;
        increment.earliest = at(n, 4);
        increment.latest   = at(n, 9);
        overflow_pending.push_back(increment);
      end
    end

    if (cfg_landing.exists(e)) begin
      write = cfg_landing[e];
      cfg_landing.delete(e);
      if (write.addr < 4'(MASK_WORDS))
        mask_model[32 * write.addr +: 32] = write.data;
      if (write.addr == ADDR_OVERFLOW) begin
        overflow_base      = int'(write.data[15:0]);
        overflow_base_edge = e;
        while (overflow_pending.size() > 0 && overflow_pending[0].latest <= e)
          void'(overflow_pending.pop_front());
      end
    end

    if (e >= 8 && e % 4 == 0) begin
      n    = (e - 8) / 4;
      slot = n % RING_SLOTS;
      xings[n].lost = slot_busy[slot];
      if (!slot_busy[slot])
        claimed = slot;
    end

    if (release_at.exists(e)) begin
      releases = release_at[e];
      release_at.delete(e);
      foreach (releases[i]) begin
        slot = int'(releases[i][5:0]);
        if (slot_owner[slot] == releases[i] && slot != claimed)
          slot_busy[slot] = 1'b0;
      end
    end

    if (e >= 8 && e % 4 == 0) begin
      n = (e - 8) / 4;
      if (claimed >= 0) begin
        slot_busy[claimed]   = 1'b1;
        slot_owner[claimed]  = 7'(n);
        slot_count[claimed]  = xings[n].kept;
        slot_writer[claimed] = n;
      end else begin
        total_lost++;
        if (verbose)
          note($sformatf("crossing %0d lost, slot %0d owned by %0d", n, slot, slot_owner[slot]));
      end
      schedule_reads(n);
    end
  endfunction

  // ==========================================================================
  // Output checks, for the cycle that ends at the current edge
  // ==========================================================================

  function automatic void check_cycle(int c);
    int          n;
    int          writer;
    int          kept;
    int          lo;
    int          hi;
    logic [15:0] field;
    local_t      masked;
    logic [31:0] expected;

    if ($isunknown({cnt_valid, cnt_crc_valid, rd_rvalid, cfg_rvalid, nbr_lo_out, nbr_hi_out}))
      fail("unknown valid or neighbour output");

    // Count of crossing n in cycle 4
    if (c >= 8 && c % 4 == 0) begin
      n = (c - 8) / 4;
      if (cnt_valid !== 1'b1)
        fail($sformatf("no cnt_valid for crossing %0d", n));
      else if (cnt_xing !== 7'(n) || cnt_count !== 5'(xings[n].kept) || cnt_lost !== xings[n].lost)
        fail($sformatf("crossing %0d: cnt_xing %0d cnt_count %0d cnt_lost %0d, expected %0d, %0d, %0d",
                       n, cnt_xing, cnt_count, cnt_lost, n % 128, xings[n].kept, xings[n].lost));
      xings[n].checked = 1'b1;
      total_crossings++;
    end else if (cnt_valid !== 1'b0) begin
      fail($sformatf("cnt_valid in cycle %0d outside a crossing's cycle 4", c));
    end

    // Contribution of crossing n in cycle 9
    if (c >= 13 && c % 4 == 1) begin
      n = (c - 13) / 4;
      if (cnt_crc_valid !== 1'b1)
        fail($sformatf("no cnt_crc_valid for crossing %0d", n));
      else if (cnt_crc_xing !== 7'(n) || cnt_crc !== xings[n].crc)
        fail($sformatf("crossing %0d: cnt_crc_xing %0d cnt_crc %h, expected %0d, %h",
                       n, cnt_crc_xing, cnt_crc, n % 128, xings[n].crc));
    end else if (cnt_crc_valid !== 1'b0) begin
      fail($sformatf("cnt_crc_valid in cycle %0d outside a crossing's cycle 9", c));
    end

    // Read answers, three cycles after the request
    if (answer_xing.exists(c)) begin
      writer = answer_xing[c];
      if (rd_rvalid !== 1'b1) begin
        fail($sformatf("no rd_rvalid for the read of row %0d in cycle %0d", answer_row[c], c - 3));
      end else begin
        if (rd_count !== 5'(answer_count[c]))
          fail($sformatf("read of row %0d: rd_count %0d, expected %0d", answer_row[c], rd_count, answer_count[c]));
        if (writer >= 0) begin
          kept = xings[writer].kept;
          for (int f = 0; f < 4; f++) begin
            field = rd_data[16 * f +: 16];
            if (4 * answer_row[c] + f < kept && field !== xings[writer].words[4 * answer_row[c] + f])
              fail($sformatf("crossing %0d row %0d field %0d: %h, expected %h", writer, answer_row[c], f,
                             field, xings[writer].words[4 * answer_row[c] + f]));
          end
        end
      end
      answer_xing.delete(c);
      answer_row.delete(c);
      answer_count.delete(c);
    end else if (rd_rvalid !== 1'b0) begin
      fail($sformatf("rd_rvalid in cycle %0d without a read three cycles before", c));
    end

    // Configuration answers, two cycles after the access
    if (cfg_answer.exists(c)) begin
      if (cfg_rvalid !== 1'b1) begin
        fail($sformatf("no cfg_rvalid for the access to %0d in cycle %0d", cfg_answer_addr[c], c - 2));
      end else if (cfg_answer_wr[c]) begin
        if (cfg_rdata !== '0)
          fail($sformatf("write to %0d answered with cfg_rdata %h", cfg_answer_addr[c], cfg_rdata));
      end else begin
        cfg_last_rdata = cfg_rdata;
        cfg_answers++;
        if (cfg_answer_addr[c] < 4'(MASK_WORDS)) begin
          expected = mask_model[32 * cfg_answer_addr[c] +: 32];
          if (cfg_rdata !== expected)
            fail($sformatf("mask word %0d reads %h, expected %h", cfg_answer_addr[c], cfg_rdata, expected));
        end else if (cfg_answer_addr[c] == ADDR_OVERFLOW) begin
          counter_bounds(overflow_base, overflow_base_edge, overflow_pending, c - 1, lo, hi);
          if (verbose)
            note($sformatf("overflow counter reads %0d, model %0d..%0d", cfg_rdata, lo, hi));
          if (cfg_rdata > 32'(hi) || cfg_rdata < 32'(lo))
            fail($sformatf("overflow counter reads %0d, expected %0d..%0d", cfg_rdata, lo, hi));
        end else if (cfg_rdata !== '0) begin
          fail($sformatf("address %0d reads %h, expected 0", cfg_answer_addr[c], cfg_rdata));
        end
      end
      cfg_answer.delete(c);
      cfg_answer_wr.delete(c);
      cfg_answer_addr.delete(c);
    end else if (cfg_rvalid !== 1'b0) begin
      fail($sformatf("cfg_rvalid in cycle %0d without an access two cycles before", c));
    end

    // Edge strips from the masking register, from cycle 1 of each crossing
    masked = '0;
    if (c >= 5)
      masked = xings[(c - 5) / 4].masked;
    if (nbr_lo_out !== masked[2:0] || nbr_hi_out !== masked[STRIPS-1])
      fail($sformatf("cycle %0d: nbr_lo_out %b nbr_hi_out %b, expected %b and %b",
                     c, nbr_lo_out, nbr_hi_out, masked[2:0], masked[STRIPS-1]));
  endfunction

  // While rst_core_n is low every output towards the top is 0
  function automatic void check_in_reset();
    if ({cnt_valid, cnt_xing, cnt_count, cnt_lost, cnt_crc_valid, cnt_crc_xing, cnt_crc,
         rd_rvalid, rd_data, rd_count, cfg_rvalid, cfg_rdata, nbr_lo_out, nbr_hi_out} !== '0)
      fail("an output is not 0 while rst_core_n is low");
  endfunction

  always @(negedge clk_core)
    if (clocks_on && !finishing && fe_clk !== clk_fe)
      fail($sformatf("fe_clk %b while clk_fe is %b", fe_clk, clk_fe));

  // ==========================================================================
  // Inputs for the cycle that starts at the current edge
  // ==========================================================================

  function automatic void drive_read(int e);
    int    pick = -1;
    read_t entry;
    int    slot;

    foreach (read_queue[i])
      if (read_queue[i].exact && read_queue[i].at == e) begin
        if (pick >= 0)
          fail($sformatf("two exact requests for cycle %0d", e));
        pick = i;
      end
    for (int i = read_queue.size() - 1; i >= 0; i--)
      if (read_queue[i].exact && read_queue[i].at < e) begin
        fail($sformatf("request of crossing %0d for cycle %0d was not issued", read_queue[i].xing, read_queue[i].at));
        read_queue.delete(i);
        if (pick > i)
          pick--;
      end
    if (pick < 0)
      foreach (read_queue[i])
        if (!read_queue[i].exact && read_queue[i].at <= e) begin
          pick = i;
          break;
        end

    rd_valid  <= 1'b0;
    rd_xing   <= 7'($urandom());
    rd_row    <= 2'($urandom());
    rd_last   <= 1'($urandom());
    rd_nodata <= 1'($urandom());
    if (pick < 0)
      return;

    entry = read_queue[pick];
    read_queue.delete(pick);
    slot = entry.xing % RING_SLOTS;
    rd_valid  <= 1'b1;
    rd_xing   <= 7'(entry.xing);
    rd_row    <= 2'(entry.row);
    rd_last   <= entry.last;
    rd_nodata <= entry.nodata;
    if (entry.last || entry.nodata) begin
      release_at[e + 2].push_back(7'(entry.xing));
      total_releases++;
    end
    if (!entry.nodata) begin
      answer_xing[e + 3]  = slot_writer[slot];
      answer_row[e + 3]   = entry.row;
      answer_count[e + 3] = slot_count[slot];
      total_reads++;
    end
  endfunction

  function automatic void drive_cfg(int e);
    cfg_t entry;
    cfg_valid <= 1'b0;
    cfg_write <= 1'($urandom());
    cfg_addr  <= 4'($urandom());
    cfg_wdata <= $urandom();
    if (cfg_queue.size() == 0 || cfg_queue[0].at > e || e - cfg_last_issue < 3)
      return;
    entry = cfg_queue.pop_front();
    if (entry.at >= 0 && entry.at != e)
      fail($sformatf("configuration access for cycle %0d issued in cycle %0d", entry.at, e));
    cfg_last_issue = e;
    cfg_valid <= 1'b1;
    cfg_write <= entry.write;
    cfg_addr  <= entry.addr;
    cfg_wdata <= entry.data;
    cfg_answer[e + 2]      = 1'b1;
    cfg_answer_wr[e + 2]   = entry.write;
    cfg_answer_addr[e + 2] = entry.addr;
    if (entry.write)
      cfg_landing[e + 2] = entry;
    total_cfg++;
  endfunction

  function automatic void drive(int e);
    int n;
    xing_start <= (e % 4 == 3);
    xing_num   <= 7'((e - 3) / 4);
    if (e % 4 == 0) begin
      new_crossing();
      hit <= xings[e / 4].hits;
    end
    if (e >= 5 && e % 4 == 1) begin
      n = (e - 5) / 4;
      nbr_lo_in <= xings[n].nbr_lo;
      nbr_hi_in <= xings[n].nbr_hi;
    end
    drive_read(e);
    drive_cfg(e);
  endfunction

  // Requests during reset are random and must be ignored
  function automatic void drive_in_reset();
    xing_start <= 1'($urandom());
    xing_num   <= 7'($urandom());
    hit        <= {8{$urandom()}};
    nbr_lo_in  <= 1'($urandom());
    nbr_hi_in  <= 3'($urandom());
    rd_valid   <= 1'($urandom());
    rd_xing    <= 7'($urandom());
    rd_row     <= 2'($urandom());
    rd_last    <= 1'($urandom());
    rd_nodata  <= 1'($urandom());
    cfg_valid  <= 1'($urandom());
    cfg_write  <= 1'($urandom());
    cfg_addr   <= 4'($urandom());
    cfg_wdata  <= $urandom();
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!finishing) begin
      if (release_pending) begin
        release_pending = 1'b0;
        epoch_active    = 1'b1;
        cycle           = 0;
      end else if (epoch_active) begin
        cycle++;
      end
      if (epoch_active) begin
        if (cycle >= 1)
          check_cycle(cycle - 1);
        model_edge(cycle);
        drive(cycle);
      end else begin
        if (rst_core_n === 1'b0)
          check_in_reset();
        drive_in_reset();
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both domain resets assert together at any time, and rst_core_n is
  // released just after E0, rst_fe_n one clk_core cycle later
  task automatic reset_assert();
    rst_core_n   = 1'b0;
    rst_fe_n     = 1'b0;
    fe_enable    = 1'b0;
    clk_fe       = 1'b0;
    epoch_active = 1'b0;
    epoch_clear();
  endtask

  task automatic reset_release();
    @(negedge clk_core);
    fe_count        = 0;
    fe_enable       = 1'b1;
    release_pending = 1'b1;
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #0.5;
    rst_fe_n = 1'b1;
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
    while (hit_plan.size() > 0)
      cycles(1);
  endtask

  // Until every request queued so far is issued. Idle crossings keep
  // queueing their own releases meanwhile.
  function automatic int requests_waiting(int serial);
    int count = cfg_queue.size();
    foreach (read_queue[i])
      if (read_queue[i].serial <= serial)
        count++;
    return count;
  endfunction

  task automatic wait_requests();
    int waited = 0;
    int serial = read_serial;
    while (requests_waiting(serial) > 0 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%0d requests never issued", requests_waiting(serial)));
  endtask

  task automatic cfg_read(logic [3:0] addr);
    cfg_request(1'b0, addr, '0);
  endtask

  task automatic read_all_config();
    for (int a = 0; a < 16; a++)
      cfg_read(4'(a));
  endtask

  function automatic local_t alternate(int first, int last);
    local_t hits = '0;
    for (int s = first; s <= last; s += 2)
      hits[s] = 1'b1;
    return hits;
  endfunction

  // Quiet end: idle crossings, every queued request issued and answered
  task automatic finish_test();
    bg_mode = BG_IDLE;
    bg_delay_max = 8;
    hit_plan.delete();
    crossings(4);
    wait_requests();
    read_all_config();
    wait_requests();
    crossings(4);
    foreach (xings[n])
      if (n + 3 < xings.size() && !xings[n].checked)
        fail($sformatf("crossing %0d was never checked", n));
    for (int s = 0; s < RING_SLOTS; s++)
      if (slot_busy[s])
        note($sformatf("ring slot %0d still owned by crossing %0d at the end", s, slot_owner[s]));
    finish_run();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Random traffic, masks and read orders
  // --------------------------------------------------------------------------

  task automatic test_random();
    bg_permille   = '{1, 3, 8, 15, 30, 60, 120};
    bg_mode       = BG_RANDOM;
    bg_nodata_pct = 10;
    bg_delay_max  = 120;
    for (int w = 0; w < MASK_WORDS; w++)
      cfg_request(1'b1, 4'(w), $urandom() & $urandom() & $urandom());
    crossings(400);

    // Mask changes and counter reads in mid-traffic
    for (int i = 0; i < 20; i++) begin
      cfg_request(1'b1, 4'($urandom_range(MASK_WORDS - 1, 0)), $urandom() & $urandom());
      cfg_read(ADDR_OVERFLOW);
      cfg_read(4'($urandom_range(15, 0)));
      crossings($urandom_range(12, 2));
    end

    // Clustered crossings with every count
    bg_mode      = BG_COUNTS;
    bg_count_max = 20;
    crossings(400);
    read_all_config();

    // Reads held long enough that the ring fills and crossings are lost
    bg_delay_max = 300;
    crossings(150);
    bg_delay_max = 40;
    crossings(80);
  endtask

  // --------------------------------------------------------------------------
  // Partition edges, neighbour strips and the rank limit
  // --------------------------------------------------------------------------

  task automatic plan_edges();
    local_t hits;

    // Strip 0 against the lower neighbour's strip 255
    for (int lo = 0; lo < 2; lo++) begin
      hits = '0;
      hits[0] = 1'b1;
      plan(hits, 1'(lo));
      hits[1] = 1'b1;
      plan(hits, 1'(lo));
      hits[3:0] = '1;
      plan(hits, 1'(lo));
    end

    // Strips 252 to 255 against every pattern of the upper neighbour
    for (int hi = 0; hi < 8; hi++) begin
      for (int length = 1; length <= 4; length++) begin
        hits = '0;
        for (int s = 0; s < length; s++)
          hits[STRIPS - 1 - s] = 1'b1;
        plan(hits, 1'b0, 3'(hi));
      end
      hits = '0;
      hits[STRIPS - 2] = 1'b1;
      plan(hits, 1'b1, 3'(hi));
      hits = '0;
      hits[STRIPS - 3] = 1'b1;
      hits[STRIPS - 1] = 1'b1;
      plan(hits, 1'b1, 3'(hi));
    end

    // A neighbour strip alone starts nothing here
    plan('0, 1'b1, 3'b111);
  endtask

  task automatic test_boundary();
    local_t hits;
    bg_mode      = BG_IDLE;
    bg_delay_max = 12;
    plan_edges();

    // Runs longer than four strips, and the rank limit before an edge cluster
    hits = '0;
    hits[9:0] = '1;
    hits[40:35] = '1;
    plan(hits, 1'b1, 3'b101);
    hits = alternate(0, 31) | '0;
    hits[STRIPS - 3 +: 3] = '1;
    plan(hits, 1'b0, 3'b011);
    hits = alternate(2, 33);
    hits[STRIPS - 1] = 1'b1;
    plan(hits, 1'b0, 3'b111);
    plan(alternate(0, 30) | alternate(200, 202), 1'b0, 3'b000);
    plan('1, 1'b0, 3'b000);
    plan('1, 1'b1, 3'b111);
    plan(alternate(0, STRIPS - 1), 1'b1, 3'b010);
    plan(alternate(1, STRIPS - 1), 1'b0, 3'b101);
    for (int g = 0; g < 16; g++)
      plan(alternate(16 * g, 16 * g + 15), 1'($urandom_range(1, 0)), 3'($urandom_range(7, 0)));
    wait_plan();
    crossings(8);

    // Masked edge strips, while the neighbours' strips stay as they are
    cfg_request(1'b1, 4'd0, 32'h0000_0001);
    cfg_request(1'b1, 4'd7, 32'h8000_0000);
    wait_requests();
    crossings(2);
    plan_edges();
    wait_plan();
    crossings(4);
    cfg_request(1'b1, 4'd0, 32'h0000_0002);
    cfg_request(1'b1, 4'd7, 32'h4000_0000);
    wait_requests();
    crossings(2);
    plan_edges();
    wait_plan();
    crossings(4);
    for (int w = 0; w < MASK_WORDS; w++)
      cfg_request(1'b1, 4'(w), 32'h0);

    // Random edges
    for (int i = 0; i < 60; i++) begin
      hits = random_hits(30);
      hits[3:0] = 4'($urandom());
      hits[STRIPS - 1 -: 4] = 4'($urandom());
      plan(hits, 1'($urandom_range(1, 0)), 3'($urandom_range(7, 0)));
    end
    wait_plan();
    crossings(8);
  endtask

  // --------------------------------------------------------------------------
  // Lost crossings: releases withheld until the ring slot comes round
  // --------------------------------------------------------------------------

  // Rounds of 64 crossings, one per ring slot, all held. In every round the
  // owner of a busy slot is released in cycle c of the crossing that comes
  // round, c from -3 to 6, or read back after that crossing's write window.
  // The crossing is lost for c of 2 or more, where the release clears the
  // slot at the end of cycle 3 or later. c = 2 is the release and the busy
  // check in the same cycle.
  localparam int LATE = 7;

  task automatic test_lost();
    int owner [RING_SLOTS];
    int first;
    int n;
    int m;
    int c;
    int lost_by_c  [int];
    int kept_by_c  [int];
    int late_release;

    bg_mode      = BG_IDLE;
    bg_delay_max = 8;
    for (int s = 0; s < RING_SLOTS; s++)
      owner[s] = -1;
    wait_plan();
    first = next_planned();

    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < RING_SLOTS; s++)
        plan(clustered_hits($urandom_range(16, 1)), 1'b0, '0, POLICY_HOLD);
      for (int s = 0; s < RING_SLOTS; s++) begin
        n = first + 64 * round + s;
        m = owner[s];
        if (m < 0) begin
          owner[s] = n;
          continue;
        end
        c = (s + 3 * round) % 11 - 3;
        if (c > 6)
          c = LATE;

        // Rows of the old owner before its release
        if (c == LATE) begin
          queue_rows(m, at(n, 10), 2);
        end else if (s % 2 == 0) begin
          queue_rows(m, at(m, 8) + 4 * ($urandom_range(40, 0)), 4, at(n, c));
        end else begin
          queue_read(m, 0, 1'b0, 1'b1, at(n, c), 1'b1);
        end

        if (c <= 1) begin
          owner[s] = n;
          kept_by_c[c]++;
        end else begin
          owner[s] = -1;
          lost_by_c[c]++;
          // The lost crossing's own release is ignored, whether it comes at
          // once or after the slot's next owner has claimed it
          late_release = (s % 3 == 0) ? at(n + 64, 6) : at(n, 9);
          queue_read(n, 0, 1'b0, 1'b1, late_release);
        end
      end
      wait_plan();
    end
    crossings(12);

    // The last owners go
    for (int s = 0; s < RING_SLOTS; s++)
      if (owner[s] >= 0 && xings[owner[s]].kept > 0)
        queue_rows(owner[s], cycle + 4, 2);
      else if (owner[s] >= 0)
        queue_read(owner[s], 0, 1'b0, 1'b1, cycle + 4);
    wait_requests();
    crossings(6);

    foreach (kept_by_c[k])
      note($sformatf("release in cycle %0d of the next owner: %0d crossings kept", k, kept_by_c[k]));
    foreach (lost_by_c[k])
      if (k == LATE)
        note($sformatf("old owner read back after the write window: %0d crossings lost", lost_by_c[k]));
      else
        note($sformatf("release in cycle %0d of the next owner: %0d crossings lost", k, lost_by_c[k]));
    if (!lost_by_c.exists(2) || !kept_by_c.exists(1))
      fail("the release and busy check in one cycle was not reached");

    // Ordinary traffic again over every slot
    bg_mode = BG_COUNTS;
    bg_count_max = 16;
    crossings(80);
  endtask

  // --------------------------------------------------------------------------
  // Mask writes against the masking stage
  // --------------------------------------------------------------------------

  // The write is sent in cycle k of the crossing, k from -5 to 2. A write
  // sent in cycle -1 lands in the cycle in which the masking stage uses the
  // mask, so that crossing keeps the old mask and the next one has the new.
  task automatic test_masks();
    int     n;
    int     word;
    logic   masking;
    int     used_new [int];
    int     used_old [int];

    bg_mode = BG_IDLE;
    for (int w = 0; w < MASK_WORDS; w++)
      cfg_request(1'b1, 4'(w), $urandom());
    for (int w = 0; w < MASK_WORDS; w++)
      cfg_read(4'(w));
    wait_requests();

    for (int w = 0; w < MASK_WORDS; w++)
      cfg_request(1'b1, 4'(w), 32'h0);
    wait_requests();
    crossings(2);

    for (int round = 0; round < 4; round++)
      for (int k = -5; k <= 2; k++) begin
        wait_plan();
        word    = $urandom_range(MASK_WORDS - 1, 0);
        masking = (mask_model[32 * word +: 32] == '0);
        n = next_planned() + 1;
        plan('0);
        plan(alternate(32 * word, 32 * word + 31), 1'b0, '0);
        plan(alternate(32 * word, 32 * word + 31), 1'b0, '0);
        cfg_request(1'b1, 4'(word), masking ? 32'hFFFF_FFFF : 32'h0, at(n, k));
        wait_requests();
        wait_plan();
        crossings(5);
        if ((xings[n].kept == 0) == masking)
          used_new[k]++;
        else
          used_old[k]++;
        if ((xings[n + 1].kept == 0) != masking)
          fail($sformatf("the crossing after a mask write in cycle %0d did not use the new mask", k));
      end
    for (int k = -5; k <= 2; k++) begin
      note($sformatf("mask write in cycle %0d: new mask %0d times, old %0d times", k, used_new[k], used_old[k]));
      if ((k <= -2 && used_old[k] > 0) || (k >= -1 && used_new[k] > 0))
        fail($sformatf("a mask write in cycle %0d went against the masking rule", k));
    end

    // Mask rewrites in mid-traffic and whole words masked
    bg_permille = '{10, 30, 80};
    bg_mode     = BG_RANDOM;
    for (int i = 0; i < 40; i++) begin
      cfg_request(1'b1, 4'($urandom_range(MASK_WORDS - 1, 0)),
                  ($urandom_range(1, 0) == 1) ? $urandom() : ($urandom() & $urandom()));
      if ($urandom_range(2, 0) == 0)
        cfg_read(4'($urandom_range(MASK_WORDS - 1, 0)));
      crossings($urandom_range(4, 1));
    end
    for (int w = 0; w < MASK_WORDS; w++)
      cfg_request(1'b1, 4'(w), 32'hFFFF_FFFF);
    crossings(20);
    read_all_config();
    for (int w = 0; w < MASK_WORDS; w++)
      cfg_request(1'b1, 4'(w), 32'h0);
    crossings(20);
  endtask

  // --------------------------------------------------------------------------
  // Overflow counter: writes against increments, saturation, unused addresses
  // --------------------------------------------------------------------------

  // Every other strip hit gives STRIPS / 2 starts, so the crossing adds the
  // starts beyond KEEP_LIMIT (112 at four finder slots, 124 at one). A write
  // of a value W is sent in every cycle around it and read back once the
  // crossing has passed. Each result must be W plus the increment for an early
  // write or W for a late one, and the write in the cycle of the increment
  // must win, so the results switch from one to the other exactly once.
  localparam int ALTERNATE_INCREMENT = STRIPS / 2 - KEEP_LIMIT;

  task automatic test_counters();
    int          n;
    logic [15:0] value;
    string       outcome;
    int          switches;
    int          answers;

    bg_mode = BG_IDLE;
    read_all_config();

    // Unused addresses ignore writes and read 0
    for (int a = 9; a < 16; a++)
      cfg_request(1'b1, 4'(a), $urandom());
    cfg_request(1'b1, ADDR_OVERFLOW, 32'hFFFF_1234);
    read_all_config();
    wait_requests();

    for (int round = 0; round < 3; round++) begin
      outcome = "";
      for (int k = -2; k <= 12; k++) begin
        wait_plan();
        value = 16'h4000 + 16'(256 * round + k + 2);
        cfg_request(1'b1, ADDR_OVERFLOW, 32'h0000_1000);
        wait_requests();
        n = next_planned() + 1;
        plan('0);
        plan(alternate(0, STRIPS - 1), 1'b0, 3'($urandom_range(7, 0)));
        cfg_request(1'b1, ADDR_OVERFLOW, {16'($urandom()), value}, at(n, k));
        wait_requests();
        wait_plan();
        crossings(4);
        answers = cfg_answers;
        cfg_read(ADDR_OVERFLOW);
        wait_requests();
        cycles(3);
        if (cfg_answers != answers + 1)
          outcome = {outcome, "x"};
        else if (cfg_last_rdata[15:0] == 16'(value + ALTERNATE_INCREMENT))
          outcome = {outcome, "1"};
        else if (cfg_last_rdata[15:0] == value)
          outcome = {outcome, "0"};
        else
          outcome = {outcome, "x"};
      end
      switches = 0;
      for (int i = 1; i < outcome.len(); i++)
        if (outcome[i] != outcome[i - 1])
          switches++;
      note($sformatf("counter writes from cycle -2 to 12 of an increment of %0d: %s (1 counted, 0 lost to the write)",
                     ALTERNATE_INCREMENT, outcome));
      if (outcome[0] != "1" || outcome[outcome.len() - 1] != "0" || switches != 1)
        fail($sformatf("counter writes against an increment gave %s, expected one switch from 1 to 0", outcome));
    end

    // Saturation and counting again from a cleared counter
    cfg_request(1'b1, ADDR_OVERFLOW, 32'h0000_FF00);
    wait_requests();
    repeat (4)
      plan(alternate(0, STRIPS - 1), 1'b1, 3'b111);
    wait_plan();
    crossings(6);
    cfg_read(ADDR_OVERFLOW);
    cfg_request(1'b1, ADDR_OVERFLOW, 32'h0);
    repeat (3)
      plan(random_hits(400));
    wait_plan();
    crossings(6);
    cfg_read(ADDR_OVERFLOW);

    // Reads and writes against random traffic
    bg_permille = '{100, 300, 500};
    bg_mode     = BG_RANDOM;
    for (int i = 0; i < 60; i++) begin
      if ($urandom_range(3, 0) == 0)
        cfg_request(1'b1, ADDR_OVERFLOW, $urandom());
      cfg_read(ADDR_OVERFLOW);
      cycles($urandom_range(9, 3));
    end
    crossings(10);
  endtask

  // --------------------------------------------------------------------------
  // Read port: every count, read orders, the earliest read, a full ring
  // --------------------------------------------------------------------------

  task automatic test_reads();
    int first;
    bg_mode = BG_IDLE;

    // Every count at the earliest read, cycle 8, rows back to back
    bg_delay_max = 0;
    for (int count = 0; count <= 18; count++)
      plan(clustered_hits(count), 1'($urandom_range(1, 0)), 3'($urandom_range(7, 0)));
    wait_plan();
    crossings(10);

    // Interleaved reads of many crossings
    bg_mode      = BG_COUNTS;
    bg_count_max = 16;
    bg_delay_max = 60;
    crossings(120);

    // Sixty crossings held, then released together
    wait_plan();
    first = next_planned();
    for (int i = 0; i < 60; i++)
      plan(clustered_hits($urandom_range(16, 0)), 1'b0, '0, POLICY_HOLD);
    wait_plan();
    crossings(8);
    for (int i = 0; i < 60; i++)
      if (xings[first + i].kept == 0)
        queue_read(first + i, 0, 1'b0, 1'b1, cycle + 2);
      else
        queue_rows(first + i, cycle + 2, 1);
    wait_requests();
    crossings(4);

    // Truncated packets with clusters are released without a read
    bg_nodata_pct = 40;
    bg_delay_max  = 20;
    crossings(100);
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic, at the minimum length and longer
  // --------------------------------------------------------------------------

  task automatic test_resets();
    int length;
    bg_mode       = BG_COUNTS;
    bg_count_max  = 16;
    bg_delay_max  = 80;
    bg_nodata_pct = 10;
    for (int iteration = 0; iteration < 8; iteration++) begin
      for (int w = 0; w < 3; w++)
        cfg_request(1'b1, 4'($urandom_range(MASK_WORDS - 1, 0)), $urandom());
      cfg_request(1'b1, ADDR_OVERFLOW, $urandom());
      crossings($urandom_range(70, 20));
      for (int i = 0; i < 6; i++)
        cfg_read(4'($urandom_range(8, 0)));
      cycles($urandom_range(12, 0));
      #($urandom_range(6000, 0) / 1000.0);

      length = (iteration % 2 == 0) ? 16 : $urandom_range(60, 17);
      note($sformatf("domain resets for %0d clk_core cycles", length));
      reset_assert();
      cycles(length);

      // Requests in the first cycles after the reset, then ordinary traffic
      cfg_request(1'b0, 4'($urandom_range(8, 0)), '0, 0);
      cfg_request(1'b1, 4'($urandom_range(8, 0)), $urandom(), 3);
      queue_read(0, 0, 1'b0, 1'b1, 0, 1'b1);
      reset_release();
      cfg_read(ADDR_OVERFLOW);
      read_all_config();
      crossings(10);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload, the partition's share of 14 clusters a crossing
  // --------------------------------------------------------------------------

  task automatic test_workload();
    bg_mode       = BG_WORKLOAD;
    bg_delay_max  = 24;
    bg_nodata_pct = 0;
    for (int i = 0; i < 40; i++) begin
      crossings(50);
      cfg_read(ADDR_OVERFLOW);
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    part_id = 2'(seed);
    note($sformatf("test %s seed %0d clk_core period %0.3f ns part_id %0d FINDER_SLOTS %0d",
                   test_name, seed, period_ns, part_id, dlp_pkg::FINDER_SLOTS));
    if (!crc_self_test())
      fail("model CRC misses the CRC-16-CCITT check value 0x29B1");
    if (test_name == "workload")
      watchdog_us = 400.0;

    // Power-up. The resets fall before the clocks start, because a two-state
    // simulator gives no edge to a value that it starts with. Nothing is
    // judged until E0.
    hit = random_hits(80);
    #1;
    reset_assert();
    clocks_on = 1'b1;
    cycles(20);
    reset_release();

    case (test_name)
      "random":   test_random();
      "boundary": test_boundary();
      "lost":     test_lost();
      "masks":    test_masks();
      "counters": test_counters();
      "reads":    test_reads();
      "resets":   test_resets();
      "workload": test_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
