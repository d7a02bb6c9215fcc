// ----------------------------------------------------------------------------
// dlp_lane_writer.sv : packet writer for one lane FIFO
// ----------------------------------------------------------------------------

module dlp_lane_writer
  import dlp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        assign_select,
  input  logic [6:0]                  assign_xing,
  input  logic [NUM_PARTS-1:0][2:0]   assign_rows,
  input  logic [4:0]                  assign_total,
  input  logic [15:0]                 assign_word0,
  input  logic [15:0]                 assign_seed,
  input  logic                        assign_short,
  input  logic                        assign_idle,

  input  logic                        done_valid,
  input  logic [2:0]                  done_lane,
  input  logic [15:0]                 done_crc,

  input  logic [NUM_PARTS-1:0]        grant,
  output logic [NUM_PARTS-1:0]        request_valid,
  output logic [NUM_PARTS-1:0][6:0]   request_xing,
  output logic [NUM_PARTS-1:0][1:0]   request_row,
  output logic [NUM_PARTS-1:0]        request_last,
  output logic [NUM_PARTS-1:0][1:0]   request_slot,
  output logic [NUM_PARTS-1:0]        request_idle,

  input  logic [NUM_PARTS-1:0]        resp_valid,
  input  logic [NUM_PARTS-1:0][1:0]   resp_slot,
  input  logic [NUM_PARTS-1:0][1:0]   resp_row,
  input  logic [NUM_PARTS-1:0][63:0]  resp_data,
  input  logic [NUM_PARTS-1:0][4:0]   resp_count,

  input  logic [7:0]                  read_pointer,
  output logic                        write_valid,
  output logic [7:0]                  write_addr,
  output logic [15:0]                 write_data,
  output logic [7:0]                  publish_pointer,
  output logic [8:0]                  rank,
  output logic                        queue_near_full
);

  // A lane is given packets back to back while its backlog is the least.
  // Behind a full packet's body that can put eight short packets into the
  // queue, and the allocator passes over a lane whose queue is nearly full
  // (Rolleston-DLP Specification, section 4.3).
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int SLOTS       = 4;

  // A packet with clusters is published once this many of its cluster words
  // are in the FIFO, or all of them if it has fewer, and once all of its rows
  // are granted or START_WORDS of its words are written or granted (rule D7).
  // A writer whose lane has not started the packet of a read ranks
  // RANK_OFFSET words later, less one for each cycle it waits (rule D6).
  localparam int START_CLUSTERS = 3;
  localparam int START_WORDS    = 8;
  localparam int RANK_OFFSET    = 12;

  // A writer that waits loses no more of its offset than this, so that a
  // started lane whose runway is shorter than the 7 words it sends while a
  // granted row reaches it still goes first
  localparam int RANK_FLOOR     = 8;

  // ==========================================================================
  // Address reservation
  // ==========================================================================

  // Every packet gets its FIFO addresses when it is assigned, and its words
  // that are known then go in at once: word 0 of every packet, and word 1 of
  // a packet without clusters, whose CRC is the allocator's seed. Word 1 of
  // a packet with clusters goes in when its CRC arrives. Only the reads of
  // packets with clusters are queued.
  //
  // The select comes from across the band and is registered here first.
  // The allocator holds the assignment's fields for four cycles, long enough
  // for the queue write and both words, so they are not copied.
  logic        push;
  logic        push_body;
  logic [7:0]  reserve_pointer;
  logic [1:0]  push_left;
  logic [7:0]  push_addr;
  logic        crc_arrives;
  logic        crc_pending;
  logic [7:0]  crc_addr;
  logic        side_crc;

  assign crc_arrives = done_valid && done_lane == 3'(LANE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push      <= 1'b0;
      push_body <= 1'b0;
    end else begin
      push      <= assign_select;
      push_body <= assign_select && !assign_short;
    end
  end

  logic        reserve_clk;
  logic        push_clk;

  dlp_clk_gate u_gate_reserve (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  // The gate opens only on a load, so the last load needs no condition
  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
    end else begin
      reserve_pointer <= reserve_pointer + 8'd2 + (assign_short ? 8'd0 : 8'(assign_word0[6:0]));
    end
  end

  dlp_clk_gate u_gate_push (
    .clk         (clk),
    .enable      (push || push_left != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_left <= '0;
      push_addr <= '0;
    end else if (push) begin
      push_left <= assign_short ? 2'd2 : 2'd1;
      push_addr <= reserve_pointer;
    end else begin
      push_left <= push_left - 2'd1;
      push_addr <= push_addr + 8'd1;
    end
  end

  // ==========================================================================
  // Assignment queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][6:0]                queue_xing;
  logic [QUEUE_DEPTH-1:0][NUM_PARTS-1:0][2:0] queue_rows;
  logic [QUEUE_DEPTH-1:0][4:0]                queue_total;
  logic [QUEUE_DEPTH-1:0][7:0]                queue_base;

  // tail: next push, issue: next entry to read, crc_fill: next CRC to
  // write, head: entry being written. Each has one bit above the index for
  // full and empty.
  logic [QUEUE_BITS:0] tail;
  logic [QUEUE_BITS:0] issue;
  logic [QUEUE_BITS:0] crc_fill;
  logic [QUEUE_BITS:0] head;

  logic                tail_clk;
  logic                crc_clk;

  // One gate per queue entry, open on a push to that entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic entry_push;
    logic entry_clk;

    assign entry_push = push_body && tail[QUEUE_BITS-1:0] == QUEUE_BITS'(entry);

    dlp_clk_gate u_gate_queue (
      .clk         (clk),
      .enable      (entry_push || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_xing[entry]  <= '0;
        queue_rows[entry]  <= '0;
        queue_total[entry] <= '0;
        queue_base[entry]  <= '0;
      end else begin
        queue_xing[entry]  <= assign_xing;
        queue_rows[entry]  <= assign_rows;
        queue_total[entry] <= assign_total;
        queue_base[entry]  <= reserve_pointer;
      end
    end
  end

  dlp_clk_gate u_gate_tail (
    .clk         (clk),
    .enable      (push_body || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + 1'b1;
    end
  end

  // The CRC waits at most for the two words of a push. The combination
  // holds it until the next crossing's result, four cycles on, so it is
  // written from there.
  dlp_clk_gate u_gate_crc (
    .clk         (clk),
    .enable      (crc_arrives || side_crc || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_pending <= 1'b0;
      crc_addr    <= '0;
      crc_fill    <= '0;
    end else if (crc_arrives) begin
      crc_pending <= 1'b1;
      crc_addr    <= queue_base[crc_fill[QUEUE_BITS-1:0]] + 8'd1;
    end else begin
      crc_pending <= 1'b0;
      crc_fill    <= crc_fill + 1'b1;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // The entry being read is copied out of the queue, then its reads go one
  // a cycle, partition by partition and row by row, into a request register
  // per partition. Each read takes a staging slot in order. The next
  // partition is found a cycle ahead, so the issue decision needs only the
  // registers below.
  logic                      reading;
  logic [6:0]                read_xing;
  logic [1:0]                read_part;
  logic [1:0]                read_row;
  logic [1:0]                read_last_row;
  logic [NUM_PARTS-1:0][2:0] rows_after;
  logic [2:0]                slot_alloc;
  logic [2:0]                slot_done;

  logic [NUM_PARTS-1:0][2:0] load_rows;
  logic [1:0]                load_part;
  logic [1:0]                next_part;
  logic                      row_last;
  logic                      entry_last;
  logic                      slot_free;
  logic                      issue_go;
  logic                      issue_load;

  function automatic logic [1:0] first_part(input logic [NUM_PARTS-1:0][2:0] rows);
    logic [1:0] found;
    found = '0;
    for (int part = NUM_PARTS - 1; part >= 0; part--) begin
      if (rows[part] != 3'd0) begin
        found = 2'(part);
      end
    end
    return found;
  endfunction

  always_comb begin
    load_rows  = queue_rows[issue[QUEUE_BITS-1:0]];
    load_part  = first_part(load_rows);
    next_part  = first_part(rows_after);
    row_last   = read_row == read_last_row;
    entry_last = row_last && rows_after == '0;
    slot_free  = (slot_alloc - slot_done) != 3'(SLOTS);
    issue_go   = reading
              && (!request_valid[read_part] || grant[read_part])
              && slot_free;
    issue_load = (!reading || (issue_go && entry_last)) && issue != tail;
  end

  logic                      issue_clk;
  logic                      read_clk;

  dlp_clk_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_go || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row   <= '0;
      slot_alloc <= '0;
    end else begin
      slot_alloc <= slot_alloc + 3'd1;
      read_row   <= row_last ? 2'd0 : read_row + 2'd1;
    end
  end

  dlp_clk_gate u_gate_read (
    .clk         (clk),
    .enable      (issue_load || (issue_go && entry_last) || (issue_go && row_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue         <= '0;
      reading       <= 1'b0;
      read_xing     <= '0;
      read_part     <= '0;
      read_last_row <= '0;
      rows_after    <= '0;
    end else begin
      if (issue_load) begin
        issue                 <= issue + 1'b1;
        reading               <= 1'b1;
        read_xing             <= queue_xing[issue[QUEUE_BITS-1:0]];
        read_part             <= load_part;
        read_last_row         <= 2'(load_rows[load_part] - 3'd1);
        rows_after            <= load_rows;
        rows_after[load_part] <= 3'd0;
      end else if (issue_go && entry_last) begin
        reading <= 1'b0;
      end else begin
        read_part             <= next_part;
        read_last_row         <= 2'(rows_after[next_part] - 3'd1);
        rows_after[next_part] <= 3'd0;
      end
    end
  end

  // ==========================================================================
  // Reads of a packet on an idle lane
  // ==========================================================================

  // A packet assigned while its lane had no backlog finds the writer idle and
  // its queue empty, so it is the next entry loaded. Its reads go ahead of
  // every other read at their ports until the words they bring, counted as
  // the start rule counts them, reach START_WORDS (rule D10).
  logic       idle_next;
  logic       read_idle;
  logic [3:0] read_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_next  <= 1'b0;
      read_idle  <= 1'b0;
      read_words <= '0;
    end else begin
      if (push_body && assign_idle) begin
        idle_next  <= 1'b1;
      end else if (issue_load) begin
        idle_next  <= 1'b0;
      end
      if (issue_load) begin
        read_idle  <= idle_next;
        read_words <= 4'd2;
      end else if (issue_go && read_words < 4'(START_WORDS)) begin
        read_words <= read_words + (row_last ? 4'd1 : 4'd4);
      end
    end
  end

  // A request stays until the arbiter's grant comes back
  for (genvar part = 0; part < NUM_PARTS; part++) begin : g_request
    logic request_issue;
    logic request_clk;

    assign request_issue = issue_go && read_part == 2'(part);

    dlp_clk_gate u_gate_request (
      .clk         (clk),
      .enable      (request_issue || grant[part] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[part] <= 1'b0;
        request_xing[part]  <= '0;
        request_row[part]   <= '0;
        request_last[part]  <= 1'b0;
        request_slot[part]  <= '0;
        request_idle[part]  <= 1'b0;
      end else if (request_issue) begin
        request_valid[part] <= 1'b1;
        request_xing[part]  <= read_xing;
        request_row[part]   <= read_row;
        request_last[part]  <= row_last;
        request_slot[part]  <= slot_alloc[1:0];
        request_idle[part]  <= read_idle && read_words < 4'(START_WORDS);
      end else begin
        request_valid[part] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic [SLOTS-1:0]             slot_filled;
  logic [SLOTS-1:0][2:0]        slot_words;
  logic [SLOTS-1:0][3:0][15:0]  slot_data;
  logic                         slot_release;

  logic [SLOTS-1:0]             land;
  logic [SLOTS-1:0][63:0]       land_data;
  logic [SLOTS-1:0][2:0]        land_words;

  function automatic logic [2:0] row_words(input logic [4:0] count, input logic [1:0] row);
    logic [4:0] remaining;
    remaining = count - {row, 2'b00};
    return (remaining >= 5'd4) ? 3'd4 : remaining[2:0];
  endfunction

  // Up to one row per partition lands each cycle, each in its own slot
  always_comb begin
    land       = '0;
    land_data  = '0;
    land_words = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int part = 0; part < NUM_PARTS; part++) begin
        if (resp_valid[part] && resp_slot[part] == 2'(slot)) begin
          land[slot]       = 1'b1;
          land_data[slot]  = land_data[slot] | resp_data[part];
          land_words[slot] = land_words[slot] | row_words(resp_count[part], resp_row[part]);
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stage
    logic stage_release;
    logic stage_clk;

    assign stage_release = slot_release && slot_done[1:0] == 2'(slot);

    // The stage's data loads only on a landing row, so its gate waits for
    // that alone. The release comes late in the cycle from the stream logic
    // by the FIFO, and clears the filled flag on the free clock.
    dlp_clk_gate u_gate_stage (
      .clk         (clk),
      .enable      (land[slot] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_words[slot] <= '0;
        slot_data[slot]  <= '0;
      end else begin
        slot_words[slot] <= land_words[slot];
        slot_data[slot]  <= land_data[slot];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_filled[slot] <= 1'b0;
      end else if (land[slot]) begin
        slot_filled[slot] <= 1'b1;
      end else if (stage_release) begin
        slot_filled[slot] <= 1'b0;
      end
    end
  end

  // Grant and last-row flags of each slot, for the runway below. A slot is
  // taken again only after its row is written, long after its grant.
  logic [SLOTS-1:0] slot_granted;
  logic [SLOTS-1:0] slot_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_granted <= '0;
      slot_last    <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (issue_go && slot_alloc[1:0] == 2'(slot)) begin
          slot_granted[slot] <= 1'b0;
          slot_last[slot]    <= row_last;
        end
        for (int part = 0; part < NUM_PARTS; part++) begin
          if (grant[part] && request_slot[part] == 2'(slot)) begin
            slot_granted[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cluster words
  // ==========================================================================

  // The body of the packet at the head starts once its CRC is written and
  // its first row is staged, so the link side, which starts on the header,
  // finds the body close behind it. The entry leaves the queue as its first
  // cluster word is written, and the body goes on from the registers here.
  logic        in_body;
  logic [4:0]  rows_left;
  logic [1:0]  word_index;
  logic [7:0]  stream_addr;

  logic [7:0]  head_base;
  logic [4:0]  head_rows;
  logic        first_row_in;
  logic        row_end;
  logic        stream_valid;
  logic        stream_go;
  logic        pop;
  logic [7:0]  stream_write_addr;

  always_comb begin
    head_base         = queue_base[head[QUEUE_BITS-1:0]];
    head_rows         = in_body ? rows_left : queue_total[head[QUEUE_BITS-1:0]];
    first_row_in      = slot_filled[slot_done[1:0]];
    row_end           = 3'(word_index) == slot_words[slot_done[1:0]] - 3'd1;
    stream_valid      = (in_body || (head != tail && head != crc_fill)) && first_row_in;
    stream_write_addr = in_body ? stream_addr : head_base + 8'd2;
  end

  assign stream_go    = stream_valid && !side_crc && push_left == 2'd0;
  assign slot_release = stream_go && row_end;
  assign pop          = stream_go && !in_body;

  logic        stream_clk;

  dlp_clk_gate u_gate_stream (
    .clk         (clk),
    .enable      (stream_go || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_body     <= 1'b0;
      rows_left   <= '0;
      word_index  <= '0;
      slot_done   <= '0;
      head        <= '0;
      stream_addr <= '0;
    end else begin
      stream_addr <= stream_write_addr + 8'd1;
      if (!in_body) begin
        head <= head + 1'b1;
      end
      if (row_end) begin
        word_index <= '0;
        slot_done  <= slot_done + 3'd1;
        rows_left  <= head_rows - 5'd1;
        in_body    <= head_rows != 5'd1;
      end else begin
        word_index <= word_index + 2'd1;
        rows_left  <= head_rows;
        in_body    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Words in hand
  // ==========================================================================

  // Words of the head packet's granted rows not yet written, up to its first
  // row not granted. The sum takes two register stages, so it describes the
  // writer two cycles before, and the words written since are taken off
  // where they are also counted as written.
  logic [SLOTS-1:0]       slot_ahead;
  logic [1:0]             hand_first;
  logic [1:0]             hand_index;
  logic [4:0]             hand_rows_left;
  logic [1:0]             hand_writes;
  logic [SLOTS-1:0]       hand_row;
  logic [SLOTS-1:0][2:0]  hand_words;
  logic [4:0]             hand_total_q;
  logic                   head_granted_q;
  logic [7:0]             publish_next;

  // Each granted slot's place behind the slot being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ahead     <= '0;
      hand_first     <= '0;
      hand_index     <= '0;
      hand_rows_left <= '0;
      hand_writes    <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [1:0] place;
        place            = 2'(slot) - slot_done[1:0];
        slot_ahead[slot] <= in_body && slot_granted[slot] && 3'(place) < (slot_alloc - slot_done)
                         && 5'(place) < rows_left;
      end
      hand_first     <= slot_done[1:0];
      hand_index     <= word_index;
      hand_rows_left <= in_body ? rows_left : 5'd0;
      hand_writes    <= {hand_writes[0], stream_go};
    end
  end

  // A row not yet staged counts four words, or one if it is its partition's
  // last, whose count is not known until it lands. A slot taken again is not
  // yet ahead, and a landing row only raises its count, so the words may be
  // read a cycle after the places.
  always_comb begin
    logic chain;
    chain = 1'b1;
    for (int index = 0; index < SLOTS; index++) begin
      logic [1:0] slot;
      slot              = hand_first + 2'(index);
      chain             = chain && slot_ahead[slot];
      hand_row[index]   = chain;
      hand_words[index] = !chain ? 3'd0 : slot_filled[slot] ? slot_words[slot] : slot_last[slot] ? 3'd1 : 3'd4;
    end
    hand_words[0] = hand_words[0] - (hand_row[0] ? 3'(hand_index) : 3'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_total_q   <= '0;
      head_granted_q <= 1'b0;
    end else begin
      hand_total_q   <= (5'(hand_words[0]) + 5'(hand_words[1])) + (5'(hand_words[2]) + 5'(hand_words[3]));
      head_granted_q <= hand_rows_left != 5'd0
                     && 5'(3'(hand_row[0]) + 3'(hand_row[1]) + 3'(hand_row[2]) + 3'(hand_row[3])) == hand_rows_left;
    end
  end

  // ==========================================================================
  // Start of a packet with clusters
  // ==========================================================================

  // The packet whose body is being written stays held back, its header
  // included, until START_CLUSTERS of its cluster words or its last one are
  // written, and all of its rows are granted or START_WORDS of its words are
  // written or granted (Rolleston-DLP Specification, section 4.5).
  logic       held;
  logic [7:0] held_base;
  logic [7:0] held_written;
  logic [7:0] held_hand;
  logic       held_clk;
  logic       body_end;

  assign body_end     = row_end && head_rows == 5'd1;
  assign held_written = stream_addr - held_base + 8'(stream_go);
  assign held_hand    = stream_addr - held_base + 8'(hand_total_q) - 8'(hand_writes[0]) - 8'(hand_writes[1]);

  dlp_clk_gate u_gate_held (
    .clk         (clk),
    .enable      (pop || held || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 1'b0;
      held_base <= '0;
    end else if (pop) begin
      held      <= !body_end;
      held_base <= head_base;
    end else begin
      held      <= !((stream_go && body_end)
                  || (held_written >= 8'(2 + START_CLUSTERS)
                      && (head_granted_q || held_hand >= 8'(START_WORDS))));
    end
  end

  // ==========================================================================
  // FIFO port and published words
  // ==========================================================================

  // Words of a new assignment take the port first, then a CRC, then the body
  assign side_crc = crc_pending && push_left == 2'd0;

  always_comb begin
    if (push_left != 2'd0) begin
      write_valid = 1'b1;
      write_addr  = push_addr;
      write_data  = (push_left == 2'd1 && assign_short) ? assign_seed : assign_word0;
    end else if (crc_pending) begin
      write_valid = 1'b1;
      write_addr  = crc_addr;
      write_data  = done_crc;
    end else begin
      write_valid = stream_valid;
      write_addr  = stream_write_addr;
      write_data  = slot_data[slot_done[1:0]][word_index];
    end
  end

  // The link side sees the words below the first one not yet written: the
  // next word of the body being written once its packet is no longer held,
  // the start of the packet being held or of the packet at the head until
  // its first cluster word is in, or with none of these, the end of the
  // reserved words less those still going in. A packet's header thus appears
  // together with its first START_CLUSTERS cluster words.
  always_comb begin
    if (in_body) begin
      publish_next = held ? held_base : stream_addr;
    end else if (head != tail) begin
      publish_next = head_base;
    end else begin
      publish_next = reserve_pointer - 8'(push_left);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pointer <= '0;
    end else begin
      publish_pointer <= publish_next;
    end
  end

  // ==========================================================================
  // Rank for the read arbiters
  // ==========================================================================

  // The rank is the lane's runway in words: words published and not yet
  // read, and, once the head packet has started, its words in hand. Held
  // words don't count, because the lane can't send them. A writer whose lane
  // has started a packet with a row not yet granted is urgent, since that
  // lane runs dry inside the packet if the row comes late. Any other writer
  // ranks later by an offset, which weighs a started packet's runway against
  // the latency left to a packet that has not started.
  logic       started;
  logic       urgent;
  logic [8:0] runway;
  logic [4:0] waited;
  logic [3:0] offset;

  always_comb begin
    started = in_body && !held;
    urgent  = started && !head_granted_q;
    runway  = {1'b0, publish_pointer - read_pointer}
            + ((started && hand_total_q != 5'd0) ? 9'(hand_total_q) - 9'(hand_writes[1]) : 9'd0);
    offset  = (waited >= 5'(RANK_OFFSET - RANK_FLOOR)) ? 4'(RANK_FLOOR) : 4'(RANK_OFFSET - int'(waited));
  end

  // Cycles that the writer has waited with a read outstanding and no packet
  // started. Its offset falls by a word each of them down to RANK_FLOOR, so
  // that a packet that has not started gains on the started ones ahead of it
  // as its latency runs on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (started || slot_alloc == slot_done) begin
      waited <= '0;
    end else if (waited != 5'h1F) begin
      waited <= waited + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank <= '0;
    end else begin
      rank <= runway + (urgent ? 9'd0 : 9'(offset));
    end
  end

  // ==========================================================================
  // Queue flag for the allocator
  // ==========================================================================

  // Seven entries in use leave one for the push that may still be on its
  // way when the allocator samples this flag, so the queue never overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_near_full <= 1'b0;
    end else begin
      queue_near_full <= (tail - head) >= (QUEUE_BITS+1)'(QUEUE_DEPTH - 1);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!push_body || (tail - head) != (QUEUE_BITS+1)'(QUEUE_DEPTH))
        else $error("dlp_lane_writer %0d: assignment queue overflow", LANE);
      assert (!push || push_left == 2'd0)
        else $error("dlp_lane_writer %0d: assignments too close", LANE);
      assert (!crc_arrives || (!crc_pending && crc_fill != tail))
        else $error("dlp_lane_writer %0d: CRC without an assignment", LANE);
      assert (!pop || issue != head)
        else $error("dlp_lane_writer %0d: packet written before its reads were issued", LANE);
      assert (8'(reserve_pointer - read_pointer) <= 8'(BACKLOG_BOUND))
        else $error("dlp_lane_writer %0d: %0d FIFO words reserved and not read", LANE,
                    8'(reserve_pointer - read_pointer));
      assert ((land & slot_filled) == '0)
        else $error("dlp_lane_writer %0d: row landed on a full slot", LANE);
    end
  end

endmodule
