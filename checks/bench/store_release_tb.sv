// ----------------------------------------------------------------------------
// store_release_tb.sv : ring slot freed while a lost crossing counts
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module store_release_tb;

  import dlp_pkg::*;

  localparam int ROUNDS  = 7;
  localparam int TAIL    = 8;
  localparam int PLANNED = ROUNDS * RING_SLOTS + TAIL;
  localparam int IDLE    = 24;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                        clk_core   = 1'b0;
  logic                        clk_fe     = 1'b0;
  logic                        rst_core_n = 1'b1;
  logic                        rst_fe_n   = 1'b1;
  logic [1:0]                  part_id    = 2'd2;
  logic [STRIPS_PER_PART-1:0]  hit        = '0;
  wire                         fe_clk;
  wire  [2:0]                  nbr_lo_out;
  wire                         nbr_hi_out;
  logic                        xing_start = 1'b0;
  logic [6:0]                  xing_num   = '0;
  wire                         cnt_valid;
  wire  [6:0]                  cnt_xing;
  wire  [4:0]                  cnt_count;
  wire                         cnt_lost;
  wire                         cnt_crc_valid;
  wire  [6:0]                  cnt_crc_xing;
  wire  [15:0]                 cnt_crc;
  logic                        rd_valid   = 1'b0;
  logic [6:0]                  rd_xing    = '0;
  logic [1:0]                  rd_row     = '0;
  logic                        rd_last    = 1'b0;
  logic                        rd_nodata  = 1'b0;
  wire                         rd_rvalid;
  wire  [63:0]                 rd_data;
  wire  [4:0]                  rd_count;
  wire                         cfg_rvalid;
  wire  [31:0]                 cfg_rdata;
  wire  [SCAN_PART_CHAINS-1:0] scan_out;

  dlp_part dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .part_id       (part_id),
    .hit           (hit),
    .fe_clk        (fe_clk),
    .nbr_lo_in     (1'b0),
    .nbr_lo_out    (nbr_lo_out),
    .nbr_hi_in     (3'b000),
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
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (4'h0),
    .cfg_wdata     (32'h0),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  real period_ns = 5.714;
  int  errors    = 0;
  bit  running   = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_fe rises with every fourth clk_core edge from E0 on
  bit fe_enable = 1'b0;
  int fe_count  = 0;

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // Cycle c of crossing n starts at edge 4(n+1)+c, counted from E0 = edge 0
  function automatic int at(int n, int c);
    return 4 * (n + 1) + c;
  endfunction

  // Between 1 and 12 clusters of one to three strips, 16 strips apart
  function automatic int kept_of(int n);
    return (n < PLANNED) ? 1 + (7 * n) % 12 : 0;
  endfunction

  function automatic int length_of(int n, int cluster);
    return 1 + (n + cluster) % 3;
  endfunction

  function automatic logic [STRIPS_PER_PART-1:0] hits_of(int n);
    logic [STRIPS_PER_PART-1:0] hits = '0;
    for (int cluster = 0; cluster < kept_of(n); cluster++)
      for (int strip = 0; strip < length_of(n, cluster); strip++)
        hits[16 * cluster + 5 + strip] = 1'b1;
    return hits;
  endfunction

  // Cluster word: {part_id, start strip, m[s+3], m[s+2], m[s+1], crossing tag}
  function automatic logic [15:0] word_of(int n, int rank);
    int length = length_of(n, rank);
    return {part_id, 8'(16 * rank + 5), length >= 4, length >= 3, length >= 2, 3'(n)};
  endfunction

  function automatic int rows_of(int n);
    return (kept_of(n) + 3) / 4;
  endfunction

  // ==========================================================================
  // Request plan
  // ==========================================================================

  typedef struct {
    int xing;
    int row;
    bit last;
    bit nodata;
    int earliest;
    bit exact;
  } request_t;

  request_t exact_at [int];
  request_t flexible [$];
  int       released_at [int];
  int       release_cycle [int];

  function automatic void add(int n, int row, bit last, bit nodata, int when, bit exact);
    request_t entry = '{xing: n, row: row, last: last, nodata: nodata, earliest: when, exact: exact};
    if (!exact) begin
      flexible.push_back(entry);
    end else begin
      if (exact_at.exists(when))
        fail($sformatf("plan: two requests for cycle %0d", when));
      exact_at[when] = entry;
    end
  endfunction

  // Rows of crossing n from cycle 8 on, the last one released at last_at or,
  // for last_at < 0, with the others
  function automatic void add_rows(int n, int last_at);
    for (int row = 0; row < rows_of(n) - 1; row++)
      add(n, row, 1'b0, 1'b0, at(n, 8), 1'b0);
    if (last_at >= 0)
      add(n, rows_of(n) - 1, 1'b1, 1'b0, last_at, 1'b1);
    else
      add(n, rows_of(n) - 1, 1'b1, 1'b0, at(n, 8), 1'b0);
  endfunction

  // Round 0 claims every ring slot and holds it. In the odd rounds the old
  // owner is released in cycle 2, 3 or 4 of the crossing that comes round,
  // which is lost, and each slot meets each of the three cycles once. The
  // lost crossing's own release follows the next crossing's busy check.
  // Even rounds are kept and hold their slots for the next round, and the
  // last round and the tail are read back at once.
  function automatic int release_cycle_of(int n);
    return 2 + (n % RING_SLOTS + n / RING_SLOTS / 2) % 3;
  endfunction

  function automatic void plan_requests();
    int round;
    for (int n = 0; n < PLANNED + IDLE; n++) begin
      round = n / RING_SLOTS;
      if (n >= PLANNED) begin
        add(n, 0, 1'b0, 1'b1, at(n, 8), 1'b0);
      end else if (round >= ROUNDS - 1) begin
        add_rows(n, -1);
      end else if (round % 2 == 1) begin
        add_rows(n - RING_SLOTS, at(n, release_cycle_of(n)));
        add(n, 0, 1'b0, 1'b1, at(n + RING_SLOTS, 6), 1'b1);
      end
    end
  endfunction

  // ==========================================================================
  // Count table, as the specification gives it
  // ==========================================================================

  bit          slot_busy  [RING_SLOTS];
  logic [6:0]  slot_owner [RING_SLOTS];
  int          slot_xing  [RING_SLOTS];
  bit          lost       [int];
  logic [6:0]  landing    [int][$];

  // Scenario counts
  int lost_by_cycle [int];
  int kept_after_lost = 0;
  int reads           = 0;
  int releases        = 0;
  int counts_checked  = 0;

  // The busy check of cycle 3 sees the table before the releases that land
  // at the same edge, and the claim lands with them
  function automatic void model_edge(int e);
    int n    = -1;
    int slot = 0;
    int freed;
    if (e >= 8 && e % 4 == 0) begin
      n       = (e - 8) / 4;
      slot    = n % RING_SLOTS;
      lost[n] = slot_busy[slot];
    end
    if (landing.exists(e)) begin
      foreach (landing[e][i]) begin
        freed = int'(landing[e][i][5:0]);
        if (slot_busy[freed] && slot_owner[freed] == landing[e][i])
          slot_busy[freed] = 1'b0;
      end
      landing.delete(e);
    end
    if (n >= 0 && !lost[n]) begin
      slot_busy[slot]  = 1'b1;
      slot_owner[slot] = 7'(n);
      slot_xing[slot]  = n;
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  int answer_xing [int];
  int answer_row  [int];

  function automatic void drive_request(int e);
    request_t entry;
    int       slot;
    bit       found = 1'b0;

    if (exact_at.exists(e)) begin
      entry = exact_at[e];
      exact_at.delete(e);
      found = 1'b1;
    end else if (flexible.size() > 0 && flexible[0].earliest <= e) begin
      entry = flexible.pop_front();
      found = 1'b1;
    end

    rd_valid  <= 1'b0;
    rd_xing   <= 7'($urandom());
    rd_row    <= 2'($urandom());
    rd_last   <= 1'($urandom());
    rd_nodata <= 1'($urandom());
    if (!found)
      return;

    slot = entry.xing % RING_SLOTS;
    rd_valid  <= 1'b1;
    rd_xing   <= 7'(entry.xing);
    rd_row    <= 2'(entry.row);
    rd_last   <= entry.last;
    rd_nodata <= entry.nodata;
    if (entry.last || entry.nodata) begin
      if (released_at.exists(entry.xing))
        fail($sformatf("plan: crossing %0d released twice", entry.xing));
      released_at[entry.xing] = e;
      landing[e + 2].push_back(7'(entry.xing));
      releases++;
    end
    if (!entry.nodata) begin
      if (released_at.exists(entry.xing) && released_at[entry.xing] < e)
        fail($sformatf("plan: crossing %0d read in cycle %0d after its release", entry.xing, e));
      if (!slot_busy[slot] || slot_xing[slot] != entry.xing)
        fail($sformatf("crossing %0d read in cycle %0d without owning slot %0d", entry.xing, e, slot));
      answer_xing[e + 3] = entry.xing;
      answer_row[e + 3]  = entry.row;
      reads++;
    end
  endfunction

  function automatic void drive(int e);
    xing_start <= (e % 4 == 3);
    xing_num   <= 7'((e - 3) / 4);
    if (e % 4 == 0)
      hit <= hits_of(e / 4);
    drive_request(e);
  endfunction

  // ==========================================================================
  // Output checks, for the cycle that ends at the current edge
  // ==========================================================================

  function automatic void check_cycle(int c);
    int          n;
    int          slot;
    logic [15:0] field;

    if ($isunknown({cnt_valid, rd_rvalid}))
      fail($sformatf("cycle %0d: cnt_valid or rd_rvalid unknown", c));

    // Count of crossing n in its cycle 4
    if (c >= 8 && c % 4 == 0) begin
      n = (c - 8) / 4;
      if (cnt_valid !== 1'b1)
        fail($sformatf("no cnt_valid for crossing %0d", n));
      else if (cnt_xing !== 7'(n) || cnt_count !== 5'(kept_of(n)) || cnt_lost !== lost[n])
        fail($sformatf("crossing %0d: cnt_xing %0d cnt_count %0d cnt_lost %0d, expected %0d, %0d, %0d",
                       n, cnt_xing, cnt_count, cnt_lost, n % 128, kept_of(n), lost[n]));
      counts_checked++;
      if (n < PLANNED && n / RING_SLOTS % 2 == 1 && lost[n])
        lost_by_cycle[release_cycle_of(n)]++;
      if (n < PLANNED && n / RING_SLOTS >= 2 && n / RING_SLOTS % 2 == 0 && lost[n - RING_SLOTS] && !lost[n])
        kept_after_lost++;
    end else if (cnt_valid !== 1'b0) begin
      fail($sformatf("cnt_valid in cycle %0d outside a crossing's cycle 4", c));
    end

    // Read answers, three cycles after the request
    if (answer_xing.exists(c)) begin
      n = answer_xing[c];
      if (rd_rvalid !== 1'b1) begin
        fail($sformatf("no rd_rvalid for row %0d of crossing %0d", answer_row[c], n));
      end else begin
        if (rd_count !== 5'(kept_of(n)))
          fail($sformatf("row %0d of crossing %0d: rd_count %0d, expected %0d",
                         answer_row[c], n, rd_count, kept_of(n)));
        for (int f = 0; f < 4; f++) begin
          field = rd_data[16 * f +: 16];
          if (4 * answer_row[c] + f < kept_of(n) && field !== word_of(n, 4 * answer_row[c] + f))
            fail($sformatf("row %0d field %0d of crossing %0d: %h, expected %h",
                           answer_row[c], f, n, field, word_of(n, 4 * answer_row[c] + f)));
        end
      end
      answer_xing.delete(c);
      answer_row.delete(c);
    end else if (rd_rvalid !== 1'b0) begin
      fail($sformatf("rd_rvalid in cycle %0d without a read three cycles before", c));
    end
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  int cycle = -1;

  always @(posedge clk_core) begin
    if (running) begin
      cycle++;
      if (cycle >= 1)
        check_cycle(cycle - 1);
      model_edge(cycle);
      drive(cycle);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int end_cycle = at(PLANNED + IDLE, 12);

    void'($urandom(7));
    for (int s = 0; s < RING_SLOTS; s++) begin
      slot_busy[s]  = 1'b0;
      slot_owner[s] = '0;
      slot_xing[s]  = -1;
    end
    plan_requests();

    // The resets fall before the first clock edge, which a two-state
    // simulator needs to see them at all
    #1;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    repeat (20) @(posedge clk_core);

    // rst_core_n is released just after E0, rst_fe_n a cycle later
    @(negedge clk_core);
    fe_enable = 1'b1;
    running   = 1'b1;
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #0.5;
    rst_fe_n = 1'b1;

    wait (cycle >= end_cycle);
    @(posedge clk_core);
    if (flexible.size() > 0 || exact_at.size() > 0 || answer_xing.size() > 0)
      fail($sformatf("%0d requests not issued and %0d answers outstanding at the end",
                     flexible.size() + exact_at.size(), answer_xing.size()));
    if (counts_checked < PLANNED + IDLE)
      fail($sformatf("%0d counts checked, expected at least %0d", counts_checked, PLANNED + IDLE));

    // Every slot must have met each of the three release cycles
    for (int c = 2; c <= 4; c++) begin
      $display("STORE RELEASE: old owner released in cycle %0d, %0d crossings lost",
               c, lost_by_cycle.exists(c) ? lost_by_cycle[c] : 0);
      if (!lost_by_cycle.exists(c) || lost_by_cycle[c] != RING_SLOTS)
        fail($sformatf("release in cycle %0d reached %0d slots, expected %0d", c,
                       lost_by_cycle.exists(c) ? lost_by_cycle[c] : 0, RING_SLOTS));
    end
    $display("STORE RELEASE: %0d crossings kept after a lost crossing, %0d reads, %0d releases",
             kept_after_lost, reads, releases);
    if (kept_after_lost != 3 * RING_SLOTS)
      fail($sformatf("%0d crossings kept after a lost crossing, expected %0d", kept_after_lost, 3 * RING_SLOTS));

    if (errors == 0)
      $display("STORE RELEASE PASS: %0d crossings checked", counts_checked);
    else
      $display("STORE RELEASE FAIL: %0d errors", errors);
    $finish(0);
  end

endmodule
