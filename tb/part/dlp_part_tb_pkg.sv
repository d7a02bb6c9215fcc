// ----------------------------------------------------------------------------
// dlp_part_tb_pkg.sv : model and records of the partition testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package dlp_part_tb_pkg;

  import dlp_model::word_t;
  import dlp_model::crc_bits;
  import dlp_model::saturate16;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int STRIPS     = dlp_pkg::STRIPS_PER_PART;
  localparam int KEEP_LIMIT = 4 * dlp_pkg::FINDER_SLOTS;
  localparam int RING_SLOTS = 64;
  localparam int MASK_WORDS = STRIPS / 32;

  localparam logic [3:0] ADDR_OVERFLOW = 4'd8;

  typedef logic [STRIPS-1:0] local_t;

  // Read policies of a crossing
  localparam int POLICY_READ   = 0;
  localparam int POLICY_NODATA = 1;
  localparam int POLICY_HOLD   = 2;

  // Background traffic
  localparam int BG_IDLE      = 0;
  localparam int BG_RANDOM    = 1;
  localparam int BG_COUNTS    = 2;
  localparam int BG_WORKLOAD  = 3;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    local_t      hits;
    logic        nbr_lo;
    logic [2:0]  nbr_hi;
    int          policy;
    int          read_delay;
    bit          evaluated;
    local_t      masked;
    int          starts;
    int          kept;
    int          overflow;
    word_t       words [$];
    word_t       crc;
    bit          checked;
    bit          lost;
  } crossing_t;

  typedef struct {
    local_t      hits;
    logic        nbr_lo;
    logic [2:0]  nbr_hi;
    int          policy;
  } plan_t;

  typedef struct {
    int          xing;
    int          row;
    bit          last;
    bit          nodata;
    int          at;
    bit          exact;
    int          serial;
  } read_t;

  typedef struct {
    bit          write;
    logic [3:0]  addr;
    logic [31:0] data;
    int          at;
  } cfg_t;

  // Overflow added by one crossing, somewhere between two edges
  typedef struct {
    int          amount;
    int          earliest;
    int          latest;
  } increment_t;

  // ==========================================================================
  // Partition model
  // ==========================================================================

  // Starts, kept count and cluster words of one crossing, from the masked
  // strips and the neighbours' edge strips at the pins
  function automatic void find_clusters(input local_t masked, input logic nbr_lo, input logic [2:0] nbr_hi,
                                        input logic [1:0] part, input int xing,
                                        output int starts, output int kept, output word_t words [$]);
    logic [STRIPS+3:0] extended;
    logic [2:0]        pattern;
    logic [7:0]        strip;
    logic [2:0]        tag;
    extended = {nbr_hi, masked, nbr_lo};
    tag      = xing[2:0];
    starts   = 0;
    kept     = 0;
    words    = {};
    for (int s = 0; s < STRIPS; s++) begin
      if (extended[s + 1] && !extended[s]) begin
        if (starts < KEEP_LIMIT) begin
          strip   = s[7:0];
          pattern = {extended[s + 4], extended[s + 3], extended[s + 2]};
          words.push_back({part, strip, pattern, tag});
          kept++;
        end
        starts++;
      end
    end
  endfunction

  // Contribution: the packet CRC register started from zero over the kept words
  function automatic word_t contribution(word_t words [$]);
    word_t crc = '0;
    foreach (words[i])
      crc = crc_bits(crc, words[i], 16);
    return crc;
  endfunction

  // ==========================================================================
  // Hit generators
  // ==========================================================================

  function automatic local_t random_hits(int permille);
    local_t hits = '0;
    for (int s = 0; s < STRIPS; s++)
      hits[s] = ($urandom_range(999, 0) < permille);
    return hits;
  endfunction

  // Exactly count cluster starts, none touching the partition edges
  function automatic local_t clustered_hits(int count);
    local_t hits = '0;
    int     placed = 0;
    int     tries = 0;
    int     length;
    int     start;
    bit     clear;
    while (placed < count && tries < 20000) begin
      tries++;
      length = ($urandom_range(9, 0) == 0) ? 5 : $urandom_range(4, 1);
      start  = $urandom_range(STRIPS - 2 - length, 1);
      clear  = 1'b1;
      for (int s = start - 1; s <= start + length; s++)
        if (hits[s])
          clear = 1'b0;
      if (clear) begin
        for (int s = start; s < start + length; s++)
          hits[s] = 1'b1;
        placed++;
      end
    end
    return hits;
  endfunction

  // Share of one partition in the top's sustained workload of 14 clusters,
  // with one crossing in ten split as unevenly as the review's cases
  function automatic int workload_share();
    int shapes [6][4] = '{'{0, 1, 1, 12}, '{1, 1, 1, 11}, '{0, 0, 0, 14},
                          '{0, 0, 2, 12}, '{1, 0, 12, 1}, '{12, 1, 1, 0}};
    int share = 0;
    if ($urandom_range(9, 0) == 0)
      return shapes[$urandom_range(5, 0)][$urandom_range(3, 0)];
    for (int c = 0; c < 14; c++)
      if ($urandom_range(3, 0) == 0)
        share++;
    return share;
  endfunction

  // ==========================================================================
  // Overflow counter bounds
  // ==========================================================================

  // A write lands at its edge and wins over an increment at the same edge.
  // A read sees the counter as it stands after the edge `sample`.
  function automatic void counter_bounds(input int base, input int base_edge, input increment_t pending [$],
                                         input int sample, output int lo, output int hi);
    longint low  = base;
    longint high = base;
    foreach (pending[i]) begin
      if (pending[i].earliest > base_edge && pending[i].latest <= sample)
        low += pending[i].amount;
      if (pending[i].latest > base_edge && pending[i].earliest <= sample)
        high += pending[i].amount;
    end
    lo = saturate16(low);
    hi = saturate16(high);
  endfunction

endpackage
