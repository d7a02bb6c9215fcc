// ----------------------------------------------------------------------------
// dlp_pkg.sv : Rolleston-DLP shared sizes and types
// ----------------------------------------------------------------------------

`ifndef DLP_FINDER_SLOTS
`define DLP_FINDER_SLOTS 4
`endif

package dlp_pkg;

  // Array sizes
  localparam int NUM_PARTS       = 4;
  localparam int STRIPS_PER_PART = 256;
  localparam int NUM_STRIPS      = NUM_PARTS * STRIPS_PER_PART;
  localparam int NUM_LANES       = 8;

  // Finder slots per clk_core cycle, 1 to 4
  localparam int FINDER_SLOTS    = `DLP_FINDER_SLOTS;
  localparam int MAX_CLUSTERS    = 4 * FINDER_SLOTS;

  // Cluster store ring
  localparam int RING_SLOTS      = 64;
  localparam int ROWS_PER_SLOT   = 4;

  // Packets
  localparam int MAX_PACKET_WORDS = 2 + NUM_PARTS * 16;
  localparam int BACKLOG_LIMIT    = 128;
  localparam int BACKLOG_BOUND    = 205;

  // Scan chains
  localparam int SCAN_PART_CHAINS = 3;
  localparam int SCAN_TOP_CHAINS  = 10;
  localparam int SCAN_CHAINS      = SCAN_TOP_CHAINS + NUM_PARTS * SCAN_PART_CHAINS;

  // CRC-16-CCITT over one 16-bit word, most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (next[15] ^ word[bit_index])
        next = {next[14:0], 1'b0} ^ 16'h1021;
      else
        next = {next[14:0], 1'b0};
    end
    return next;
  endfunction

endpackage
