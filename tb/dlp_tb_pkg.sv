// ----------------------------------------------------------------------------
// dlp_tb_pkg.sv : scoreboard and stimulus of the dlp_top testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package dlp_tb_pkg;

  import dlp_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_PACKETS   = 12'h010;
  localparam logic [11:0] ADDR_TRUNCATED = 12'h014;
  localparam logic [11:0] ADDR_LOST      = 12'h018;
  localparam logic [11:0] ADDR_OVERFLOW  = 12'h020;
  localparam logic [11:0] ADDR_BACKLOG   = 12'h040;
  localparam logic [11:0] ADDR_MASK      = 12'h100;

  localparam int KIND_NONE    = 0;
  localparam int KIND_ID      = 1;
  localparam int KIND_COUNTER = 2;
  localparam int KIND_BACKLOG = 3;
  localparam int KIND_MASK    = 4;

  localparam int COUNTER_PACKETS   = 0;
  localparam int COUNTER_TRUNCATED = 1;
  localparam int COUNTER_LOST      = 2;
  localparam int COUNTER_OVERFLOW  = 3;
  localparam int NUM_COUNTERS      = 7;

  localparam int  RING_SLOTS           = 64;
  localparam int  LATENCY_LIMIT_CYCLES = 40;
  localparam real NEVER                = 1.0e12;

  // Background traffic
  localparam int BG_ZERO     = 0;
  localparam int BG_RANDOM   = 1;
  localparam int BG_LIGHT    = 2;
  localparam int BG_WORKLOAD = 3;
  localparam int BG_SKEWED   = 4;

  function automatic logic [11:0] mask_address(int part, int word);
    return ADDR_MASK + 12'(32 * part + 4 * word);
  endfunction

  function automatic void decode(input logic [11:0] addr, output int kind, output int index);
    kind  = KIND_NONE;
    index = 0;
    if (addr[1:0] != 2'b00)
      return;
    if (addr == ADDR_ID) begin
      kind  = KIND_ID;
    end else if (addr == ADDR_PACKETS) begin
      kind  = KIND_COUNTER;
      index = COUNTER_PACKETS;
    end else if (addr == ADDR_TRUNCATED) begin
      kind  = KIND_COUNTER;
      index = COUNTER_TRUNCATED;
    end else if (addr == ADDR_LOST) begin
      kind  = KIND_COUNTER;
      index = COUNTER_LOST;
    end else if (addr >= ADDR_OVERFLOW && addr < ADDR_OVERFLOW + 4 * NUM_PARTS) begin
      kind  = KIND_COUNTER;
      index = COUNTER_OVERFLOW + int'((addr - ADDR_OVERFLOW) >> 2);
    end else if (addr >= ADDR_BACKLOG && addr < ADDR_BACKLOG + 4 * NUM_LANES) begin
      kind  = KIND_BACKLOG;
      index = int'((addr - ADDR_BACKLOG) >> 2);
    end else if (addr >= ADDR_MASK && addr < ADDR_MASK + 32 * NUM_PARTS) begin
      kind  = KIND_MASK;
      index = int'((addr - ADDR_MASK) >> 2);
    end
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    strips_t         hits;
    bit              marked;
    bit              captured;
    bit              evaluated;
    real             capture_time;
    bit              ambiguous;
    int              mask_write;
    logic [1:0]      mask_match;
    logic [3:0][7:0] overflow_lo;
    logic [3:0][7:0] overflow_hi;
    bit              received;
    int              lane;
    bit              truncated;
    int              length;
    real             word0_time;
    real             last_time;
  } crossing_t;

  typedef struct {
    strips_t hits;
    bit      marked;
  } plan_t;

  typedef struct {
    int  lane;
    int  value;
    real t_setup;
    real t_ready;
  } backlog_read_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class dlp_scoreboard;

    real period_ns = 6.667;
    bit  verbose   = 1'b0;
    int  errors    = 0;
    bit  finishing = 1'b0;

    // Crossings of the current reset epoch
    crossing_t     xings        [$];
    crossing_model expect_a     [$];
    crossing_model expect_b     [$];
    plan_t         hit_plan     [$];
    int            pending_eval [$];

    int  epoch             = 1;
    bit  core_reset_active = 1'b1;
    bit  powered_up        = 1'b0;
    real reset_assert_time = 0.0;
    real core_release_time = 0.0;
    int  next_unreceived   = 0;
    int  alloc_next        = 0;
    int  fe_index [NUM_PARTS];
    int  assigned [NUM_LANES];

    // Lanes and forwarded clocks
    real   lane_change         [NUM_LANES];
    real   lane_clk_rise       [NUM_LANES];
    real   fe_clk_rise         [NUM_PARTS];
    real   lane_times          [NUM_LANES][$];
    word_t lane_words          [NUM_LANES][$];
    bit    lane_in_packet      [NUM_LANES];
    bit    lane_idle_data_seen [NUM_LANES];
    int    lane_expected       [NUM_LANES];
    real   lane_word0          [NUM_LANES];
    int    lane_last_xing      [NUM_LANES];

    // Totals
    int  total_crossings           = 0;
    int  total_packets             = 0;
    int  total_truncated           = 0;
    int  total_unjudged            = 0;
    real worst_latency_cycles      = 0.0;
    real worst_idle_latency_cycles = 0.0;
    real min_latency_cycles        = 1.0e6;

    // Sustained workload
    bit     workload_active        = 1'b0;
    int     workload_first         = 0;
    int     workload_last          = -1;
    longint workload_clusters      = 0;
    real    workload_worst_latency = 0.0;

    // Masks and counters
    strips_t mask_current    = '0;
    strips_t mask_prev       = '0;
    strips_t mask_next       = '0;
    bit      mask_busy        = 1'b0;
    real     mask_write_setup = -1.0;
    int      mask_writes      = 0;
    int      mask_switched    = 0;
    real     mask_busy_until  = -1.0;
    int      counter_base    [NUM_COUNTERS];
    real     counter_base_lo [NUM_COUNTERS];
    real     counter_base_hi [NUM_COUNTERS];

    backlog_read_t backlog_reads [$];
    int            backlog_reads_checked = 0;

    // Traffic
    int      bg_mode  = BG_ZERO;
    strips_t bg_clear = '0;
    int      bg_permille [$];

    function new();
      for (int k = 0; k < NUM_LANES; k++) begin
        assigned[k]            = 0;
        lane_in_packet[k]      = 1'b0;
        lane_idle_data_seen[k] = 1'b0;
        lane_expected[k]       = 0;
        lane_word0[k]          = 0.0;
        lane_last_xing[k]      = -1;
        lane_change[k]         = -1.0e6;
        lane_clk_rise[k]       = -1.0e6;
      end
      for (int p = 0; p < NUM_PARTS; p++) begin
        fe_index[p]    = 0;
        fe_clk_rise[p] = -1.0e6;
      end
      reset_counter_bases(0.0);
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function real now();
      return $realtime;
    endfunction

    // The first 30 failures are printed, the rest only counted
    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL at %0.3f ns: %s", now(), message);
      if (errors == 30)
        $display("BENCH FAIL further failures are counted but not printed");
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", now(), message);
    endfunction

    function void print_summary(string test_name, int seed);
      $display("SUMMARY test=%s seed=%0d crossings=%0d packets=%0d truncated=%0d worst_latency_cycles=%0.2f idle_worst_latency_cycles=%0.2f unjudged_allocations=%0d backlog_reads=%0d",
               test_name, seed, total_crossings, total_packets, total_truncated, worst_latency_cycles,
               worst_idle_latency_cycles, total_unjudged, backlog_reads_checked);
    endfunction

    // ------------------------------------------------------------------------
    // Hit generators
    // ------------------------------------------------------------------------

    function strips_t random_hits(int permille);
      strips_t hits = '0;
      for (int s = 0; s < NUM_STRIPS; s++)
        hits[s] = ($urandom_range(999, 0) < permille);
      return hits;
    endfunction

    // Exactly counts[p] clusters in partition p, none touching a partition edge
    function strips_t clustered_hits(int counts [NUM_PARTS]);
      strips_t hits = '0;
      int      placed;
      int      tries;
      int      length;
      int      start;
      int      base;
      bit      clear;
      for (int p = 0; p < NUM_PARTS; p++) begin
        base   = p * STRIPS_PER_PART;
        placed = 0;
        tries  = 0;
        while (placed < counts[p] && tries < 20000) begin
          tries++;
          length = ($urandom_range(9, 0) == 0) ? 5 : $urandom_range(4, 1);
          start  = $urandom_range(STRIPS_PER_PART - 1 - length, 1);
          clear  = 1'b1;
          for (int s = start - 1; s <= start + length; s++)
            if (hits[base + s])
              clear = 1'b0;
          if (clear) begin
            for (int s = start; s < start + length; s++)
              hits[base + s] = 1'b1;
            placed++;
          end
        end
        if (placed < counts[p])
          fail($sformatf("hit generator placed %0d of %0d clusters", placed, counts[p]));
      end
      return hits;
    endfunction

    function void random_split(int total, int limit, output int counts [NUM_PARTS]);
      int p;
      for (int i = 0; i < NUM_PARTS; i++)
        counts[i] = 0;
      for (int c = 0; c < total; c++) begin
        do
          p = $urandom_range(NUM_PARTS - 1, 0);
        while (counts[p] >= limit);
        counts[p]++;
      end
    endfunction

    // Skewed splits of 14, rotated over the partitions
    function void skewed_split(output int counts [NUM_PARTS]);
      int shapes [6][NUM_PARTS] = '{'{0, 1, 1, 12}, '{1, 1, 1, 11}, '{0, 0, 0, 14},
                                    '{0, 0, 2, 12}, '{1, 0, 12, 1}, '{12, 1, 1, 0}};
      int shape  = $urandom_range(5, 0);
      int rotate = $urandom_range(3, 0);
      for (int p = 0; p < NUM_PARTS; p++)
        counts[(p + rotate) % NUM_PARTS] = shapes[shape][p];
    endfunction

    function strips_t background_hits();
      int counts [NUM_PARTS];
      case (bg_mode)
        BG_RANDOM:
          return random_hits(bg_permille[$urandom_range(bg_permille.size() - 1, 0)]);
        BG_LIGHT: begin
          random_split($urandom_range(4, 0), 16, counts);
          return clustered_hits(counts);
        end
        BG_WORKLOAD: begin
          if ($urandom_range(9, 0) == 0)
            skewed_split(counts);
          else
            random_split(14, 16, counts);
          return clustered_hits(counts);
        end
        BG_SKEWED: begin
          skewed_split(counts);
          return clustered_hits(counts);
        end
        default:
          return '0;
      endcase
    endfunction

    function void plan(strips_t hits, bit marked = 1'b0);
      plan_t entry;
      entry.hits   = hits;
      entry.marked = marked;
      hit_plan.push_back(entry);
    endfunction

    function void plan_counts(int c0, int c1, int c2, int c3, bit marked = 1'b0);
      int counts [NUM_PARTS];
      counts = '{c0, c1, c2, c3};
      plan(clustered_hits(counts), marked);
    endfunction

    function void plan_idle(int crossings);
      repeat (crossings)
        plan('0);
    endfunction

    // ------------------------------------------------------------------------
    // Crossing timeline, E_n drives crossing n and E_(n+1) captures it
    // ------------------------------------------------------------------------

    function crossing_t empty_record();
      crossing_t record;
      record.hits         = '0;
      record.marked       = 1'b0;
      record.captured     = 1'b0;
      record.evaluated    = 1'b0;
      record.capture_time = 0.0;
      record.ambiguous    = 1'b0;
      record.mask_write   = 0;
      record.mask_match   = 2'b00;
      record.overflow_lo  = '0;
      record.overflow_hi  = '0;
      record.received     = 1'b0;
      record.lane         = -1;
      record.truncated    = 1'b0;
      record.length       = 0;
      record.word0_time   = 0.0;
      record.last_time    = 0.0;
      return record;
    endfunction

    function void fe_edge_zero();
      crossing_t record;
      plan_t     entry;
      int        index;
      if (core_reset_active) begin
        if (powered_up && now() - reset_assert_time > 1.5 * period_ns)
          fail("fe_clk[0] rose while rst_n was asserted");
        return;
      end
      index = xings.size();
      if (verbose && index < 3)
        note($sformatf("E%0d", index));
      if (index == 0 && (now() - core_release_time < 2.0 * period_ns - 0.01 ||
                         now() - core_release_time > 4.0 * period_ns + 0.01))
        fail($sformatf("E0 came %0.2f clk_core cycles after rst_n rose, not at the third or fourth edge",
                       (now() - core_release_time) / period_ns));

      // Capture of the previous crossing
      if (index >= 1) begin
        xings[index - 1].captured     = 1'b1;
        xings[index - 1].capture_time = now();
        pending_eval.push_back(index - 1);
        total_crossings++;
        // The last word of a 66-word packet behind 127 words of backlog leaves
        // about 104 crossings after capture, and crossing numbers repeat after 128
        if (next_unreceived < index - 1 && xings[next_unreceived].captured &&
            now() - xings[next_unreceived].capture_time > 118.0 * 4.0 * period_ns) begin
          fail($sformatf("no packet for crossing %0d after 118 crossings", next_unreceived));
          xings[next_unreceived].received = 1'b1;
          advance();
        end
      end

      // Hits of this crossing
      record = empty_record();
      if (hit_plan.size() > 0) begin
        entry         = hit_plan.pop_front();
        record.hits   = entry.hits & ~bg_clear;
        record.marked = entry.marked;
      end else begin
        record.hits = background_hits() & ~bg_clear;
      end
      xings.push_back(record);
    endfunction

    // Index of the crossing that partition p drives at this edge, or -1
    function int fe_edge(int part);
      if (core_reset_active)
        return -1;
      return fe_index[part]++;
    endfunction

    function logic [STRIPS_PER_PART-1:0] part_hits(int index, int part);
      if (core_reset_active || index < 0 || index >= xings.size())
        return '0;
      return xings[index].hits[part * STRIPS_PER_PART +: STRIPS_PER_PART];
    endfunction

    // Model of each crossing at its masking stage, one clk_core cycle after capture
    function void core_edge(logic [NUM_PARTS-1:0] fe_clk, logic [NUM_LANES-1:0] lane_clk,
                            logic [NUM_LANES-1:0] lane_valid, logic [16*NUM_LANES-1:0] lane_data);
      int            n;
      crossing_model first;
      crossing_model second;
      bit            ambiguous;

      // While rst_n is asserted fe_clk is low, lane_clk high and every lane 0
      if (core_reset_active && powered_up && !finishing && now() - reset_assert_time > 1.5 * period_ns &&
          (fe_clk !== '0 || lane_clk !== '1 || lane_valid !== '0 || lane_data !== '0))
        fail($sformatf("during rst_n fe_clk %b lane_clk %b lane_valid %b lane_data %h",
                       fe_clk, lane_clk, lane_valid, lane_data));

      while (pending_eval.size() > 0 && now() >= xings[pending_eval[0]].capture_time + 0.5 * period_ns) begin
        n         = pending_eval.pop_front();
        ambiguous = xings[n].capture_time >= mask_write_setup && xings[n].capture_time <= mask_busy_until;
        if (ambiguous) begin
          first  = new(xings[n].hits, mask_prev, n);
          second = new(xings[n].hits, mask_next, n);
        end else if (xings[n].capture_time < mask_write_setup) begin
          first  = new(xings[n].hits, mask_prev, n);
          second = first;
        end else begin
          first  = new(xings[n].hits, mask_current, n);
          second = first;
        end
        expect_a.push_back(first);
        expect_b.push_back(second);
        xings[n].ambiguous  = ambiguous;
        xings[n].mask_write = mask_writes;
        xings[n].evaluated = 1'b1;
        for (int p = 0; p < NUM_PARTS; p++) begin
          xings[n].overflow_lo[p] = 8'((first.overflow[p] < second.overflow[p]) ? first.overflow[p] : second.overflow[p]);
          xings[n].overflow_hi[p] = 8'((first.overflow[p] > second.overflow[p]) ? first.overflow[p] : second.overflow[p]);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Forwarded clocks and lane output timing
    // ------------------------------------------------------------------------

    // fe_clk rises on a clk_core rising edge every fourth cycle
    function void fe_clk_edge(int part, logic clk_core);
      if (core_reset_active)
        return;
      if (clk_core !== 1'b1)
        fail($sformatf("fe_clk[%0d] rose away from a clk_core rising edge", part));
      if (fe_clk_rise[part] > core_release_time && now() - fe_clk_rise[part] > 0.0 &&
          (now() - fe_clk_rise[part] < 3.99 * period_ns || now() - fe_clk_rise[part] > 4.01 * period_ns))
        fail($sformatf("fe_clk[%0d] period %0.3f ns, expected 4 clk_core cycles", part, now() - fe_clk_rise[part]));
      fe_clk_rise[part] = now();
    endfunction

    // Lane outputs are stable from 5.3 ns before to 0.5 ns after each lane_clk rising edge
    function void lane_outputs_changed(int lane);
      lane_change[lane] = now();
      if (!core_reset_active && now() - core_release_time > 2.0 * period_ns &&
          now() - lane_clk_rise[lane] < 0.5)
        fail($sformatf("lane %0d outputs changed %0.3f ns after a lane_clk rising edge",
                       lane, now() - lane_clk_rise[lane]));
    endfunction

    function void lane_clk_edge(int lane);
      if (!core_reset_active && lane_clk_rise[lane] > core_release_time &&
          (now() - lane_clk_rise[lane] < 1.99 * period_ns || now() - lane_clk_rise[lane] > 2.01 * period_ns))
        fail($sformatf("lane_clk[%0d] period %0.3f ns, expected 2 clk_core cycles", lane, now() - lane_clk_rise[lane]));
      if (!core_reset_active && now() - lane_change[lane] < 5.3)
        fail($sformatf("lane %0d outputs changed %0.3f ns before a lane_clk rising edge",
                       lane, now() - lane_change[lane]));
      lane_clk_rise[lane] = now();
    endfunction

    // ------------------------------------------------------------------------
    // Lane monitor, sampled on the lane_clk rising edge
    // ------------------------------------------------------------------------

    function void lane_sample(int lane, logic valid, logic [15:0] data);
      if (core_reset_active || finishing)
        return;
      if ($isunknown(valid)) begin
        fail($sformatf("lane_valid[%0d] is unknown", lane));
        return;
      end
      if (!lane_in_packet[lane]) begin
        if (!valid) begin
          if (data !== '0 && !lane_idle_data_seen[lane]) begin
            lane_idle_data_seen[lane] = 1'b1;
            fail($sformatf("lane %0d: lane_data %h while lane_valid is low (reported once a lane)", lane, data));
          end
          return;
        end
        lane_times[lane].push_back(now());
        if ($isunknown(data) || data[15] !== 1'b1) begin
          fail($sformatf("lane %0d: word %h with lane_valid outside a packet is no header", lane, data));
          return;
        end
        if (verbose)
          note($sformatf("lane %0d header %h (crossing number %0d)", lane, data, data[13:7]));
        lane_in_packet[lane] = 1'b1;
        lane_expected[lane]  = data[14] ? 2 : 2 + int'(data[6:0]);
        lane_word0[lane]     = now();
        lane_words[lane]     = {data};
        return;
      end

      // A started packet never runs dry. Plain checks rather than
      // assertions, so that a build without assertions still checks.
      if (valid !== 1'b1) begin
        fail($sformatf("lane %0d: lane_valid dropped after word %0d of a %0d-word packet",
                       lane, lane_words[lane].size(), lane_expected[lane]));
        lane_in_packet[lane] = 1'b0;
        return;
      end
      lane_times[lane].push_back(now());
      if ($isunknown(data))
        fail($sformatf("lane %0d: unknown data inside a packet", lane));
      lane_words[lane].push_back(data);
      if (lane_words[lane].size() == lane_expected[lane]) begin
        lane_in_packet[lane] = 1'b0;
        packet_done(lane, lane_words[lane], lane_word0[lane], now());
      end
    endfunction

    function int sent_before(int lane, real t);
      int lo = 0;
      int hi = lane_times[lane].size();
      int mid;
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (lane_times[lane][mid] < t)
          lo = mid + 1;
        else
          hi = mid;
      end
      return lo;
    endfunction

    function string words_text(word_t words[$]);
      string text = "";
      foreach (words[i])
        text = {text, $sformatf(" %h", words[i])};
      return text;
    endfunction

    function bit words_equal(word_t a[$], word_t b[$]);
      if (a.size() != b.size())
        return 1'b0;
      foreach (a[i])
        if (a[i] !== b[i])
          return 1'b0;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Packet checks
    // ------------------------------------------------------------------------

    function void packet_done(int lane, word_t words[$], real word0_time, real last_time);
      int    xing_field = int'(words[0][13:7]);
      bit    truncated  = words[0][14];
      int    n          = -1;
      word_t expect_first[$];
      word_t expect_second[$];
      real   latency;
      int    clusters;

      // Oldest crossing still waiting for a packet with this number
      for (int i = next_unreceived; i < xings.size(); i++)
        if (xings[i].captured && !xings[i].received && (i % XING_MODULUS) == xing_field) begin
          n = i;
          break;
        end
      if (n < 0) begin
        fail($sformatf("lane %0d: packet for crossing number %0d matches no captured crossing:%s",
                       lane, xing_field, words_text(words)));
        return;
      end
      if (!xings[n].evaluated) begin
        fail($sformatf("lane %0d: packet of crossing %0d left before its masking stage", lane, n));
        return;
      end

      // Crossing 0 holds the hits captured at E1 and goes to lane 0, since
      // every lane is idle after rst_n. Crossing order holds per lane only,
      // so an empty crossing 1 on lane 1 may leave before it.
      if (n == 0 && lane != 0)
        fail($sformatf("crossing 0 after rst_n went to lane %0d with every lane idle", lane));

      // Lane order
      if (n <= lane_last_xing[lane])
        fail($sformatf("lane %0d: crossing %0d came after crossing %0d", lane, n, lane_last_xing[lane]));
      lane_last_xing[lane] = n;

      // Contents, under either mask when a mask write was in flight
      expect_a[n].packet(truncated, expect_first);
      expect_b[n].packet(truncated, expect_second);
      xings[n].mask_match = {words_equal(words, expect_second), words_equal(words, expect_first)};
      if (xings[n].mask_match == 2'b00)
        fail($sformatf("lane %0d crossing %0d (%0d words, truncated %0d) differs from the model\n  seen    %s\n  expected%s",
                       lane, n, words.size(), truncated, words_text(words), words_text(expect_first)));

      // Masked strips never appear
      if (!truncated)
        for (int i = 2; i < words.size(); i++)
          if (expect_a[n].mask[words[i][15:6]] && expect_b[n].mask[words[i][15:6]])
            fail($sformatf("crossing %0d reports masked strip %0d", n, words[i][15:6]));

      latency = (word0_time - xings[n].capture_time) / period_ns;
      if (verbose)
        note($sformatf("crossing %0d: %0d words on lane %0d, latency %0.2f cycles", n, words.size(), lane, latency));
      xings[n].received   = 1'b1;
      xings[n].lane       = lane;
      xings[n].truncated  = truncated;
      xings[n].length     = words.size();
      xings[n].word0_time = word0_time;
      xings[n].last_time  = last_time;
      total_packets++;
      if (truncated)
        total_truncated++;
      if (latency > worst_latency_cycles)
        worst_latency_cycles = latency;
      if (latency < min_latency_cycles)
        min_latency_cycles = latency;

      // Marked crossings leave within the latency bound
      if (xings[n].marked) begin
        clusters = expect_a[n].count;
        note($sformatf("crossing %0d with %0d clusters on lane %0d: latency %0.2f clk_core cycles",
                       n, clusters, lane, latency));
        if (latency > LATENCY_LIMIT_CYCLES)
          fail($sformatf("crossing %0d with %0d clusters: latency %0.2f cycles above %0d",
                         n, clusters, latency, LATENCY_LIMIT_CYCLES));
      end

      // Sustained workload figures
      if (workload_active && n >= workload_first && (workload_last < 0 || n <= workload_last)) begin
        if (!truncated)
          workload_clusters += expect_a[n].count;
        if (latency / 4.0 > workload_worst_latency)
          workload_worst_latency = latency / 4.0;
      end

      advance();
    endfunction

    function void advance();
      while (next_unreceived < xings.size() && xings[next_unreceived].received)
        next_unreceived++;
      while (alloc_next < next_unreceived) begin
        if (xings[alloc_next].lane >= 0)
          allocation_check(alloc_next);
        alloc_next++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Allocator checks
    // ------------------------------------------------------------------------

    // The slot of crossing n-64 is surely free once its lane writer has moved
    // on to a later packet, or once its last word has left when every
    // partition had rows to read. A release without data has no other bound
    // at the pins.
    function bit lost_possible(int n);
      int  older    = n - RING_SLOTS;
      real released = NEVER;
      bit  all_read = 1'b1;
      if (older < 0)
        return 1'b0;
      for (int m = older + 1; m < n; m++)
        if (xings[m].received && xings[m].lane == xings[older].lane) begin
          released = xings[m].word0_time;
          break;
        end
      for (int p = 0; p < NUM_PARTS; p++)
        if (expect_a[older].kept[p] == 0)
          all_read = 1'b0;
      if (!xings[older].truncated && all_read && xings[older].last_time < released)
        released = xings[older].last_time;
      return !(released + 16.0 * period_ns < xings[n].capture_time);
    endfunction

    function void allocation_check(int n);
      int    lane = xings[n].lane;
      int    backlog_min [NUM_LANES];
      int    backlog_max [NUM_LANES];
      real   early;
      real   late;
      int    rule;
      real   latency;
      string text = "";

      // The allocator samples the backlogs at a fixed cycle after capture, no
      // earlier than cycle 4 when the counts leave the partitions and no later
      // than the shortest latency seen. A word leaves the backlog when it is
      // loaded into the lane output register, one cycle before it is sampled
      // at the pins, and 2 cycles of slack are allowed either way.
      latency = (xings[n].word0_time - xings[n].capture_time) / period_ns;
      early   = xings[n].capture_time + 2.0 * period_ns;
      late    = xings[n].capture_time + ((latency < min_latency_cycles) ? latency : min_latency_cycles) * period_ns
                + 2.0 * period_ns;
      for (int k = 0; k < NUM_LANES; k++) begin
        backlog_min[k] = assigned[k] - sent_before(k, late);
        backlog_max[k] = assigned[k] - sent_before(k, early);
        if (backlog_min[k] < 0)
          backlog_min[k] = 0;
        text = {text, $sformatf(" %0d:%0d..%0d", k, backlog_min[k], backlog_max[k])};
      end

      if (!lane_allowed(lane, backlog_min, backlog_max))
        fail($sformatf("crossing %0d went to lane %0d against the backlogs%s", n, lane, text));

      rule = truncation_rule(backlog_min[lane], backlog_max[lane], lost_possible(n));
      if (rule > 0 && !xings[n].truncated)
        fail($sformatf("crossing %0d on lane %0d not truncated at backlog %0d..%0d",
                       n, lane, backlog_min[lane], backlog_max[lane]));
      if (rule < 0 && xings[n].truncated)
        fail($sformatf("crossing %0d on lane %0d truncated at backlog %0d..%0d with its ring slot free",
                       n, lane, backlog_min[lane], backlog_max[lane]));
      if (rule == 0)
        total_unjudged++;

      // Once a crossing used the new mask word, no later one uses the old
      if (xings[n].ambiguous && xings[n].mask_match == 2'b10)
        mask_switched = xings[n].mask_write;
      if (xings[n].ambiguous && xings[n].mask_match == 2'b01 && mask_switched == xings[n].mask_write)
        fail($sformatf("crossing %0d used the old mask word after an earlier crossing used the new one", n));

      // Latency bound on a lane with no backlog
      if (backlog_max[lane] <= 0) begin
        if (latency > worst_idle_latency_cycles)
          worst_idle_latency_cycles = latency;
        if (latency > LATENCY_LIMIT_CYCLES)
          fail($sformatf("crossing %0d on idle lane %0d: latency %0.2f cycles above %0d",
                         n, lane, latency, LATENCY_LIMIT_CYCLES));
      end

      assigned[lane] += xings[n].length;
    endfunction

    // ------------------------------------------------------------------------
    // Reset epochs
    // ------------------------------------------------------------------------

    function void reset_counter_bases(real t);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        counter_base[i]    = 0;
        counter_base_lo[i] = t;
        counter_base_hi[i] = t;
      end
    endfunction

    function void core_reset_assert();
      int dropped = 0;
      core_reset_active = 1'b1;
      powered_up        = 1'b1;
      reset_assert_time = now();
      epoch++;
      check_backlog_reads();
      for (int i = next_unreceived; i < xings.size(); i++)
        if (xings[i].captured && !xings[i].received)
          dropped++;
      if (xings.size() > 0)
        note($sformatf("rst_n asserted: %0d crossings in this epoch, %0d packets cut or not sent",
                       xings.size(), dropped));
      xings.delete();
      expect_a.delete();
      expect_b.delete();
      pending_eval.delete();
      backlog_reads.delete();
      next_unreceived  = 0;
      alloc_next       = 0;
      for (int k = 0; k < NUM_LANES; k++) begin
        assigned[k]       = 0;
        lane_in_packet[k] = 1'b0;
        lane_last_xing[k] = -1;
        lane_times[k].delete();
        lane_words[k].delete();
      end
      for (int p = 0; p < NUM_PARTS; p++)
        fe_index[p] = 0;
      mask_current    = '0;
      mask_prev       = '0;
      mask_next       = '0;
      mask_busy        = 1'b0;
      mask_write_setup = -1.0;
      mask_busy_until  = -1.0;
    endfunction

    function void core_reset_release();
      core_release_time = now();
      reset_counter_bases(now());
      core_reset_active = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    // Bounds of a counter read, from events that surely or possibly fell between write and read
    function void counter_bounds(int index, real r_setup, real r_ready, output int lo, output int hi);
      longint low  = counter_base[index];
      longint high = counter_base[index];
      real    first;
      real    last;
      int     amount_lo;
      int     amount_hi;
      int     part;
      for (int n = 0; n < xings.size(); n++) begin
        if (!xings[n].captured)
          continue;
        first     = xings[n].capture_time + period_ns;
        last      = xings[n].received ? xings[n].word0_time : NEVER;
        amount_lo = 0;
        amount_hi = 0;
        case (index)
          COUNTER_PACKETS: begin
            amount_lo = 1;
            amount_hi = 1;
          end
          COUNTER_TRUNCATED: begin
            amount_lo = xings[n].received ? int'(xings[n].truncated) : 0;
            amount_hi = xings[n].received ? int'(xings[n].truncated) : 1;
          end
          COUNTER_LOST: ;
          default: begin
            part      = index - COUNTER_OVERFLOW;
            last      = xings[n].capture_time + 12.0 * period_ns;
            amount_lo = xings[n].evaluated ? int'(xings[n].overflow_lo[part]) : 0;
            amount_hi = xings[n].evaluated ? int'(xings[n].overflow_hi[part]) : STRIPS_PER_PART;
          end
        endcase
        if (first >= counter_base_hi[index] && last < r_setup)
          low += amount_lo;
        if (last > counter_base_lo[index] && first < r_ready)
          high += amount_hi;
      end
      lo = saturate16(low);
      hi = saturate16(high);
    endfunction

    function void set_counter(int index, int value, real t_setup, real t_ready);
      counter_base[index]    = value & 16'hFFFF;
      counter_base_lo[index] = t_setup;
      counter_base_hi[index] = t_ready;
    endfunction

    // Value the model holds for a register with no write in flight
    function logic [31:0] model_value(logic [11:0] addr);
      int kind;
      int index;
      int lo;
      int hi;
      decode(addr, kind, index);
      if (kind == KIND_MASK)
        return mask_word(mask_current, index / 8, index % 8);
      if (kind == KIND_COUNTER) begin
        counter_bounds(index, now(), now(), lo, hi);
        return 32'(lo);
      end
      return ID_VALUE;
    endfunction

    function void model_resolve(logic [11:0] addr, logic [31:0] value);
      int kind;
      int index;
      decode(addr, kind, index);
      if (kind == KIND_MASK) begin
        mask_current = set_mask_word(mask_current, index / 8, index % 8, value);
        mask_prev    = mask_current;
        mask_next    = mask_current;
      end
      if (kind == KIND_COUNTER)
        set_counter(index, int'(value), now(), now());
    endfunction

    // A crossing captured between the setup phase and pready of a mask write
    // may use either word, one captured later must use the new one
    function int write_begin(logic [11:0] addr, logic [31:0] data);
      int kind;
      int index;
      decode(addr, kind, index);
      if (kind == KIND_MASK) begin
        mask_prev        = mask_current;
        mask_next        = set_mask_word(mask_current, index / 8, index % 8, data);
        mask_busy        = 1'b1;
        mask_write_setup = now();
        mask_busy_until  = NEVER;
        mask_writes++;
      end
      return epoch;
    endfunction

    function void write_end(logic [11:0] addr, logic [31:0] data, int start_epoch, logic [31:0] rdata,
                            bit slverr, bit completed, real t_setup, real t_ready, bit check);
      int kind;
      int index;
      bit applied;
      decode(addr, kind, index);
      applied = completed && !slverr && epoch == start_epoch && !core_reset_active;
      if (completed && check && slverr != (kind == KIND_NONE || kind == KIND_ID || kind == KIND_BACKLOG))
        fail($sformatf("write of %h to %h: pslverr %0d", data, addr, slverr));
      if (completed && rdata !== '0)
        fail($sformatf("write to %h ended with prdata %h", addr, rdata));
      if (applied && kind == KIND_COUNTER)
        set_counter(index, int'(data[15:0]), t_setup, t_ready);
      if (kind == KIND_MASK) begin
        if (epoch != start_epoch) begin
          mask_write_setup = -1.0;
          mask_busy_until  = -1.0;
        end else begin
          if (applied)
            mask_current = mask_next;
          else
            mask_next = mask_prev;
          mask_busy_until = completed ? t_ready : now();
        end
        mask_busy = 1'b0;
      end
    endfunction

    function void read_end(logic [11:0] addr, logic [31:0] value, bit slverr, bit completed,
                           real t_setup, real t_ready, bit check);
      int            kind;
      int            index;
      int            lo;
      int            hi;
      logic [31:0]   expected;
      backlog_read_t entry;
      decode(addr, kind, index);
      if (!completed || !check)
        return;
      if (slverr != (kind == KIND_NONE)) begin
        fail($sformatf("read of %h: pslverr %0d", addr, slverr));
        return;
      end
      if (slverr) begin
        if (value !== '0)
          fail($sformatf("read of %h ended with pslverr and prdata %h", addr, value));
        return;
      end
      case (kind)
        KIND_ID:
          if (value !== ID_VALUE)
            fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
        KIND_COUNTER: begin
          counter_bounds(index, t_setup, t_ready, lo, hi);
          if (verbose)
            note($sformatf("counter at %h reads %0d, model %0d..%0d", addr, value, lo, hi));
          if (value > 32'(hi) || value < 32'(lo))
            fail($sformatf("counter at %h reads %0d, expected %0d..%0d", addr, value, lo, hi));
        end
        KIND_BACKLOG: begin
          if (value > 32'd255)
            fail($sformatf("BACKLOG[%0d] reads %0d", index, value));
          entry.lane    = index;
          entry.value   = int'(value);
          entry.t_setup = t_setup;
          entry.t_ready = t_ready;
          backlog_reads.push_back(entry);
        end
        KIND_MASK: begin
          expected = mask_word(mask_current, index / 8, index % 8);
          if (value !== expected)
            fail($sformatf("MASK[%0d][%0d] reads %h, expected %h", index / 8, index % 8, value, expected));
        end
        default: ;
      endcase
    endfunction

    // Backlog reads are judged once every crossing allocated before them has left
    function void check_backlog_reads();
      int            lo;
      int            hi;
      bit            known;
      backlog_read_t entry;
      foreach (backlog_reads[i]) begin
        entry = backlog_reads[i];
        known = 1'b1;
        lo    = 0;
        hi    = 0;
        for (int n = 0; n < xings.size(); n++) begin
          if (!xings[n].captured || xings[n].capture_time + period_ns >= entry.t_ready)
            continue;
          if (!xings[n].received) begin
            known = 1'b0;
            break;
          end
          if (xings[n].lane != entry.lane)
            continue;
          if (xings[n].word0_time < entry.t_setup)
            lo += xings[n].length;
          hi += xings[n].length;
        end
        if (!known)
          continue;
        lo -= sent_before(entry.lane, entry.t_ready + 8.0 * period_ns);
        hi -= sent_before(entry.lane, entry.t_setup - 4.0 * period_ns);
        if (lo < 0)
          lo = 0;
        backlog_reads_checked++;
        if (entry.value < lo || entry.value > hi)
          fail($sformatf("BACKLOG[%0d] read at %0.1f ns gave %0d, expected %0d..%0d",
                         entry.lane, entry.t_setup, entry.value, lo, hi));
      end
      backlog_reads.delete();
    endfunction

    // Crossings generated so far that still wait for a packet
    function int missing(int last);
      return (last < 0 || next_unreceived > last) ? 0 : last - next_unreceived + 1;
    endfunction

    function int truncated_between(int first, int last);
      int count = 0;
      for (int n = first; n <= last && n < xings.size(); n++)
        if (xings[n].received && xings[n].truncated)
          count++;
      return count;
    endfunction

  endclass

endpackage
