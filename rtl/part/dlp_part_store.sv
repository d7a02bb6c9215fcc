// ----------------------------------------------------------------------------
// dlp_part_store.sv : cluster store ring, count table and read port
// ----------------------------------------------------------------------------

module dlp_part_store
  import dlp_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [1:0]                    part_id,

  // Count of the crossing in cycle 3
  input  logic                          count_strobe,
  input  logic [6:0]                    count_xing,
  input  logic [4:0]                    count_kept,

  // Selected clusters in cycles 5 to 8
  input  logic [1:0]                    cluster_phase,
  input  logic [5:0]                    cluster_slot,
  input  logic [FINDER_SLOTS-1:0]       cluster_valid,
  input  logic [FINDER_SLOTS-1:0][10:0] cluster_bits,

  output logic                          cnt_valid,
  output logic [6:0]                    cnt_xing,
  output logic [4:0]                    cnt_count,
  output logic                          cnt_lost,

  input  logic                          rd_valid,
  input  logic [6:0]                    rd_xing,
  input  logic [1:0]                    rd_row,
  input  logic                          rd_last,
  input  logic                          rd_nodata,
  output logic                          rd_rvalid,
  output logic [63:0]                   rd_data,
  output logic [4:0]                    rd_count
);

  localparam int SLOT_BITS = $clog2(RING_SLOTS);

  logic [RING_SLOTS-1:0]            slot_busy;
  logic [RING_SLOTS-1:0][6:0]       slot_owner;
  logic [RING_SLOTS-1:0][4:0]       slot_count;

  logic [SLOT_BITS-1:0]             check_slot;
  logic                             check_busy;
  logic                             claim;

  logic                             request_valid;
  logic [6:0]                       request_xing;
  logic [1:0]                       request_row;
  logic                             request_last;
  logic                             request_nodata;
  logic [SLOT_BITS-1:0]             request_slot;
  logic                             read_request;
  logic                             release_request;
  logic                             release_owned;
  logic                             read_pending;
  logic [4:0]                       read_count;

  logic                             write_lost;
  logic [1:0]                       field_slot [4];
  logic [3:0]                       field_used;
  logic [10:0]                      field_bits [4];
  logic [1:0]                       field_row [4];
  logic [1:0]                       macro_enable;
  logic [1:0][7:0]                  macro_addr;
  logic [1:0][31:0]                 macro_data;
  logic [1:0][31:0]                 macro_mask;
  logic [1:0][31:0]                 macro_read;

  logic                             count_clk;

  // ==========================================================================
  // Busy check and count table
  // ==========================================================================

  // A crossing whose ring slot is still owned writes nothing and goes out
  // flagged lost. A release clearing that slot at the same edge does not help.
  assign check_slot = count_xing[SLOT_BITS-1:0];
  assign check_busy = slot_busy[check_slot];

  // A release only clears a slot that its crossing still owns
  assign request_slot    = request_xing[SLOT_BITS-1:0];
  assign release_request = request_valid && (request_last || request_nodata);

  // The crossing's claim and owned release as single flags. The slots' gates
  // take the per-slot forms below, and these only name the events.
  assign claim         = count_strobe && !check_busy;
  assign release_owned = release_request && (slot_owner[request_slot] == request_xing);

  // The clear lands on the edge at which the last read's address enters the
  // macro, so a new owner can never write a row in the cycle of that read.
  // Each ring slot has its own gate, open in the cycle of its claim or release.
  // Each slot tests its own busy flag and owner, rather than those that the
  // crossing's slot selects, so that a claim or a release reaches the slot's
  // gate through one comparison and no 64-way selection (Rolleston-DLP
  // Specification, section 16.4).
  for (genvar slot = 0; slot < RING_SLOTS; slot++) begin : g_ring_slot
    logic slot_claim;
    logic slot_release;
    logic slot_clk;

    assign slot_claim   = count_strobe && !slot_busy[slot] && check_slot == SLOT_BITS'(slot);
    assign slot_release = release_request && request_slot == SLOT_BITS'(slot)
                          && slot_owner[slot] == request_xing;

    dlp_clk_gate u_gate_slot (
      .clk         (clk_core),
      .enable      (slot_claim || slot_release || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // The gate opens only on a load, so the last load needs no condition
    always_ff @(posedge slot_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_busy[slot]  <= 1'b0;
        slot_owner[slot] <= '0;
        slot_count[slot] <= '0;
      end else if (slot_claim) begin
        slot_busy[slot]  <= 1'b1;
        slot_owner[slot] <= count_xing;
        slot_count[slot] <= count_kept;
      end else begin
        slot_busy[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cnt_valid <= 1'b0;
    end else begin
      cnt_valid <= count_strobe;
    end
  end

  dlp_clk_gate u_gate_count (
    .clk         (clk_core),
    .enable      (count_strobe || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cnt_xing  <= '0;
      cnt_count <= '0;
      cnt_lost  <= 1'b0;
    end else begin
      cnt_xing  <= count_xing;
      cnt_count <= count_kept;
      cnt_lost  <= check_busy;
    end
  end

  // cnt_lost holds for cycles 4 to 7, one cycle ahead of the rows
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_lost <= 1'b0;
    end else begin
      write_lost <= cnt_lost;
    end
  end

  // ==========================================================================
  // Write routing
  // ==========================================================================

  // Rank r lies in field r mod 4 of row r / 4. Field f takes the slot whose
  // rank in this phase is congruent to f, if there is one.
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      field_slot[field] = 2'(field) - 2'(cluster_phase * 2'(FINDER_SLOTS));
      field_used[field] = 1'b0;
      field_bits[field] = cluster_bits[0];
      for (int slot = 0; slot < FINDER_SLOTS; slot++) begin
        if (field_slot[field] == 2'(slot)) begin
          field_used[field] = cluster_valid[slot];
          field_bits[field] = cluster_bits[slot];
        end
      end
      field_row[field] = 2'((4'(cluster_phase) * 4'(FINDER_SLOTS) + 4'(field_slot[field])) >> 2);
    end
  end

  // Each macro has its own row, since three slots can end one row and start
  // the next in the same cycle
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      macro_enable[macro] = (field_used[2*macro] || field_used[2*macro+1]) && !write_lost && !test_mode;
      macro_addr[macro]   = {cluster_slot,
                             field_used[2*macro] ? field_row[2*macro] : field_row[2*macro+1]};
      macro_data[macro]   = {part_id, field_bits[2*macro+1], cluster_slot[2:0],
                             part_id, field_bits[2*macro], cluster_slot[2:0]};
      macro_mask[macro]   = {{16{field_used[2*macro+1]}}, {16{field_used[2*macro]}}};
    end
  end

  // ==========================================================================
  // Cluster store macros
  // ==========================================================================

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    dlp_sram_256x32 u_sram (
      .write_clk    (clk_core),
      .write_enable (macro_enable[macro]),
      .write_addr   (macro_addr[macro]),
      .write_data   (macro_data[macro]),
      .write_mask   (macro_mask[macro]),
      .read_clk     (clk_core),
      .read_enable  (read_request && !test_mode),
      .read_addr    ({request_slot, request_row}),
      .read_data    (macro_read[macro])
    );
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid  <= 1'b0;
      request_xing   <= '0;
      request_row    <= '0;
      request_last   <= 1'b0;
      request_nodata <= 1'b0;
    end else begin
      request_valid  <= rd_valid;
      request_xing   <= rd_xing;
      request_row    <= rd_row;
      request_last   <= rd_last;
      request_nodata <= rd_nodata;
    end
  end

  assign read_request = request_valid && !request_nodata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending <= 1'b0;
      read_count   <= '0;
    end else begin
      read_pending <= read_request;
      read_count   <= slot_count[request_slot];
    end
  end

  // The macro's clock-to-output takes most of the cycle, so its data goes
  // into the output register with no logic in between.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_rvalid <= 1'b0;
      rd_data   <= '0;
      rd_count  <= '0;
    end else begin
      rd_rvalid <= read_pending;
      rd_data   <= {macro_read[1], macro_read[0]};
      rd_count  <= read_count;
    end
  end

endmodule
