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
  localparam logic [31:0] ID_VALUE       = 32'h444C_5001;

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

  function automatic int saturate16(longint value);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

endpackage
