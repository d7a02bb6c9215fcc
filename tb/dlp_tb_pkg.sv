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

  // Reset values after rst_n, from the register table of Rolleston-DLP
  // Interface, section 7.1. Every expectation of a reset value reads them here.
  typedef struct packed {
    logic [11:0] first;
    logic [7:0]  count;
    logic [31:0] value;
  } reset_row_t;

  localparam int         RESET_ROWS = 8;
  localparam reset_row_t RESET_VALUES [RESET_ROWS] = '{
    '{ADDR_ID,          1,  32'h444C_5001},
    '{ADDR_PACKETS,     1,  32'h0000_0000},
    '{ADDR_TRUNCATED,   1,  32'h0000_0000},
    '{ADDR_LOST,        1,  32'h0000_0000},
    '{ADDR_LANE_ENABLE, 1,  32'h0000_00FF},
    '{ADDR_OVERFLOW,    4,  32'h0000_0000},
    '{ADDR_BACKLOG,     8,  32'h0000_0000},
    '{ADDR_MASK,        32, 32'h0000_0000}
  };

  localparam int KIND_NONE    = 0;
  localparam int KIND_ID      = 1;
  localparam int KIND_COUNTER = 2;
  localparam int KIND_BACKLOG = 3;
  localparam int KIND_MASK    = 4;
  localparam int KIND_LANES   = 5;

  localparam int COUNTER_PACKETS   = 0;
  localparam int COUNTER_TRUNCATED = 1;
  localparam int COUNTER_LOST      = 2;
  localparam int COUNTER_OVERFLOW  = 3;
  localparam int NUM_COUNTERS      = 7;

  localparam int  LATENCY_LIMIT_CYCLES = 40;
  localparam real NEVER                = 1.0e12;

  // Highest lane backlog in words. A full packet of 66 words can meet a
  // backlog of 127, and with one lane in service the truncated packets that
  // follow add two words each until the first word of the earliest full
  // packet leaves, about 30 cycles after its capture.
  localparam int  BACKLOG_BOUND        = 205;

  // Background traffic
  localparam int BG_ZERO     = 0;
  localparam int BG_RANDOM   = 1;
  localparam int BG_LIGHT    = 2;
  localparam int BG_WORKLOAD = 3;
  localparam int BG_SKEWED   = 4;
  localparam int BG_FOCUS    = 5;
  localparam int BG_TOTAL    = 6;
  localparam int BG_ROTATED  = 7;

  function automatic logic [11:0] mask_address(int part, int word);
    return ADDR_MASK + 12'(32 * part + 4 * word);
  endfunction

  // Reset value of a mapped register, 0 for an address that ends with pslverr
  function automatic logic [31:0] reset_value(logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return '0;
    for (int row = 0; row < RESET_ROWS; row++)
      if (addr >= RESET_VALUES[row].first && int'(addr) < int'(RESET_VALUES[row].first) + 4 * RESET_VALUES[row].count)
        return RESET_VALUES[row].value;
    return '0;
  endfunction

  function automatic logic [7:0] lane_enable_reset();
    return reset_value(ADDR_LANE_ENABLE) & 32'hFF;
  endfunction

  function automatic logic [11:0] counter_address(int index);
    case (index)
      COUNTER_PACKETS:   return ADDR_PACKETS;
      COUNTER_TRUNCATED: return ADDR_TRUNCATED;
      COUNTER_LOST:      return ADDR_LOST;
      default:           return ADDR_OVERFLOW + 12'(4 * (index - COUNTER_OVERFLOW));
    endcase
  endfunction

  function automatic void decode(input logic [11:0] addr, output int kind, output int index);
    kind  = KIND_NONE;
    index = 0;
    if (addr[1:0] != 2'b00)
      return;
    if (addr == ADDR_ID) begin
      kind  = KIND_ID;
    end else if (addr == ADDR_LANE_ENABLE) begin
      kind  = KIND_LANES;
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
    bit              hold_unbounded;
    bit              received;
    int              lane;
    bit              truncated;
    int              length;
    real             word0_time;
    real             last_time;
    bit              idle_lane;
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

  typedef struct {
    int         id;
    real        t_setup;
    real        t_ready;
    logic [7:0] old_enable;
    logic [7:0] new_enable;
  } lane_write_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class dlp_scoreboard;

    real period_ns      = 6.667;
    real pclk_period_ns = 19.9;
    bit  verbose        = 1'b0;
    int  errors         = 0;
    bit  finishing      = 1'b0;

    // In test mode the crossings, lanes and forwarded clocks are not judged
    // here. The test of that mode checks the ports on its own.
    bit  test_mode      = 1'b0;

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
    bit    lane_gap            [NUM_LANES];
    bit    lane_idle_data_seen [NUM_LANES];
    int    lane_expected       [NUM_LANES];
    real   lane_word0          [NUM_LANES];
    int    lane_last_xing      [NUM_LANES];

    // Totals
    int  total_crossings           = 0;
    int  total_packets             = 0;
    int  total_truncated           = 0;
    int  judged_at_limit [3]       = '{0, 0, 0};
    real worst_latency_cycles      = 0.0;
    real worst_idle_latency_cycles = 0.0;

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
    int      mask_split_old   = 0;
    int      mask_split_new   = 0;
    int      counter_base    [NUM_COUNTERS];
    real     counter_base_lo [NUM_COUNTERS];
    real     counter_base_hi [NUM_COUNTERS];

    backlog_read_t backlog_reads [$];
    int            backlog_reads_checked = 0;
    int            backlog_read_largest  = 0;

    // Crossings whose packet stopped with lane_valid low before its last word
    int dry_xings [$];

    // With lanes out of service the ring slot hold has no bound, and a hold
    // past the deadline loses the crossing that comes round to the slot. A
    // test that takes lanes out of service on purpose sets holds_unbounded
    // while it captures the crossings concerned.
    bit holds_unbounded = 1'b0;
    int lost_crossings  = 0;

    // Lane enables of this reset epoch, with the window of each write
    logic [7:0]        lanes_current       = lane_enable_reset();
    lane_write_t       lane_writes [$];
    int                lane_write_count    = 0;
    int                lane_write_switched = -1;
    writer_queue_bound queues [NUM_LANES];

    // Lane outcomes
    int lanes_split_old     = 0;
    int lanes_split_new     = 0;
    int near_full_truncated = 0;
    int near_full_passed    = 0;
    int near_full_sure      = 0;
    int queue_entries_max   = 0;
    int disabled_packets    = 0;

    // Traffic
    int      bg_mode    = BG_ZERO;
    strips_t bg_clear   = '0;
    int      bg_permille [$];
    int      focus_part = 0;
    int      focus_word = 0;
    int      bg_total   = 14;

    function new();
      for (int k = 0; k < NUM_LANES; k++) begin
        assigned[k]            = 0;
        lane_in_packet[k]      = 1'b0;
        lane_gap[k]            = 1'b0;
        lane_idle_data_seen[k] = 1'b0;
        lane_expected[k]       = 0;
        lane_word0[k]          = 0.0;
        lane_last_xing[k]      = -1;
        lane_change[k]         = -1.0e6;
        lane_clk_rise[k]       = -1.0e6;
        queues[k]              = new(period_ns);
      end
      for (int p = 0; p < NUM_PARTS; p++) begin
        fe_index[p]    = 0;
        fe_clk_rise[p] = -1.0e6;
      end
      reset_counter_bases(0.0);
      mask_current = reset_masks();
      mask_prev    = mask_current;
      mask_next    = mask_current;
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
      $display("SUMMARY test=%s seed=%0d crossings=%0d packets=%0d truncated=%0d worst_latency_cycles=%0.2f idle_worst_latency_cycles=%0.2f allocations_at_127_128_129=%0d,%0d,%0d backlog_reads=%0d",
               test_name, seed, total_crossings, total_packets, total_truncated, worst_latency_cycles,
               worst_idle_latency_cycles, judged_at_limit[0], judged_at_limit[1], judged_at_limit[2],
               backlog_reads_checked);
      $display("LANES test=%s lane_enable_writes=%0d split_old_new=%0d,%0d near_full_truncated=%0d near_full_passed_over=%0d near_full_sure=%0d queue_entries_max=%0d packets_on_disabled_lanes=%0d",
               test_name, lane_write_count, lanes_split_old, lanes_split_new, near_full_truncated,
               near_full_passed, near_full_sure, queue_entries_max, disabled_packets);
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

    // 14 clusters with 12 to 14 in partition hot and the rest spread over
    // the others
    function void hot_split(int hot, output int counts [NUM_PARTS]);
      int p;
      for (int i = 0; i < NUM_PARTS; i++)
        counts[i] = 0;
      counts[hot] = $urandom_range(14, 12);
      for (int c = counts[hot]; c < 14; c++) begin
        do
          p = $urandom_range(NUM_PARTS - 1, 0);
        while (p == hot);
        counts[p]++;
      end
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
        BG_FOCUS:
          return focus_hits();
        BG_TOTAL: begin
          random_split(bg_total, 16, counts);
          return clustered_hits(counts);
        end
        BG_ROTATED: begin
          hot_split((xings.size() / 16) % NUM_PARTS, counts);
          return clustered_hits(counts);
        end
        default:
          return '0;
      endcase
    endfunction

    // Runs of 1 to 3 strips filling the mask word focus_word of focus_part,
    // over 2 permille elsewhere
    function strips_t focus_hits();
      strips_t hits = random_hits(2);
      int      base = focus_part * STRIPS_PER_PART + 32 * focus_word;
      int      strip;
      int      length;
      hits[base +: 32] = '0;
      strip = $urandom_range(1, 0);
      while (strip < 32) begin
        length = $urandom_range(3, 1);
        for (int s = strip; s < strip + length && s < 32; s++)
          hits[base + s] = 1'b1;
        strip += length + $urandom_range(3, 1);
      end
      return hits;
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
      record.hits           = '0;
      record.marked         = 1'b0;
      record.captured       = 1'b0;
      record.evaluated      = 1'b0;
      record.capture_time   = 0.0;
      record.ambiguous      = 1'b0;
      record.mask_write     = 0;
      record.mask_match     = 2'b00;
      record.overflow_lo    = '0;
      record.overflow_hi    = '0;
      record.hold_unbounded = 1'b0;
      record.received       = 1'b0;
      record.lane           = -1;
      record.truncated      = 1'b0;
      record.length         = 0;
      record.word0_time     = 0.0;
      record.last_time      = 0.0;
      record.idle_lane      = 1'b0;
      return record;
    endfunction

    function void fe_edge_zero();
      crossing_t record;
      plan_t     entry;
      int        index;
      if (test_mode)
        return;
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
      record.hold_unbounded = holds_unbounded;
      xings.push_back(record);
    endfunction

    // Index of the crossing that partition p drives at this edge, or -1
    function int fe_edge(int part);
      if (core_reset_active || test_mode)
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

      if (test_mode)
        return;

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
      if (core_reset_active || test_mode)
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
      if (!core_reset_active && !test_mode && now() - core_release_time > 2.0 * period_ns &&
          now() - lane_clk_rise[lane] < 0.5)
        fail($sformatf("lane %0d outputs changed %0.3f ns after a lane_clk rising edge",
                       lane, now() - lane_clk_rise[lane]));
    endfunction

    function void lane_clk_edge(int lane);
      if (test_mode)
        return;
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
      if (core_reset_active || finishing || test_mode)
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
      // assertions, so that a build without assertions still checks. The
      // packet stays open across the gap and takes its remaining words when
      // lane_valid returns, so that one gap gives one failure and the lane's
      // later packets are still judged.
      if (valid !== 1'b1) begin
        if (!lane_gap[lane]) begin
          fail($sformatf("lane %0d: lane_valid dropped after word %0d of a %0d-word packet",
                         lane, lane_words[lane].size(), lane_expected[lane]));
          dry_xings.push_back(crossing_of(int'(lane_words[lane][0][13:7])));
        end
        lane_gap[lane] = 1'b1;
        return;
      end
      lane_gap[lane] = 1'b0;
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

    function bit lost_possible(int n);
      return n >= dlp_pkg::RING_SLOTS && xings[n - dlp_pkg::RING_SLOTS].hold_unbounded;
    endfunction

    // Oldest crossing still waiting for a packet with this number, or -1
    function int crossing_of(int xing_field);
      for (int i = next_unreceived; i < xings.size(); i++)
        if (xings[i].captured && !xings[i].received && (i % XING_MODULUS) == xing_field)
          return i;
      return -1;
    endfunction

    function void packet_done(int lane, word_t words[$], real word0_time, real last_time);
      int    xing_field = int'(words[0][13:7]);
      bit    truncated  = words[0][14];
      int    n          = crossing_of(xing_field);
      word_t expect_first[$];
      word_t expect_second[$];
      real   latency;
      int    clusters;
      bit    split;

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
      split = !words_equal(expect_first, expect_second);
      if (xings[n].mask_match == 2'b00)
        fail($sformatf("lane %0d crossing %0d (%0d words, truncated %0d) differs from the model\n  seen    %s\n  expected%s%s",
                       lane, n, words.size(), truncated, words_text(words), words_text(expect_first),
                       split ? $sformatf("\n  or new  %s", words_text(expect_second)) : ""));

      // Crossings split by a mask write
      if (split && xings[n].mask_match == 2'b01)
        mask_split_old++;
      if (split && xings[n].mask_match == 2'b10)
        mask_split_new++;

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
      if (!lanes_current[lane])
        disabled_packets++;
      if (latency > worst_latency_cycles)
        worst_latency_cycles = latency;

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

    // The allocator samples the backlogs in cycle 6 of the crossing. A
    // backlog falls one clk_core edge after its word is sampled at the lane
    // pins, and lane words are sampled at odd cycles of a crossing, so the
    // backlog of cycle 6 has lost every word sampled before the start of
    // cycle 6.
    //
    // Lanes out of service and nearly full writer queues take the effective
    // values 0xFF and 0xFE. The enables are those of the LANE_ENABLE write in
    // force, or either value for a crossing that meets the write's access.
    // The near-full flag is judged from the bounds of the writer queue model,
    // and left open where the bounds straddle seven entries.
    function void allocation_check(int n);
      int         lane      = xings[n].lane;
      bit         truncated = xings[n].truncated;
      int         backlog [NUM_LANES];
      int         entries_low [NUM_LANES];
      int         entries_high [NUM_LANES];
      int         value [NUM_LANES];
      int         least = 0;
      int         write_id;
      int         chosen_value;
      logic [7:0] enable_old;
      logic [7:0] enable_new;
      logic [7:0] full_possible;
      logic [7:0] clear_possible;
      bit         old_fits;
      bit         new_fits;
      int         kept [NUM_PARTS];
      real        sample;
      real        latency;
      string      text = "";

      latency = (xings[n].word0_time - xings[n].capture_time) / period_ns;
      sample  = xings[n].capture_time + 6.0 * period_ns;
      lane_enables(xings[n].capture_time, enable_old, enable_new, write_id);
      for (int k = 0; k < NUM_LANES; k++) begin
        backlog[k] = assigned[k] - sent_before(k, sample - 0.25 * period_ns);
        queues[k].flag_entries(n, sample, entries_low[k], entries_high[k]);
        full_possible[k]  = entries_high[k] >= NEAR_FULL_ENTRIES;
        clear_possible[k] = entries_low[k] < NEAR_FULL_ENTRIES;
        value[k] = effective_value(backlog[k], enable_old[k], !clear_possible[k]);
        if (value[k] < value[least])
          least = k;
        text = {text, $sformatf(" %0d:%0d", k, backlog[k])};
        if (!enable_old[k] || !enable_new[k])
          text = {text, enable_old[k] == enable_new[k] ? "(off)" : "(switched)"};
        else if (full_possible[k])
          text = {text, clear_possible[k] ? $sformatf("(queue %0d..%0d)", entries_low[k], entries_high[k]) : "(near full)"};
        if (entries_low[k] > queue_entries_max)
          queue_entries_max = entries_low[k];
        if (entries_low[k] > QUEUE_DEPTH)
          fail($sformatf("writer queue of lane %0d held at least %0d entries at crossing %0d, more than its %0d",
                         k, entries_low[k], n, QUEUE_DEPTH));
        if (!clear_possible[k] && enable_old[k] && enable_new[k])
          near_full_sure++;
      end

      // Every value known: the rule gives one lane and one outcome
      if (enable_old == enable_new && full_possible == ~clear_possible) begin
        if (lane != least && !enable_old[lane])
          fail($sformatf("crossing %0d went to lane %0d, which is out of service (LANE_ENABLE %h), backlogs%s",
                         n, lane, enable_old, text));
        else if (lane != least)
          fail($sformatf("crossing %0d went to lane %0d, expected lane %0d of least backlog, backlogs%s",
                         n, lane, least, text));
        else if (value[lane] == VALUE_NEAR_FULL && !truncated)
          fail($sformatf("crossing %0d on lane %0d not truncated, though its writer queue held at least %0d entries",
                         n, lane, entries_low[lane]));
        else if (value[lane] >= BACKLOG_LIMIT && !truncated)
          fail($sformatf("crossing %0d on lane %0d not truncated at backlog %0d", n, lane, backlog[lane]));
        else if (value[lane] < BACKLOG_LIMIT && truncated && lost_possible(n))
          lost_crossings++;
        else if (value[lane] < BACKLOG_LIMIT && truncated)
          fail($sformatf("crossing %0d on lane %0d truncated at backlog %0d, which only a lost crossing allows",
                         n, lane, backlog[lane]));
      end else begin
        old_fits = choice_allowed(lane, truncated, backlog, enable_old, full_possible, clear_possible) ||
                   (truncated && lost_possible(n) &&
                    choice_allowed(lane, 1'b0, backlog, enable_old, full_possible, clear_possible));
        new_fits = choice_allowed(lane, truncated, backlog, enable_new, full_possible, clear_possible) ||
                   (truncated && lost_possible(n) &&
                    choice_allowed(lane, 1'b0, backlog, enable_new, full_possible, clear_possible));
        if (!old_fits && !new_fits)
          fail($sformatf("crossing %0d on lane %0d (truncated %0d) fits no allowed choice, LANE_ENABLE %h%s, backlogs%s",
                         n, lane, truncated, enable_old,
                         (enable_new != enable_old) ? $sformatf(" or %h", enable_new) : "", text));

        // Once a crossing used the new enables, no later one uses the old
        if (old_fits && !new_fits) begin
          lanes_split_old++;
          if (lane_write_switched == write_id)
            fail($sformatf("crossing %0d used the old LANE_ENABLE after an earlier crossing used the new one", n));
        end
        if (new_fits && !old_fits) begin
          lanes_split_new++;
          lane_write_switched = write_id;
        end
      end

      // Outcomes that only a nearly full queue explains
      chosen_value = (truncated && backlog[lane] < BACKLOG_LIMIT && !lost_possible(n)) ? VALUE_NEAR_FULL : backlog[lane];
      if (truncated && backlog[lane] < BACKLOG_LIMIT && !lost_possible(n))
        near_full_truncated++;
      for (int k = 0; k < NUM_LANES; k++)
        if (k != lane && enable_old[k] && enable_new[k] &&
            (backlog[k] < chosen_value || (backlog[k] == chosen_value && k < lane))) begin
          near_full_passed++;
          break;
        end

      if (backlog[lane] >= BACKLOG_LIMIT - 1 && backlog[lane] <= BACKLOG_LIMIT + 1)
        judged_at_limit[backlog[lane] - BACKLOG_LIMIT + 1]++;

      // Once a crossing used the new mask word, no later one uses the old
      if (xings[n].ambiguous && xings[n].mask_match == 2'b10)
        mask_switched = xings[n].mask_write;
      if (xings[n].ambiguous && xings[n].mask_match == 2'b01 && mask_switched == xings[n].mask_write)
        fail($sformatf("crossing %0d used the old mask word after an earlier crossing used the new one", n));

      // Latency bound on a lane with no backlog
      if (backlog[lane] <= 0) begin
        xings[n].idle_lane = 1'b1;
        if (latency > worst_idle_latency_cycles)
          worst_idle_latency_cycles = latency;
        if (latency > LATENCY_LIMIT_CYCLES)
          fail($sformatf("crossing %0d on idle lane %0d: latency %0.2f cycles above %0d",
                         n, lane, latency, LATENCY_LIMIT_CYCLES));
      end

      assigned[lane] += xings[n].length;
      kept = xings[n].mask_match[0] ? expect_a[n].kept : expect_b[n].kept;
      queues[lane].add(n, xings[n].capture_time, xings[n].length, kept, xings[n].word0_time);
    endfunction

    // Enables for a crossing captured at capture_time. A crossing whose
    // counts reach the allocator in cycle 5 after pready rose takes the new
    // value, one whose sample comes before the setup phase the old one, and
    // one between them either. pready rose a pclk cycle before t_ready, and
    // the counts are taken a cycle early. Writes are a pclk cycle apart, so a
    // crossing meets one at most.
    function void lane_enables(real capture_time, output logic [7:0] enable_old, output logic [7:0] enable_new,
                               output int write_id);
      enable_old = lane_enable_reset();
      enable_new = lane_enable_reset();
      write_id   = -1;
      foreach (lane_writes[i]) begin
        if (capture_time + 4.0 * period_ns >= lane_writes[i].t_ready - pclk_period_ns) begin
          enable_old = lane_writes[i].new_enable;
          enable_new = lane_writes[i].new_enable;
        end else begin
          if (capture_time + 6.0 * period_ns >= lane_writes[i].t_setup) begin
            enable_new = lane_writes[i].new_enable;
            write_id   = lane_writes[i].id;
          end
          break;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset epochs
    // ------------------------------------------------------------------------

    function void reset_counter_bases(real t);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        counter_base[i]    = int'(reset_value(counter_address(i)));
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
        lane_gap[k]       = 1'b0;
        lane_last_xing[k] = -1;
        lane_times[k].delete();
        lane_words[k].delete();
      end
      for (int p = 0; p < NUM_PARTS; p++)
        fe_index[p] = 0;
      mask_current    = reset_masks();
      mask_prev       = mask_current;
      mask_next       = mask_current;
      mask_busy        = 1'b0;
      mask_write_setup = -1.0;
      mask_busy_until  = -1.0;
      lanes_current    = lane_enable_reset();
      lane_writes.delete();
      for (int k = 0; k < NUM_LANES; k++)
        queues[k].clear();
    endfunction

    function strips_t reset_masks();
      strips_t masks = '0;
      for (int p = 0; p < NUM_PARTS; p++)
        for (int w = 0; w < 8; w++)
          masks = set_mask_word(masks, p, w, reset_value(mask_address(p, w)));
      return masks;
    endfunction

    function void core_reset_release();
      core_release_time = now();
      for (int k = 0; k < NUM_LANES; k++)
        queues[k].period_ns = period_ns;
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
          COUNTER_LOST:
            amount_hi = int'(lost_possible(n));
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
      if (kind == KIND_LANES)
        return lane_enable_word(lanes_current);
      if (kind == KIND_COUNTER) begin
        counter_bounds(index, now(), now(), lo, hi);
        return 32'(lo);
      end
      return reset_value(ADDR_ID);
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
      if (kind == KIND_LANES)
        lanes_current = value[7:0];
    endfunction

    // A crossing captured between the setup phase and pready of a mask write
    // may use either word, one captured later must use the new one
    function int write_begin(logic [11:0] addr, logic [31:0] data);
      int          kind;
      int          index;
      lane_write_t entry;
      decode(addr, kind, index);
      if (kind == KIND_MASK) begin
        mask_prev        = mask_current;
        mask_next        = set_mask_word(mask_current, index / 8, index % 8, data);
        mask_busy        = 1'b1;
        mask_write_setup = now();
        mask_busy_until  = NEVER;
        mask_writes++;
      end
      if (kind == KIND_LANES) begin
        entry.id         = lane_write_count;
        entry.t_setup    = now();
        entry.t_ready    = NEVER;
        entry.old_enable = lanes_current;
        entry.new_enable = lane_enable_after(lanes_current, data);
        lane_writes.push_back(entry);
        lane_write_count++;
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
      if (completed && check && slverr != (kind == KIND_NONE || kind == KIND_ID || kind == KIND_BACKLOG ||
                                           (kind == KIND_LANES && lane_enable_refused(data))))
        fail($sformatf("write of %h to %h: pslverr %0d", data, addr, slverr));

      // A refused write leaves the enables as they were. One cut by presetn
      // keeps its window open.
      if (kind == KIND_LANES && epoch == start_epoch && lane_writes.size() > 0) begin
        lane_writes[$].t_setup = t_setup;
        if (completed)
          lane_writes[$].t_ready = t_ready;
        if (applied)
          lanes_current = lane_writes[$].new_enable;
        else if (completed)
          lane_writes[$].new_enable = lane_writes[$].old_enable;
      end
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
          if (value !== reset_value(ADDR_ID))
            fail($sformatf("ID reads %h, expected %h", value, reset_value(ADDR_ID)));
        KIND_COUNTER: begin
          counter_bounds(index, t_setup, t_ready, lo, hi);
          if (verbose)
            note($sformatf("counter at %h reads %0d, model %0d..%0d", addr, value, lo, hi));
          if (value > 32'(hi) || value < 32'(lo))
            fail($sformatf("counter at %h reads %0d, expected %0d..%0d", addr, value, lo, hi));
        end
        KIND_BACKLOG: begin
          if (value > 32'(BACKLOG_BOUND))
            fail($sformatf("BACKLOG[%0d] reads %0d, above the bound of %0d words", index, value, BACKLOG_BOUND));
          if (int'(value) > backlog_read_largest)
            backlog_read_largest = int'(value);
          entry.lane    = index;
          entry.value   = int'(value);
          entry.t_setup = t_setup;
          entry.t_ready = t_ready;
          backlog_reads.push_back(entry);
        end
        KIND_LANES:
          if (value !== lane_enable_word(lanes_current))
            fail($sformatf("LANE_ENABLE reads %h, expected %h", value, lane_enable_word(lanes_current)));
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
