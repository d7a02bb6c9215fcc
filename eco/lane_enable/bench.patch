Release 1.3: lanes taken out of service (LANE_ENABLE), testbench and reference model.
Applied with patch -p1 to a copy of the sources after rtl.patch; tb/ and model/ stay release 1.2.

diff -ruN a/model/dlp_model.sv b/model/dlp_model.sv
--- a/model/dlp_model.sv
+++ b/model/dlp_model.sv
@@ -170,6 +170,249 @@
     return 0;
   endfunction
 
+  // ==========================================================================
+  // LANE_ENABLE register
+  // ==========================================================================
+
+  localparam logic [11:0] ADDR_LANE_ENABLE  = 12'h01C;
+  localparam logic [7:0]  LANE_ENABLE_RESET = 8'hFF;
+
+  // A write that would take every lane out of service ends with pslverr
+  function automatic bit lane_enable_refused(logic [31:0] wdata);
+    return wdata[7:0] == 8'd0;
+  endfunction
+
+  function automatic logic [7:0] lane_enable_after(logic [7:0] current, logic [31:0] wdata);
+    return lane_enable_refused(wdata) ? current : wdata[7:0];
+  endfunction
+
+  function automatic logic [31:0] lane_enable_word(logic [7:0] enable);
+    return {24'd0, enable};
+  endfunction
+
+  // ==========================================================================
+  // Allocator with lanes out of service and nearly full writer queues
+  // ==========================================================================
+
+  localparam int VALUE_DISABLED    = 255;
+  localparam int VALUE_NEAR_FULL   = 254;
+  localparam int QUEUE_DEPTH       = 8;
+  localparam int NEAR_FULL_ENTRIES = 7;
+
+  function automatic int effective_value(int backlog, bit enabled, bit near_full);
+    if (!enabled)
+      return VALUE_DISABLED;
+    if (near_full)
+      return VALUE_NEAR_FULL;
+    return backlog;
+  endfunction
+
+  // The near-full flag of lane k may be set where full_possible[k] and clear
+  // where clear_possible[k]. A choice is allowed when some value of the open
+  // flags makes the lane least, the lowest index winning a tie, and its
+  // effective value calls for the truncation seen.
+  function automatic bit choice_allowed(int lane, bit truncated, int backlog[NUM_LANES], logic [7:0] enable,
+                                        logic [7:0] full_possible, logic [7:0] clear_possible);
+    int low  [NUM_LANES];
+    int high [NUM_LANES];
+    int value_clear;
+    int value_full;
+    int options [$];
+    for (int k = 0; k < NUM_LANES; k++) begin
+      value_clear = effective_value(backlog[k], enable[k], !clear_possible[k]);
+      value_full  = effective_value(backlog[k], enable[k], full_possible[k]);
+      low[k]      = (value_clear < value_full) ? value_clear : value_full;
+      high[k]     = (value_clear < value_full) ? value_full : value_clear;
+    end
+    if (!enable[lane]) begin
+      options.push_back(VALUE_DISABLED);
+    end else begin
+      if (clear_possible[lane])
+        options.push_back(backlog[lane]);
+      if (full_possible[lane])
+        options.push_back(VALUE_NEAR_FULL);
+    end
+    foreach (options[i]) begin
+      if ((options[i] >= BACKLOG_LIMIT) != truncated)
+        continue;
+      low[lane]  = options[i];
+      high[lane] = options[i];
+      if (lane_allowed(lane, low, high))
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // ==========================================================================
+  // Writer queue of one lane, bounded from the lane pins
+  // ==========================================================================
+
+  // The queue is bounded, not followed cycle by cycle. An entry is in use
+  // from its push until the first cluster word of its packet is written, and
+  // that write waits on the read arbitration between the writers. An entry
+  // has surely left once word 0 of its packet was sampled at the lane pins.
+  // The earliest it can leave follows from these limits of the writer:
+  //   - one FIFO word a cycle, packets in assignment order, both header words
+  //     of a packet before its body, and no word before cycle 10
+  //   - word 0 of each packet written in cycle 11 of its crossing, ahead of
+  //     any body word, and word 1 of a two-word packet in cycle 12
+  //   - rows in order through four staging slots, each staged five cycles
+  //     after its read, a read issued only after the row four before it has
+  //     left its slot, and the first read of a packet in cycle 11 at the
+  //     earliest
+  // Times are the starts of the cycles in which words are written, and each
+  // limit is taken a cycle early.
+  class writer_queue_bound;
+
+    real period_ns;
+
+    // Packets that can still delay an entry, two-word packets included
+    int  packet_xing    [$];
+    real packet_capture [$];
+    int  packet_words   [$];
+
+    // Entries not yet known to have left
+    int  entry_xing     [$];
+    real entry_floor    [$];
+    real entry_port     [$];
+    int  entry_body     [$];
+    real entry_word0    [$];
+    real entry_earliest [$];
+
+    real chain_floor;
+    real port_free;
+    real row_last [4];
+    int  row_count;
+
+    function new(real period);
+      period_ns = period;
+      clear();
+    endfunction
+
+    function void clear();
+      packet_xing.delete();
+      packet_capture.delete();
+      packet_words.delete();
+      entry_xing.delete();
+      entry_floor.delete();
+      entry_port.delete();
+      entry_body.delete();
+      entry_word0.delete();
+      entry_earliest.delete();
+      chain_floor = -1.0e12;
+      port_free   = -1.0e12;
+      row_count   = 0;
+      for (int i = 0; i < 4; i++)
+        row_last[i] = -1.0e12;
+    endfunction
+
+    // Every packet of the lane, in crossing order
+    function void add(int xing, real capture_time, int words, int counts[NUM_PARTS], real word0_time);
+      real start;
+      real first;
+      real slot;
+      real earliest;
+      bit  first_row = 1'b1;
+      int  left;
+
+      packet_xing.push_back(xing);
+      packet_capture.push_back(capture_time);
+      packet_words.push_back(words);
+      start     = (capture_time + 10.0 * period_ns > port_free) ? capture_time + 10.0 * period_ns : port_free;
+      port_free = start + words * period_ns;
+      if (words > 2) begin
+
+        // Rows of partition 0 first, each in the slot of the row four before it
+        earliest = capture_time + 16.0 * period_ns;
+        for (int p = 0; p < NUM_PARTS; p++) begin
+          left = counts[p];
+          while (left > 0) begin
+            first = row_last[(row_count + 3) % 4] + period_ns;
+            slot  = row_last[row_count % 4] + 6.0 * period_ns;
+            if (slot > first)
+              first = slot;
+            if (first_row) begin
+              if (earliest > first)
+                first = earliest;
+              earliest  = first;
+              first_row = 1'b0;
+            end
+            row_last[row_count % 4] = first + (((left > 4) ? 4 : left) - 1) * period_ns;
+            left -= 4;
+            row_count++;
+          end
+        end
+        entry_xing.push_back(xing);
+        entry_floor.push_back(earliest);
+        entry_port.push_back(start + 2.0 * period_ns);
+        entry_body.push_back(words - 2);
+        entry_word0.push_back(word0_time);
+        entry_earliest.push_back(earliest);
+      end
+      settle();
+    endfunction
+
+    // Header words of later packets that surely went in before time t
+    function int headers_before(int xing, real t);
+      int count = 0;
+      foreach (packet_xing[i])
+        if (packet_xing[i] > xing) begin
+          if (packet_capture[i] + 12.0 * period_ns < t)
+            count++;
+          if (packet_words[i] == 2 && packet_capture[i] + 13.0 * period_ns < t)
+            count++;
+        end
+      return count;
+    endfunction
+
+    // Earliest first cluster word of each entry, bodies in order
+    function void settle();
+      real previous = chain_floor;
+      real t;
+      real port;
+      foreach (entry_xing[i]) begin
+        t = (entry_floor[i] > previous) ? entry_floor[i] : previous;
+        forever begin
+          port = entry_port[i] + headers_before(entry_xing[i], t) * period_ns;
+          if (port <= t)
+            break;
+          t = port;
+        end
+        entry_earliest[i] = t;
+        previous          = t + entry_body[i] * period_ns;
+      end
+    endfunction
+
+    // Entries that the flag sampled for crossing n can see, where sample is
+    // the allocator's sample of crossing n. The push of crossing n-1 may
+    // still be on its way, and the flag is a cycle older than the sample.
+    function void flag_entries(int n, real sample, output int low, output int high);
+      low  = 0;
+      high = 0;
+      while (entry_xing.size() > 0 && entry_earliest[0] < sample && entry_word0[0] < sample - 2.0 * period_ns) begin
+        chain_floor = entry_earliest[0] + entry_body[0] * period_ns;
+        void'(entry_xing.pop_front());
+        void'(entry_floor.pop_front());
+        void'(entry_port.pop_front());
+        void'(entry_body.pop_front());
+        void'(entry_word0.pop_front());
+        void'(entry_earliest.pop_front());
+      end
+      while (packet_xing.size() > 0 && (entry_xing.size() == 0 || packet_xing[0] < entry_xing[0])) begin
+        void'(packet_xing.pop_front());
+        void'(packet_capture.pop_front());
+        void'(packet_words.pop_front());
+      end
+      foreach (entry_xing[i]) begin
+        if (entry_xing[i] <= n - 2 && entry_earliest[i] >= sample)
+          low++;
+        if (entry_xing[i] < n && entry_word0[i] >= sample - 2.0 * period_ns)
+          high++;
+      end
+    endfunction
+
+  endclass
+
   function automatic int saturate16(longint value);
     return (value > 65535) ? 65535 : int'(value);
   endfunction
diff -ruN a/tb/dlp_tb.sv b/tb/dlp_tb.sv
--- a/tb/dlp_tb.sv
+++ b/tb/dlp_tb.sv
@@ -376,6 +376,11 @@
       read_reg(ADDR_OVERFLOW + 12'(4 * p));
   endtask
 
+  // Bits 31:8 carry random values, which the register ignores
+  task automatic write_lanes(logic [7:0] enable);
+    write_reg(ADDR_LANE_ENABLE, {24'($urandom()), enable});
+  endtask
+
   // ==========================================================================
   // Sequencing helpers
   // ==========================================================================
@@ -456,6 +461,30 @@
     end
     crossings(60);
     read_counters();
+
+    // Lanes out of service and back in mid-traffic, each write at a random
+    // phase of the crossing
+    sb.bg_permille = '{3, 8, 15, 30};
+    for (int i = 0; i < 48; i++) begin
+      #($urandom_range(26667, 0) / 1000.0);
+      write_lanes(8'($urandom_range(255, 1)));
+      crossings($urandom_range(6, 1));
+    end
+
+    // The write that would disable every lane is refused and changes nothing
+    write_reg(ADDR_LANE_ENABLE, {24'($urandom()), 8'h00});
+    crossings(8);
+    read_reg(ADDR_LANE_ENABLE);
+    write_lanes(8'hFF);
+    sb.bg_mode = BG_ZERO;
+    crossings(4);
+    drain();
+    sb.note($sformatf("LANE_ENABLE writes: %0d crossings fit only the old value, %0d only the new; %0d packets left lanes out of service",
+                      sb.lanes_split_old, sb.lanes_split_new, sb.disabled_packets));
+    if (sb.lanes_split_old == 0 || sb.lanes_split_new == 0)
+      sb.fail("the LANE_ENABLE writes met no crossing that the old and the new value send to different lanes");
+    if (sb.disabled_packets == 0)
+      sb.fail("no lane was taken out of service with packets in flight");
   endtask
 
   // --------------------------------------------------------------------------
@@ -722,6 +751,66 @@
     crossings(160);
     drain();
     read_counters();
+
+    lone_lane();
+    enable_after_burst();
+  endtask
+
+  // One lane alone at 3 to 12 clusters a crossing, on another lane at each
+  // step. The writer's port, at one word a cycle, falls behind before the
+  // backlog reaches 128 words, so the near-full flag must truncate packets.
+  task automatic lone_lane();
+    int lane;
+    int truncated_before;
+    sb.bg_mode = BG_TOTAL;
+    for (int clusters = 3; clusters <= 12; clusters++) begin
+      lane = (3 * clusters) % NUM_LANES;
+      write_lanes(8'd1 << lane);
+      truncated_before = sb.near_full_truncated;
+      sb.bg_total = clusters;
+      crossings(60);
+      drain();
+      sb.note($sformatf("lane %0d alone at %0d clusters a crossing: %0d packets truncated below 128 words of backlog",
+                        lane, clusters, sb.near_full_truncated - truncated_before));
+    end
+    write_lanes(8'hFF);
+    sb.bg_mode = BG_ZERO;
+    crossings(4);
+    drain();
+    if (sb.near_full_truncated == 0)
+      sb.fail("no packet on a lone lane was truncated by the near-full flag");
+  endtask
+
+  // A lane kept out of service through a burst comes back drained beside
+  // lanes near 128 words, and takes every packet until its queue is nearly
+  // full. The others must then take the packets that it passes over.
+  task automatic enable_after_burst();
+    int lane;
+    int first;
+    int taken;
+    int passed_before;
+    lane = $urandom_range(NUM_LANES - 1, 0);
+    write_lanes(~(8'd1 << lane));
+    repeat (30)
+      sb.plan_counts(12, 12, 12, 12);
+    wait_plan();
+    crossings(2);
+    passed_before = sb.near_full_passed;
+    write_lanes(8'hFF);
+    first      = sb.xings.size();
+    sb.bg_total = 6;
+    sb.bg_mode  = BG_TOTAL;
+    crossings(40);
+    sb.bg_mode = BG_ZERO;
+    crossings(4);
+    drain();
+    taken = 0;
+    while (first + taken < sb.xings.size() && sb.xings[first + taken].lane == lane)
+      taken++;
+    sb.note($sformatf("lane %0d in service again after a burst: took the next %0d crossings, %0d later allocations passed over a nearly full lane",
+                      lane, taken, sb.near_full_passed - passed_before));
+    if (sb.near_full_passed == passed_before)
+      sb.fail($sformatf("lane %0d in service again after a burst was never passed over as nearly full", lane));
   endtask
 
   // --------------------------------------------------------------------------
@@ -741,6 +830,39 @@
     sb.plan_idle(12);
     wait_plan();
     crossings(12);
+    seven_lanes();
+  endtask
+
+  // Seven lanes in service at 12 clusters a crossing, which fills them
+  task automatic seven_lanes();
+    int  lane;
+    int  count;
+    real sustained;
+    lane = $urandom_range(NUM_LANES - 1, 0);
+    write_lanes(~(8'd1 << lane));
+    sb.bg_total = 12;
+    sb.bg_mode  = BG_TOTAL;
+    crossings(1);
+    sb.workload_first  = sb.xings.size();
+    sb.workload_active = 1'b1;
+    crossings(1000);
+    sb.workload_last = sb.xings.size() - 1;
+    sb.bg_mode = BG_ZERO;
+    drain();
+    count     = sb.workload_last - sb.workload_first + 1;
+    sustained = real'(sb.workload_clusters) / real'(count);
+    $display("FIGURE seven_lane_clusters_per_crossing %0.3f", sustained);
+    $display("FIGURE seven_lane_worst_latency_crossings %0.3f", sb.workload_worst_latency);
+    sb.note($sformatf("lane %0d out of service: %0d crossings, %0d clusters in full packets", lane, count,
+                      sb.workload_clusters));
+    for (int n = sb.workload_first; n <= sb.workload_last; n++)
+      if (sb.xings[n].lane == lane)
+        sb.fail($sformatf("crossing %0d went to lane %0d, which is out of service", n, lane));
+    if (sustained < 12.0)
+      sb.fail($sformatf("seven lanes sustained %0.3f clusters per crossing, below 12", sustained));
+    if (sb.workload_worst_latency > 10.0)
+      sb.fail($sformatf("seven lanes: worst latency %0.3f crossings, above 10", sb.workload_worst_latency));
+    write_lanes(8'hFF);
   endtask
 
   // --------------------------------------------------------------------------
@@ -784,6 +906,32 @@
     queue_pair(1'b1);
     for (int round = 0; round < 7; round++)
       queue_pair(1'b0);
+    each_lane_out();
+  endtask
+
+  // Every lane out of service in turn while the other seven are fully
+  // loaded. A crossing captured after pready must avoid the lane.
+  task automatic each_lane_out();
+    real ready  [NUM_LANES];
+    real finish [NUM_LANES];
+    sb.bg_total = 12;
+    sb.bg_mode  = BG_TOTAL;
+    for (int k = 0; k < NUM_LANES; k++) begin
+      #($urandom_range(26667, 0) / 1000.0);
+      write_lanes(~(8'd1 << k));
+      ready[k] = $realtime;
+      crossings(30);
+      finish[k] = $realtime;
+    end
+    write_lanes(8'hFF);
+    sb.bg_mode = BG_ZERO;
+    crossings(4);
+    drain();
+    for (int n = 0; n < sb.xings.size(); n++)
+      for (int k = 0; k < NUM_LANES; k++)
+        if (sb.xings[n].captured && sb.xings[n].lane == k && sb.xings[n].capture_time >= ready[k] &&
+            sb.xings[n].capture_time < finish[k] - 6.0 * period_ns)
+          sb.fail($sformatf("crossing %0d went to lane %0d while it was out of service", n, k));
   endtask
 
   // Seven packets of 64 clusters load every lane but one, and that lane is
@@ -860,6 +1008,7 @@
   // Every mask word, or the ones the reset tests wrote and one at random
   task automatic check_registers(bit all_masks = 1'b1);
     read_reg(ADDR_ID);
+    read_reg(ADDR_LANE_ENABLE);
     read_counters();
     if (all_masks) begin
       for (int i = 0; i < 8 * NUM_PARTS; i++)
@@ -886,6 +1035,7 @@
 
     for (int iteration = 0; iteration < 3; iteration++) begin
       // rst_n alone
+      write_lanes(8'($urandom_range(254, 1)));
       length = (iteration == 0) ? 16 : $urandom_range(40, 17);
       #($urandom_range(6000, 0) / 1000.0);
       sb.note($sformatf("rst_n alone for %0d cycles", length));
@@ -894,7 +1044,8 @@
       crossings(12);
       check_registers(1'b0);
 
-      // presetn alone, traffic goes on
+      // presetn alone, traffic goes on, LANE_ENABLE kept
+      write_lanes(8'($urandom_range(254, 1)));
       length = (iteration == 0) ? 4 : $urandom_range(12, 5);
       #($urandom_range(19000, 0) / 1000.0);
       sb.note($sformatf("presetn alone for %0d pclk cycles", length));
@@ -1100,9 +1251,9 @@
       read_reg(ADDR_BACKLOG + 12'(4 * k));
 
     // Error responses: unmapped, misaligned, read-only
-    invalid = '{12'h004, 12'h008, 12'h00C, 12'h01C, 12'h030, 12'h03C, 12'h060, 12'h0FC,
+    invalid = '{12'h004, 12'h008, 12'h00C, 12'h030, 12'h03C, 12'h060, 12'h0FC,
                 12'h180, 12'h200, 12'h7FC, 12'hFFC, 12'h001, 12'h012, 12'h013, 12'h102,
-                12'h041, 12'h17E};
+                12'h041, 12'h17E, 12'h01D, 12'h01E, 12'h11C};
     foreach (invalid[i]) begin
       write_reg(invalid[i], $urandom());
       read_reg(invalid[i]);
@@ -1112,6 +1263,22 @@
       write_reg(ADDR_BACKLOG + 12'(4 * k), $urandom());
     check_registers();
 
+    // LANE_ENABLE read-back, and the write of zero refused after each value
+    for (int k = 0; k < NUM_LANES; k++) begin
+      write_lanes(8'd1 << k);
+      read_reg(ADDR_LANE_ENABLE);
+      write_reg(ADDR_LANE_ENABLE, {24'($urandom()), 8'h00});
+      read_reg(ADDR_LANE_ENABLE);
+    end
+    repeat (8) begin
+      write_lanes(8'($urandom_range(255, 1)));
+      read_reg(ADDR_LANE_ENABLE);
+    end
+    write_reg(ADDR_LANE_ENABLE, 32'hFFFF_FF00);
+    read_reg(ADDR_LANE_ENABLE);
+    write_reg(ADDR_LANE_ENABLE, 32'h0000_00FF);
+    read_reg(ADDR_LANE_ENABLE);
+
     // Counters: write, read back, upper half ignored
     write_reg(ADDR_TRUNCATED, 32'hABCD_1234);
     write_reg(ADDR_LOST, 32'h0000_5A5A);
@@ -1221,8 +1388,9 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
     void'($urandom(seed));
-    sb.period_ns = period_ns;
-    sb.verbose   = $test$plusargs("verbose");
+    sb.period_ns      = period_ns;
+    sb.pclk_period_ns = pclk_period_ns;
+    sb.verbose        = $test$plusargs("verbose");
     sb.note($sformatf("test %s seed %0d clk_core period %0.3f ns FINDER_SLOTS %0d",
                       test_name, seed, period_ns, dlp_pkg::FINDER_SLOTS));
     if (!crc_self_test())
diff -ruN a/tb/dlp_tb_pkg.sv b/tb/dlp_tb_pkg.sv
--- a/tb/dlp_tb_pkg.sv
+++ b/tb/dlp_tb_pkg.sv
@@ -25,6 +25,7 @@
   localparam int KIND_COUNTER = 2;
   localparam int KIND_BACKLOG = 3;
   localparam int KIND_MASK    = 4;
+  localparam int KIND_LANES   = 5;
 
   localparam int COUNTER_PACKETS   = 0;
   localparam int COUNTER_TRUNCATED = 1;
@@ -42,6 +43,7 @@
   localparam int BG_WORKLOAD = 3;
   localparam int BG_SKEWED   = 4;
   localparam int BG_FOCUS    = 5;
+  localparam int BG_TOTAL    = 6;
 
   function automatic logic [11:0] mask_address(int part, int word);
     return ADDR_MASK + 12'(32 * part + 4 * word);
@@ -54,6 +56,8 @@
       return;
     if (addr == ADDR_ID) begin
       kind  = KIND_ID;
+    end else if (addr == ADDR_LANE_ENABLE) begin
+      kind  = KIND_LANES;
     end else if (addr == ADDR_PACKETS) begin
       kind  = KIND_COUNTER;
       index = COUNTER_PACKETS;
@@ -110,16 +114,25 @@
     real t_ready;
   } backlog_read_t;
 
+  typedef struct {
+    int         id;
+    real        t_setup;
+    real        t_ready;
+    logic [7:0] old_enable;
+    logic [7:0] new_enable;
+  } lane_write_t;
+
   // ==========================================================================
   // Scoreboard
   // ==========================================================================
 
   class dlp_scoreboard;
 
-    real period_ns = 6.667;
-    bit  verbose   = 1'b0;
-    int  errors    = 0;
-    bit  finishing = 1'b0;
+    real period_ns      = 6.667;
+    real pclk_period_ns = 19.9;
+    bit  verbose        = 1'b0;
+    int  errors         = 0;
+    bit  finishing      = 1'b0;
 
     // Crossings of the current reset epoch
     crossing_t     xings        [$];
@@ -183,12 +196,29 @@
     backlog_read_t backlog_reads [$];
     int            backlog_reads_checked = 0;
 
+    // Lane enables of this reset epoch, with the window of each write
+    logic [7:0]        lanes_current       = LANE_ENABLE_RESET;
+    lane_write_t       lane_writes [$];
+    int                lane_write_count    = 0;
+    int                lane_write_switched = -1;
+    writer_queue_bound queues [NUM_LANES];
+
+    // Lane outcomes
+    int lanes_split_old     = 0;
+    int lanes_split_new     = 0;
+    int near_full_truncated = 0;
+    int near_full_passed    = 0;
+    int near_full_sure      = 0;
+    int queue_entries_max   = 0;
+    int disabled_packets    = 0;
+
     // Traffic
     int      bg_mode    = BG_ZERO;
     strips_t bg_clear   = '0;
     int      bg_permille [$];
     int      focus_part = 0;
     int      focus_word = 0;
+    int      bg_total   = 14;
 
     function new();
       for (int k = 0; k < NUM_LANES; k++) begin
@@ -200,6 +230,7 @@
         lane_last_xing[k]      = -1;
         lane_change[k]         = -1.0e6;
         lane_clk_rise[k]       = -1.0e6;
+        queues[k]              = new(period_ns);
       end
       for (int p = 0; p < NUM_PARTS; p++) begin
         fe_index[p]    = 0;
@@ -234,6 +265,9 @@
                test_name, seed, total_crossings, total_packets, total_truncated, worst_latency_cycles,
                worst_idle_latency_cycles, judged_at_limit[0], judged_at_limit[1], judged_at_limit[2],
                backlog_reads_checked);
+      $display("LANES test=%s lane_enable_writes=%0d split_old_new=%0d,%0d near_full_truncated=%0d near_full_passed_over=%0d near_full_sure=%0d queue_entries_max=%0d packets_on_disabled_lanes=%0d",
+               test_name, lane_write_count, lanes_split_old, lanes_split_new, near_full_truncated,
+               near_full_passed, near_full_sure, queue_entries_max, disabled_packets);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -324,6 +358,10 @@
         end
         BG_FOCUS:
           return focus_hits();
+        BG_TOTAL: begin
+          random_split(bg_total, 16, counts);
+          return clustered_hits(counts);
+        end
         default:
           return '0;
       endcase
@@ -678,6 +716,8 @@
       total_packets++;
       if (truncated)
         total_truncated++;
+      if (!lanes_current[lane])
+        disabled_packets++;
       if (latency > worst_latency_cycles)
         worst_latency_cycles = latency;
 
@@ -721,31 +761,105 @@
     // cycle after the word entered the lane output register, and lane words
     // are sampled at odd cycles of a crossing, so the backlog of cycle 6 has
     // lost every word sampled before the start of cycle 6.
+    //
+    // Lanes out of service and nearly full writer queues take the effective
+    // values 0xFF and 0xFE. The enables are those of the LANE_ENABLE write in
+    // force, or either value for a crossing that meets the write's access.
+    // The near-full flag is judged from the bounds of the writer queue model,
+    // and left open where the bounds straddle seven entries.
     function void allocation_check(int n);
-      int    lane = xings[n].lane;
-      int    backlog [NUM_LANES];
-      int    least = 0;
-      real   sample;
-      real   latency;
-      string text = "";
+      int         lane      = xings[n].lane;
+      bit         truncated = xings[n].truncated;
+      int         backlog [NUM_LANES];
+      int         entries_low [NUM_LANES];
+      int         entries_high [NUM_LANES];
+      int         value [NUM_LANES];
+      int         least = 0;
+      int         write_id;
+      int         chosen_value;
+      logic [7:0] enable_old;
+      logic [7:0] enable_new;
+      logic [7:0] full_possible;
+      logic [7:0] clear_possible;
+      bit         old_fits;
+      bit         new_fits;
+      int         kept [NUM_PARTS];
+      real        sample;
+      real        latency;
+      string      text = "";
 
       latency = (xings[n].word0_time - xings[n].capture_time) / period_ns;
       sample  = xings[n].capture_time + 6.0 * period_ns;
+      lane_enables(xings[n].capture_time, enable_old, enable_new, write_id);
       for (int k = 0; k < NUM_LANES; k++) begin
         backlog[k] = assigned[k] - sent_before(k, sample - 0.25 * period_ns);
-        if (backlog[k] < backlog[least])
+        queues[k].flag_entries(n, sample, entries_low[k], entries_high[k]);
+        full_possible[k]  = entries_high[k] >= NEAR_FULL_ENTRIES;
+        clear_possible[k] = entries_low[k] < NEAR_FULL_ENTRIES;
+        value[k] = effective_value(backlog[k], enable_old[k], !clear_possible[k]);
+        if (value[k] < value[least])
           least = k;
         text = {text, $sformatf(" %0d:%0d", k, backlog[k])};
+        if (!enable_old[k] || !enable_new[k])
+          text = {text, enable_old[k] == enable_new[k] ? "(off)" : "(switched)"};
+        else if (full_possible[k])
+          text = {text, clear_possible[k] ? $sformatf("(queue %0d..%0d)", entries_low[k], entries_high[k]) : "(near full)"};
+        if (entries_low[k] > queue_entries_max)
+          queue_entries_max = entries_low[k];
+        if (entries_low[k] > QUEUE_DEPTH)
+          fail($sformatf("writer queue of lane %0d held at least %0d entries at crossing %0d, more than its %0d",
+                         k, entries_low[k], n, QUEUE_DEPTH));
+        if (!clear_possible[k] && enable_old[k] && enable_new[k])
+          near_full_sure++;
+      end
+
+      // Every value known: the rule gives one lane and one outcome
+      if (enable_old == enable_new && full_possible == ~clear_possible) begin
+        if (lane != least && !enable_old[lane])
+          fail($sformatf("crossing %0d went to lane %0d, which is out of service (LANE_ENABLE %h), backlogs%s",
+                         n, lane, enable_old, text));
+        else if (lane != least)
+          fail($sformatf("crossing %0d went to lane %0d, expected lane %0d of least backlog, backlogs%s",
+                         n, lane, least, text));
+        else if (value[lane] == VALUE_NEAR_FULL && !truncated)
+          fail($sformatf("crossing %0d on lane %0d not truncated, though its writer queue held at least %0d entries",
+                         n, lane, entries_low[lane]));
+        else if (value[lane] >= BACKLOG_LIMIT && !truncated)
+          fail($sformatf("crossing %0d on lane %0d not truncated at backlog %0d", n, lane, backlog[lane]));
+        else if (value[lane] < BACKLOG_LIMIT && truncated)
+          fail($sformatf("crossing %0d on lane %0d truncated at backlog %0d, which only a lost crossing allows",
+                         n, lane, backlog[lane]));
+      end else begin
+        old_fits = choice_allowed(lane, truncated, backlog, enable_old, full_possible, clear_possible);
+        new_fits = choice_allowed(lane, truncated, backlog, enable_new, full_possible, clear_possible);
+        if (!old_fits && !new_fits)
+          fail($sformatf("crossing %0d on lane %0d (truncated %0d) fits no allowed choice, LANE_ENABLE %h%s, backlogs%s",
+                         n, lane, truncated, enable_old,
+                         (enable_new != enable_old) ? $sformatf(" or %h", enable_new) : "", text));
+
+        // Once a crossing used the new enables, no later one uses the old
+        if (old_fits && !new_fits) begin
+          lanes_split_old++;
+          if (lane_write_switched == write_id)
+            fail($sformatf("crossing %0d used the old LANE_ENABLE after an earlier crossing used the new one", n));
+        end
+        if (new_fits && !old_fits) begin
+          lanes_split_new++;
+          lane_write_switched = write_id;
+        end
       end
 
-      if (lane != least)
-        fail($sformatf("crossing %0d went to lane %0d, expected lane %0d of least backlog, backlogs%s",
-                       n, lane, least, text));
-      if (backlog[lane] >= BACKLOG_LIMIT && !xings[n].truncated)
-        fail($sformatf("crossing %0d on lane %0d not truncated at backlog %0d", n, lane, backlog[lane]));
-      if (backlog[lane] < BACKLOG_LIMIT && xings[n].truncated)
-        fail($sformatf("crossing %0d on lane %0d truncated at backlog %0d, which only a lost crossing allows",
-                       n, lane, backlog[lane]));
+      // Outcomes that only a nearly full queue explains
+      chosen_value = (truncated && backlog[lane] < BACKLOG_LIMIT) ? VALUE_NEAR_FULL : backlog[lane];
+      if (truncated && backlog[lane] < BACKLOG_LIMIT)
+        near_full_truncated++;
+      for (int k = 0; k < NUM_LANES; k++)
+        if (k != lane && enable_old[k] && enable_new[k] &&
+            (backlog[k] < chosen_value || (backlog[k] == chosen_value && k < lane))) begin
+          near_full_passed++;
+          break;
+        end
+
       if (backlog[lane] >= BACKLOG_LIMIT - 1 && backlog[lane] <= BACKLOG_LIMIT + 1)
         judged_at_limit[backlog[lane] - BACKLOG_LIMIT + 1]++;
 
@@ -765,6 +879,33 @@
       end
 
       assigned[lane] += xings[n].length;
+      kept = xings[n].mask_match[0] ? expect_a[n].kept : expect_b[n].kept;
+      queues[lane].add(n, xings[n].capture_time, xings[n].length, kept, xings[n].word0_time);
+    endfunction
+
+    // Enables for a crossing captured at capture_time. A crossing whose
+    // counts reach the allocator in cycle 5 after pready rose takes the new
+    // value, one whose sample comes before the setup phase the old one, and
+    // one between them either. pready rose a pclk cycle before t_ready, and
+    // the counts are taken a cycle early. Writes are a pclk cycle apart, so a
+    // crossing meets one at most.
+    function void lane_enables(real capture_time, output logic [7:0] enable_old, output logic [7:0] enable_new,
+                               output int write_id);
+      enable_old = LANE_ENABLE_RESET;
+      enable_new = LANE_ENABLE_RESET;
+      write_id   = -1;
+      foreach (lane_writes[i]) begin
+        if (capture_time + 4.0 * period_ns >= lane_writes[i].t_ready - pclk_period_ns) begin
+          enable_old = lane_writes[i].new_enable;
+          enable_new = lane_writes[i].new_enable;
+        end else begin
+          if (capture_time + 6.0 * period_ns >= lane_writes[i].t_setup) begin
+            enable_new = lane_writes[i].new_enable;
+            write_id   = lane_writes[i].id;
+          end
+          break;
+        end
+      end
     endfunction
 
     // ------------------------------------------------------------------------
@@ -814,10 +955,16 @@
       mask_busy        = 1'b0;
       mask_write_setup = -1.0;
       mask_busy_until  = -1.0;
+      lanes_current    = LANE_ENABLE_RESET;
+      lane_writes.delete();
+      for (int k = 0; k < NUM_LANES; k++)
+        queues[k].clear();
     endfunction
 
     function void core_reset_release();
       core_release_time = now();
+      for (int k = 0; k < NUM_LANES; k++)
+        queues[k].period_ns = period_ns;
       reset_counter_bases(now());
       core_reset_active = 1'b0;
     endfunction
@@ -883,6 +1030,8 @@
       decode(addr, kind, index);
       if (kind == KIND_MASK)
         return mask_word(mask_current, index / 8, index % 8);
+      if (kind == KIND_LANES)
+        return lane_enable_word(lanes_current);
       if (kind == KIND_COUNTER) begin
         counter_bounds(index, now(), now(), lo, hi);
         return 32'(lo);
@@ -901,13 +1050,16 @@
       end
       if (kind == KIND_COUNTER)
         set_counter(index, int'(value), now(), now());
+      if (kind == KIND_LANES)
+        lanes_current = value[7:0];
     endfunction
 
     // A crossing captured between the setup phase and pready of a mask write
     // may use either word, one captured later must use the new one
     function int write_begin(logic [11:0] addr, logic [31:0] data);
-      int kind;
-      int index;
+      int          kind;
+      int          index;
+      lane_write_t entry;
       decode(addr, kind, index);
       if (kind == KIND_MASK) begin
         mask_prev        = mask_current;
@@ -917,6 +1069,15 @@
         mask_busy_until  = NEVER;
         mask_writes++;
       end
+      if (kind == KIND_LANES) begin
+        entry.id         = lane_write_count;
+        entry.t_setup    = now();
+        entry.t_ready    = NEVER;
+        entry.old_enable = lanes_current;
+        entry.new_enable = lane_enable_after(lanes_current, data);
+        lane_writes.push_back(entry);
+        lane_write_count++;
+      end
       return epoch;
     endfunction
 
@@ -927,8 +1088,21 @@
       bit applied;
       decode(addr, kind, index);
       applied = completed && !slverr && epoch == start_epoch && !core_reset_active;
-      if (completed && check && slverr != (kind == KIND_NONE || kind == KIND_ID || kind == KIND_BACKLOG))
+      if (completed && check && slverr != (kind == KIND_NONE || kind == KIND_ID || kind == KIND_BACKLOG ||
+                                           (kind == KIND_LANES && lane_enable_refused(data))))
         fail($sformatf("write of %h to %h: pslverr %0d", data, addr, slverr));
+
+      // A refused write leaves the enables as they were. One cut by presetn
+      // keeps its window open.
+      if (kind == KIND_LANES && epoch == start_epoch && lane_writes.size() > 0) begin
+        lane_writes[$].t_setup = t_setup;
+        if (completed)
+          lane_writes[$].t_ready = t_ready;
+        if (applied)
+          lanes_current = lane_writes[$].new_enable;
+        else if (completed)
+          lane_writes[$].new_enable = lane_writes[$].old_enable;
+      end
       if (completed && rdata !== '0)
         fail($sformatf("write to %h ended with prdata %h", addr, rdata));
       if (applied && kind == KIND_COUNTER)
@@ -988,6 +1162,9 @@
           entry.t_ready = t_ready;
           backlog_reads.push_back(entry);
         end
+        KIND_LANES:
+          if (value !== lane_enable_word(lanes_current))
+            fail($sformatf("LANE_ENABLE reads %h, expected %h", value, lane_enable_word(lanes_current)));
         KIND_MASK: begin
           expected = mask_word(mask_current, index / 8, index % 8);
           if (value !== expected)
