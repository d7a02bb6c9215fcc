// ----------------------------------------------------------------------------
// dlp_model.sv : Rolleston-DLP reference model
// ----------------------------------------------------------------------------

package dlp_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_PARTS       = dlp_pkg::NUM_PARTS;
  localparam int STRIPS_PER_PART = dlp_pkg::STRIPS_PER_PART;
  localparam int NUM_STRIPS      = NUM_PARTS * STRIPS_PER_PART;
  localparam int NUM_LANES       = 8;
  localparam int KEEP_LIMIT      = dlp_pkg::MAX_CLUSTERS;
  localparam int BACKLOG_LIMIT   = 128;
  localparam int XING_MODULUS    = 128;

  localparam logic [1:0]  KIND_FULL      = 2'b10;
  localparam logic [1:0]  KIND_TRUNCATED = 2'b11;

  typedef logic [NUM_STRIPS-1:0] strips_t;
  typedef logic [15:0]           word_t;

  // ==========================================================================
  // CRC-16-CCITT, polynomial 0x1021, most significant bit first
  // ==========================================================================

  function automatic word_t crc_bits(word_t crc, word_t data, int width);
    logic feedback;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic word_t crc_words(word_t words[$]);
    word_t crc = 16'hFFFF;
    foreach (words[i])
      crc = crc_bits(crc, words[i], 16);
    return crc;
  endfunction

  // Check value of this CRC over the bytes "123456789" is 0x29B1
  function automatic bit crc_self_test();
    string text = "123456789";
    word_t crc  = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_bits(crc, {8'h00, text[i]}, 8);
    return crc == 16'h29B1;
  endfunction

  // ==========================================================================
  // Mask register map
  // ==========================================================================

  function automatic logic [31:0] mask_word(strips_t mask, int part, int word);
    return mask[part * STRIPS_PER_PART + 32 * word +: 32];
  endfunction

  function automatic strips_t set_mask_word(strips_t mask, int part, int word, logic [31:0] value);
    mask[part * STRIPS_PER_PART + 32 * word +: 32] = value;
    return mask;
  endfunction

  // ==========================================================================
  // One crossing
  // ==========================================================================

  class crossing_model;

    int      xing;
    strips_t mask;
    int      starts   [NUM_PARTS];
    int      kept     [NUM_PARTS];
    int      overflow [NUM_PARTS];
    int      count;
    word_t   clusters [$];

    function new(strips_t hits, strips_t mask_in, int xing_number);
      strips_t masked;
      logic    below;
      logic    next1;
      logic    next2;
      logic    next3;
      int      part;

      xing     = xing_number;
      mask     = mask_in;
      count    = 0;
      masked   = hits & ~mask_in;
      clusters = {};
      for (int p = 0; p < NUM_PARTS; p++) begin
        starts[p]   = 0;
        kept[p]     = 0;
        overflow[p] = 0;
      end

      // Starts in strip order, so each partition's ranks follow
      for (int s = 0; s < NUM_STRIPS; s++) begin
        below = (s == 0) ? 1'b0 : masked[s - 1];
        if (masked[s] && !below) begin
          part  = s / STRIPS_PER_PART;
          next1 = (s + 1 < NUM_STRIPS) ? masked[s + 1] : 1'b0;
          next2 = (s + 2 < NUM_STRIPS) ? masked[s + 2] : 1'b0;
          next3 = (s + 3 < NUM_STRIPS) ? masked[s + 3] : 1'b0;
          if (starts[part] < KEEP_LIMIT) begin
            clusters.push_back({s[9:0], next3, next2, next1, xing_number[2:0]});
            kept[part]++;
            count++;
          end else begin
            overflow[part]++;
          end
          starts[part]++;
        end
      end
    endfunction

    function word_t header(bit truncated);
      logic [6:0] xing_field  = xing[6:0];
      logic [6:0] count_field = count[6:0];
      return {truncated ? KIND_TRUNCATED : KIND_FULL, xing_field, count_field};
    endfunction

    // Packet words in lane order, the CRC covering word 0 and every cluster word
    function void packet(bit truncated, output word_t words[$]);
      word_t covered[$];
      covered.push_back(header(truncated));
      if (!truncated)
        foreach (clusters[i])
          covered.push_back(clusters[i]);
      words = {};
      words.push_back(covered[0]);
      words.push_back(crc_words(covered));
      for (int i = 1; i < covered.size(); i++)
        words.push_back(covered[i]);
    endfunction

  endclass

  // ==========================================================================
  // Allocator, judged from backlog bounds seen at the lanes
  // ==========================================================================

  // A lane may be chosen unless another lane surely had less backlog, or
  // surely no more backlog and a lower index.
  function automatic bit lane_allowed(int lane, int backlog_min[NUM_LANES], int backlog_max[NUM_LANES]);
    for (int j = 0; j < NUM_LANES; j++) begin
      if (j == lane)
        continue;
      if (backlog_max[j] < backlog_min[lane])
        return 1'b0;
      if (j < lane && backlog_max[j] <= backlog_min[lane])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Returns 1 where the packet must be truncated, -1 where it must be full
  // and 0 where the bounds allow either
  function automatic int truncation_rule(int backlog_min, int backlog_max, bit lost_possible);
    if (backlog_min >= BACKLOG_LIMIT)
      return 1;
    if (backlog_max < BACKLOG_LIMIT && !lost_possible)
      return -1;
    return 0;
  endfunction

  // ==========================================================================
  // LANE_ENABLE register
  // ==========================================================================

  localparam logic [11:0] ADDR_LANE_ENABLE  = 12'h01C;

  // A write that would take every lane out of service ends with pslverr
  function automatic bit lane_enable_refused(logic [31:0] wdata);
    return wdata[7:0] == 8'd0;
  endfunction

  function automatic logic [7:0] lane_enable_after(logic [7:0] current, logic [31:0] wdata);
    return lane_enable_refused(wdata) ? current : wdata[7:0];
  endfunction

  function automatic logic [31:0] lane_enable_word(logic [7:0] enable);
    return {24'd0, enable};
  endfunction

  // ==========================================================================
  // Allocator with lanes out of service and nearly full writer queues
  // ==========================================================================

  localparam int VALUE_DISABLED    = 255;
  localparam int VALUE_NEAR_FULL   = 254;
  localparam int QUEUE_DEPTH       = 8;
  localparam int NEAR_FULL_ENTRIES = 7;

  function automatic int effective_value(int backlog, bit enabled, bit near_full);
    if (!enabled)
      return VALUE_DISABLED;
    if (near_full)
      return VALUE_NEAR_FULL;
    return backlog;
  endfunction

  // The near-full flag of lane k may be set where full_possible[k] and clear
  // where clear_possible[k]. A choice is allowed when some value of the open
  // flags makes the lane least, the lowest index winning a tie, and its
  // effective value calls for the truncation seen.
  function automatic bit choice_allowed(int lane, bit truncated, int backlog[NUM_LANES], logic [7:0] enable,
                                        logic [7:0] full_possible, logic [7:0] clear_possible);
    int low  [NUM_LANES];
    int high [NUM_LANES];
    int value_clear;
    int value_full;
    int options [$];
    for (int k = 0; k < NUM_LANES; k++) begin
      value_clear = effective_value(backlog[k], enable[k], !clear_possible[k]);
      value_full  = effective_value(backlog[k], enable[k], full_possible[k]);
      low[k]      = (value_clear < value_full) ? value_clear : value_full;
      high[k]     = (value_clear < value_full) ? value_full : value_clear;
    end
    if (!enable[lane]) begin
      options.push_back(VALUE_DISABLED);
    end else begin
      if (clear_possible[lane])
        options.push_back(backlog[lane]);
      if (full_possible[lane])
        options.push_back(VALUE_NEAR_FULL);
    end
    foreach (options[i]) begin
      if ((options[i] >= BACKLOG_LIMIT) != truncated)
        continue;
      low[lane]  = options[i];
      high[lane] = options[i];
      if (lane_allowed(lane, low, high))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Writer queue of one lane, bounded from the lane pins
  // ==========================================================================

  // The queue is bounded, not followed cycle by cycle. An entry is in use
  // from its push until the first cluster word of its packet is written, and
  // that write waits on the read arbitration between the writers. An entry
  // has surely left once word 0 of its packet was sampled at the lane pins.
  // The earliest it can leave follows from these limits of the writer:
  //   - one FIFO word a cycle, packets in assignment order, both header words
  //     of a packet before its body, and no word before cycle 10
  //   - word 0 of each packet written in cycle 11 of its crossing, ahead of
  //     any body word, and word 1 of a two-word packet in cycle 12
  //   - rows in order through four staging slots, each staged five cycles
  //     after its read, a read issued only after the row four before it has
  //     left its slot, and the first read of a packet in cycle 11 at the
  //     earliest
  // Times are the starts of the cycles in which words are written, and each
  // limit is taken a cycle early.
  class writer_queue_bound;

    real period_ns;

    // Packets that can still delay an entry, two-word packets included
    int  packet_xing    [$];
    real packet_capture [$];
    int  packet_words   [$];

    // Entries not yet known to have left
    int  entry_xing     [$];
    real entry_floor    [$];
    real entry_port     [$];
    int  entry_body     [$];
    real entry_word0    [$];
    real entry_earliest [$];

    real chain_floor;
    real port_free;
    real row_last [4];
    int  row_count;

    function new(real period);
      period_ns = period;
      clear();
    endfunction

    function void clear();
      packet_xing.delete();
      packet_capture.delete();
      packet_words.delete();
      entry_xing.delete();
      entry_floor.delete();
      entry_port.delete();
      entry_body.delete();
      entry_word0.delete();
      entry_earliest.delete();
      chain_floor = -1.0e12;
      port_free   = -1.0e12;
      row_count   = 0;
      for (int i = 0; i < 4; i++)
        row_last[i] = -1.0e12;
    endfunction

    // Every packet of the lane, in crossing order
    function void add(int xing, real capture_time, int words, int counts[NUM_PARTS], real word0_time);
      real start;
      real first;
      real slot;
      real earliest;
      bit  first_row = 1'b1;
      int  left;

      packet_xing.push_back(xing);
      packet_capture.push_back(capture_time);
      packet_words.push_back(words);
      start     = (capture_time + 10.0 * period_ns > port_free) ? capture_time + 10.0 * period_ns : port_free;
      port_free = start + words * period_ns;
      if (words > 2) begin

        // Rows of partition 0 first, each in the slot of the row four before it
        earliest = capture_time + 16.0 * period_ns;
        for (int p = 0; p < NUM_PARTS; p++) begin
          left = counts[p];
          while (left > 0) begin
            first = row_last[(row_count + 3) % 4] + period_ns;
            slot  = row_last[row_count % 4] + 6.0 * period_ns;
            if (slot > first)
              first = slot;
            if (first_row) begin
              if (earliest > first)
                first = earliest;
              earliest  = first;
              first_row = 1'b0;
            end
            row_last[row_count % 4] = first + (((left > 4) ? 4 : left) - 1) * period_ns;
            left -= 4;
            row_count++;
          end
        end
        entry_xing.push_back(xing);
        entry_floor.push_back(earliest);
        entry_port.push_back(start + 2.0 * period_ns);
        entry_body.push_back(words - 2);
        entry_word0.push_back(word0_time);
        entry_earliest.push_back(earliest);
      end
      settle();
    endfunction

    // Header words of later packets that surely went in before time t
    function int headers_before(int xing, real t);
      int count = 0;
      foreach (packet_xing[i])
        if (packet_xing[i] > xing) begin
          if (packet_capture[i] + 12.0 * period_ns < t)
            count++;
          if (packet_words[i] == 2 && packet_capture[i] + 13.0 * period_ns < t)
            count++;
        end
      return count;
    endfunction

    // Earliest first cluster word of each entry, bodies in order
    function void settle();
      real previous = chain_floor;
      real t;
      real port;
      foreach (entry_xing[i]) begin
        t = (entry_floor[i] > previous) ? entry_floor[i] : previous;
        forever begin
          port = entry_port[i] + headers_before(entry_xing[i], t) * period_ns;
          if (port <= t)
            break;
          t = port;
        end
        entry_earliest[i] = t;
        previous          = t + entry_body[i] * period_ns;
      end
    endfunction

    // Entries that the flag sampled for crossing n can see, where sample is
    // the allocator's sample of crossing n. The push of crossing n-1 may
    // still be on its way, and the flag is a cycle older than the sample.
    function void flag_entries(int n, real sample, output int low, output int high);
      low  = 0;
      high = 0;
      while (entry_xing.size() > 0 && entry_earliest[0] < sample && entry_word0[0] < sample - 2.0 * period_ns) begin
        chain_floor = entry_earliest[0] + entry_body[0] * period_ns;
        void'(entry_xing.pop_front());
        void'(entry_floor.pop_front());
        void'(entry_port.pop_front());
        void'(entry_body.pop_front());
        void'(entry_word0.pop_front());
        void'(entry_earliest.pop_front());
      end
      while (packet_xing.size() > 0 && (entry_xing.size() == 0 || packet_xing[0] < entry_xing[0])) begin
        void'(packet_xing.pop_front());
        void'(packet_capture.pop_front());
        void'(packet_words.pop_front());
      end
      foreach (entry_xing[i]) begin
        if (entry_xing[i] <= n - 2 && entry_earliest[i] >= sample)
          low++;
        if (entry_xing[i] < n && entry_word0[i] >= sample - 2.0 * period_ns)
          high++;
      end
    endfunction

  endclass

  function automatic int saturate16(longint value);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

endpackage
